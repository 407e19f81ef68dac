module quarto_ace_tb;

  // vector files
  localparam int WORDS = 2076;
  localparam int CASES = 14;
  localparam logic [31:0] FORMAT_TAG = 32'h51AC0001;

  localparam int DPD_RANDOM_0 = 0;
  localparam int PIM_RANDOM_0 = 1;
  localparam int DPD_RANDOM_1 = 2;
  localparam int PIM_RANDOM_1 = 3;
  localparam int DPD_RANDOM_0_ALT = 4;
  localparam int DPD_FULLSCALE = 5;
  localparam int PIM_PIVOT = 6;
  localparam int DPD_LOAD_SMALL = 7;
  localparam int DPD_LOAD_LARGE = 8;
  localparam int PIM_EDGE = 9;
  localparam int PIM_RANDOM_2 = 10;
  localparam int DPD_PIVOT_SMALL = 11;
  localparam int DPD_STICKY_TIE = 12;
  localparam int DPD_QUADRATURE = 13;

  localparam int DPD = 0;
  localparam int PIM = 1;

  // register map
  localparam logic [9:0] CAPABILITY = 10'h000;
  localparam logic [9:0] CONTROL = 10'h001;
  localparam logic [9:0] STATUS = 10'h002;
  localparam logic [9:0] STALL_LIMIT = 10'h003;
  localparam logic [9:0] DPD_LOAD = 10'h004;
  localparam logic [9:0] DPD_SCALE = 10'h005;
  localparam logic [9:0] PIM_LOAD = 10'h006;
  localparam logic [9:0] PIM_SCALE = 10'h007;
  localparam logic [9:0] ERROR = 10'h008;
  localparam logic [9:0] SATURATION = 10'h009;
  localparam logic [9:0] RESTARTS = 10'h00A;
  localparam logic [9:0] DROPPED = 10'h00B;
  localparam logic [9:0] SEQUENCE = 10'h00C;
  localparam logic [9:0] ABANDONED = 10'h00D;

  localparam int CAPTURE_ACTIVE = 0;
  localparam int ACCUMULATING = 1;
  localparam int SOLVING = 2;
  localparam int OUTPUT_ACTIVE = 3;
  localparam int CAPTURE_STALLED = 4;
  localparam int OUTPUT_STALLED = 5;
  localparam int SET_STORED = 8;

  localparam logic [31:0] STALL_LIMIT_RESET = 32'h0001_0000;
  localparam logic [31:0] SCALE_RESET = 32'd14;

  // front end answers
  localparam int ANSWER_NORMAL = 0;
  localparam int ANSWER_SHORT = 1;
  localparam int ANSWER_LATE = 2;

  localparam real REG_PERIOD_NS = 5.0;

  // Inputs change a while after the edge, as with the input delays of the port budget, so that
  // no register behind a clock gate can take a new value at the edge that launched it.
  localparam real CORE_DRIVE_NS = 0.25;
  localparam real REG_DRIVE_NS = 1.0;

  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [11:0] scan_in = 12'd0;
  wire [11:0] scan_out;

  logic cap_valid = 1'b0;
  logic cap_first = 1'b0;
  logic [3:0] cap_id = 4'd0;
  logic [15:0] cap_basis_i = 16'd0;
  logic [15:0] cap_basis_q = 16'd0;
  logic [15:0] cap_target_i = 16'd0;
  logic [15:0] cap_target_q = 16'd0;
  wire cap_req;
  wire cap_job;
  wire [3:0] cap_req_id;

  wire coef_valid;
  wire coef_job;
  wire coef_last;
  wire [4:0] coef_index;
  wire [15:0] coef_i;
  wire [15:0] coef_q;
  logic coef_ready = 1'b0;

  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [9:0] reg_addr = 10'd0;
  logic [31:0] reg_wdata = 32'd0;
  wire reg_ack;
  wire reg_error;
  wire [31:0] reg_rdata;

  quarto_ace dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .cap_valid(cap_valid),
    .cap_first(cap_first),
    .cap_id(cap_id),
    .cap_basis_i(cap_basis_i),
    .cap_basis_q(cap_basis_q),
    .cap_target_i(cap_target_i),
    .cap_target_q(cap_target_q),
    .cap_req(cap_req),
    .cap_job(cap_job),
    .cap_req_id(cap_req_id),
    .coef_valid(coef_valid),
    .coef_job(coef_job),
    .coef_last(coef_last),
    .coef_index(coef_index),
    .coef_i(coef_i),
    .coef_q(coef_q),
    .coef_ready(coef_ready),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_error(reg_error),
    .reg_rdata(reg_rdata)
  );

  // input drivers
  logic drive_cap_valid = 1'b0;
  logic drive_cap_first = 1'b0;
  logic [3:0] drive_cap_id = 4'd0;
  logic [15:0] drive_basis_i = 16'd0;
  logic [15:0] drive_basis_q = 16'd0;
  logic [15:0] drive_target_i = 16'd0;
  logic [15:0] drive_target_q = 16'd0;
  logic drive_coef_ready = 1'b0;
  logic drive_reg_req = 1'b0;
  logic drive_reg_write = 1'b0;
  logic [9:0] drive_reg_addr = 10'd0;
  logic [31:0] drive_reg_wdata = 32'd0;

  always @(posedge core_clk) begin
    #(CORE_DRIVE_NS);
    cap_valid = drive_cap_valid;
    cap_first = drive_cap_first;
    cap_id = drive_cap_id;
    cap_basis_i = drive_basis_i;
    cap_basis_q = drive_basis_q;
    cap_target_i = drive_target_i;
    cap_target_q = drive_target_q;
    coef_ready = drive_coef_ready;
  end

  always @(posedge reg_clk) begin
    #(REG_DRIVE_NS);
    reg_req = drive_reg_req;
    reg_write = drive_reg_write;
    reg_addr = drive_reg_addr;
    reg_wdata = drive_reg_wdata;
  end

  // run state
  string test_name = "workload";
  int seed = 1;
  int failures = 0;
  real period_ns = 0.909;
  real reset_min_ns = 30.0;
  longint core_cycles = 0;
  int unsigned random_state = 32'h2545_F491;
  int unsigned ready_state = 32'h9E37_79B9;

  function automatic void fail(input string message);
    failures = failures + 1;
    if (failures <= 60)
      $display("FAIL %0.3f ns [%s] %s", $realtime, test_name, message);
  endfunction

  function automatic void note(input string message);
    $display("note %0.3f ns [%s] %s", $realtime, test_name, message);
  endfunction

  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(next_random() % (high - low + 1));
  endfunction

  // vectors
  logic [31:0] vectors [CASES * WORDS];
  logic [31:0] file_words [WORDS];
  string case_names [CASES];
  bit case_loaded [CASES];

  // A job is a vector file, or a variant of one whose outcome follows from the file through
  // the numeric rules. Its number is the file's plus CASES times the variant.
  localparam int SCALE_TOP = 1;
  localparam int SCALE_BOTTOM = 2;
  localparam int LOAD_NAN = 3;
  localparam int TARGET_NEGATED = 4;
  localparam int CONJUGATED = 5;

  function automatic int variant_of(input int c);
    return c / CASES;
  endfunction

  function automatic logic [31:0] case_word(input int c, input int w);
    return vectors[(c % CASES) * WORDS + w];
  endfunction

  function automatic string case_label(input int c);
    case (variant_of(c))
      SCALE_TOP: return {case_names[c % CASES], " at scale 31"};
      SCALE_BOTTOM: return {case_names[c % CASES], " at scale -32"};
      LOAD_NAN: return {case_names[c % CASES], " with a NaN load"};
      TARGET_NEGATED: return {case_names[c % CASES], " with the target negated"};
      CONJUGATED: return {case_names[c % CASES], " conjugated"};
      default: return case_names[c % CASES];
    endcase
  endfunction

  function automatic int case_job(input int c);
    return int'(case_word(c, 1) & 1);
  endfunction

  function automatic logic [31:0] case_load(input int c);
    return variant_of(c) == LOAD_NAN ? 32'h7FC0_0001 : case_word(c, 2);
  endfunction

  function automatic logic [5:0] case_scale(input int c);
    case (variant_of(c))
      SCALE_TOP: return 6'h1F;
      SCALE_BOTTOM: return 6'h20;
      default: return 6'(case_word(c, 3));
    endcase
  endfunction

  function automatic bit case_error(input int c);
    return variant_of(c) == LOAD_NAN || case_word(c, 4) == 32'd1;
  endfunction

  function automatic int case_column(input int c);
    return variant_of(c) == LOAD_NAN ? 0 : int'(case_word(c, 5));
  endfunction

  function automatic bit case_saturated(input int c);
    return case_word(c, 6) == 32'd1;
  endfunction

  // Negation and conjugation are exact through rounding to nearest even, as long as no sample
  // rounds onto the 12-bit range edge, where the clip is not symmetric.
  function automatic logic [15:0] negated(input logic [15:0] value);
    return -value;
  endfunction

  function automatic logic [31:0] basis_pair(input int c, input int n);
    logic [31:0] word;
    word = case_word(c, 8 + n);
    return variant_of(c) == CONJUGATED ? {word[31:16], negated(word[15:0])} : word;
  endfunction

  function automatic logic [31:0] target_pair(input int c, input int n);
    logic [31:0] word;
    word = case_word(c, 1032 + n);
    case (variant_of(c))
      TARGET_NEGATED: return {negated(word[31:16]), negated(word[15:0])};
      CONJUGATED: return {word[31:16], negated(word[15:0])};
      default: return word;
    endcase
  endfunction

  function automatic bit outside_symmetric_range(input logic [15:0] value);
    return $signed(value) > 32759 || $signed(value) < -32759;
  endfunction

  function automatic bit variant_usable(input int c);
    logic [31:0] basis;
    logic [31:0] target;
    for (int n = 0; n < 1024; n++) begin
      basis = case_word(c, 8 + n);
      target = case_word(c, 1032 + n);
      if (variant_of(c) == TARGET_NEGATED && (outside_symmetric_range(target[31:16]) || outside_symmetric_range(target[15:0])))
        return 1'b0;
      if (variant_of(c) == CONJUGATED && (outside_symmetric_range(basis[15:0]) || outside_symmetric_range(target[15:0])))
        return 1'b0;
    end
    return 1'b1;
  endfunction

  // At scale 31 every coefficient that is not 0 at the file's scale clips to its sign, and at
  // scale -32 every one that does not clip there rounds to 0. A negated coefficient is left
  // open where the file holds 32767, because that value may have been clipped.
  function automatic logic [15:0] variant_component(input int c, input int part, input logic [15:0] value, output bit known);
    known = 1'b1;
    case (variant_of(c))
      SCALE_TOP: begin
        known = value != 16'h0000;
        return value[15] ? 16'h8000 : 16'h7FFF;
      end
      SCALE_BOTTOM: begin
        known = value != 16'h7FFF && value != 16'h8000;
        return 16'h0000;
      end
      TARGET_NEGATED, CONJUGATED: begin
        if (variant_of(c) == CONJUGATED && part == 0)
          return value;
        known = value != 16'h7FFF;
        return value == 16'h8000 ? 16'h7FFF : -value;
      end
      default: return value;
    endcase
  endfunction

  function automatic logic [31:0] case_coefficient(input int c, input int k);
    logic [31:0] word;
    bit known;
    word = case_word(c, 2056 + k);
    return {variant_component(c, 0, word[31:16], known), variant_component(c, 1, word[15:0], known)};
  endfunction

  function automatic logic [31:0] case_coefficient_mask(input int c, input int k);
    logic [31:0] word;
    logic [15:0] value;
    bit known_i;
    bit known_q;
    word = case_word(c, 2056 + k);
    value = variant_component(c, 0, word[31:16], known_i);
    value = variant_component(c, 1, word[15:0], known_q);
    return {{16{known_i}}, {16{known_q}}};
  endfunction

  task automatic load_vectors();
    case_names[DPD_RANDOM_0] = "dpd_random_0";
    case_names[PIM_RANDOM_0] = "pim_random_0";
    case_names[DPD_RANDOM_1] = "dpd_random_1";
    case_names[PIM_RANDOM_1] = "pim_random_1";
    case_names[DPD_RANDOM_0_ALT] = "dpd_random_0_alt";
    case_names[DPD_FULLSCALE] = "dpd_fullscale";
    case_names[PIM_PIVOT] = "pim_pivot";
    case_names[DPD_LOAD_SMALL] = "dpd_load_small";
    case_names[DPD_LOAD_LARGE] = "dpd_load_large";
    case_names[PIM_EDGE] = "pim_edge";
    case_names[PIM_RANDOM_2] = "pim_random_2";
    case_names[DPD_PIVOT_SMALL] = "dpd_pivot_small";
    case_names[DPD_STICKY_TIE] = "dpd_sticky_tie";
    case_names[DPD_QUADRATURE] = "dpd_quadrature";
    for (int c = 0; c < CASES; c++) begin
      for (int w = 0; w < WORDS; w++)
        file_words[w] = 32'd0;
      $readmemh({"tests/cases/", case_names[c], ".hex"}, file_words);
      for (int w = 0; w < WORDS; w++)
        vectors[c * WORDS + w] = file_words[w];
      case_loaded[c] = file_words[0] == FORMAT_TAG;
    end
  endtask

  function automatic void require_case(input int c, input int job);
    if (!case_loaded[c % CASES])
      fail($sformatf("vector file of %s is missing or has no format tag", case_label(c)));
    else if (case_job(c) != job)
      fail($sformatf("vector file of %s holds job type %0d", case_label(c), case_job(c)));
    else if (!variant_usable(c))
      fail($sformatf("%s has samples at the range edge, so its outcome does not follow from the file", case_label(c)));
  endfunction

  // clocks
  initial begin
    if ($value$plusargs("period_ns=%f", period_ns))
      ;
    reset_min_ns = 32.0 * period_ns;
    if (reset_min_ns < 6.0 * REG_PERIOD_NS)
      reset_min_ns = 6.0 * REG_PERIOD_NS;
    forever begin
      #(period_ns / 2.0);
      core_clk = ~core_clk;
    end
  end

  // the register clock starts off the core grid so that the phase drifts
  initial begin
    #1.37;
    forever begin
      #(REG_PERIOD_NS / 2.0);
      reg_clk = ~reg_clk;
    end
  end

  always @(posedge core_clk)
    core_cycles <= core_cycles + 1;

  // reset bookkeeping
  bit core_in_reset = 1'b1;
  bit core_reset_seen = 1'b0;
  bit reg_reset_seen = 1'b0;
  int core_low_cycles = 0;
  bit held_request = 1'b0;
  logic [4:0] held_request_fields = 5'd0;
  int reg_low_cycles = 0;

  // port rules during reset and unknown control outputs
  always @(posedge core_clk) begin
    if (core_rst_n !== 1'b1) begin
      core_low_cycles = core_low_cycles + 1;
      if (core_low_cycles >= 8) begin
        core_reset_seen = 1'b1;
        if (cap_req !== 1'b0)
          fail($sformatf("cap_req is %b during core reset", cap_req));
        if (coef_valid !== 1'b0)
          fail($sformatf("coef_valid is %b during core reset", coef_valid));
      end
    end else begin
      core_low_cycles = 0;
      if (core_reset_seen) begin
        if ($isunknown({cap_req, coef_valid}))
          fail($sformatf("R4: cap_req %b coef_valid %b unknown after reset", cap_req, coef_valid));
        if (cap_req === 1'b1 && $isunknown({cap_job, cap_req_id}))
          fail("R4: cap_job or cap_req_id unknown with cap_req");
        if (cap_req === 1'b1 && held_request && {cap_job, cap_req_id} !== held_request_fields)
          fail($sformatf("cap_job and cap_req_id changed from %h to %h while cap_req was high", held_request_fields, {cap_job, cap_req_id}));
        if (scan_out !== 12'd0)
          fail($sformatf("scan_out is %h in functional mode", scan_out));
      end
    end
    held_request = core_rst_n === 1'b1 && cap_req === 1'b1;
    held_request_fields = {cap_job, cap_req_id};
  end

  always @(posedge reg_clk) begin
    if (reg_rst_n !== 1'b1) begin
      reg_low_cycles = reg_low_cycles + 1;
      if (reg_low_cycles >= 5) begin
        reg_reset_seen = 1'b1;
        if (reg_ack !== 1'b0 || reg_error !== 1'b0 || reg_rdata !== 32'd0)
          fail($sformatf("register port during reg reset: ack %b error %b rdata %h", reg_ack, reg_error, reg_rdata));
      end
    end else begin
      reg_low_cycles = 0;
      if (reg_reset_seen) begin
        if ($isunknown({reg_ack, reg_error}))
          fail($sformatf("R4: reg_ack %b reg_error %b unknown after reset", reg_ack, reg_error));
        if (reg_ack === 1'b1 && $isunknown(reg_rdata))
          fail($sformatf("R8: reg_rdata %h unknown at reg_ack", reg_rdata));
      end
    end
  end

  // job plan and expected results
  int plan_case [2][16];
  int plan_answer [2][16];
  int plan_count [2][16];
  bit plan_optional [2][16];
  int plan_head [2] = '{0, 0};
  int plan_tail [2] = '{0, 0};

  int pending_case [2][16];
  bit pending_optional [2][16];
  int pending_head [2] = '{0, 0};
  int pending_tail [2] = '{0, 0};

  function automatic void plan_job(input int job, input int c, input int answer, input int count, input bit optional);
    require_case(c, job);
    plan_case[job][plan_tail[job] % 16] = c;
    plan_answer[job][plan_tail[job] % 16] = answer;
    plan_count[job][plan_tail[job] % 16] = count;
    plan_optional[job][plan_tail[job] % 16] = optional;
    plan_tail[job] = plan_tail[job] + 1;
  endfunction

  function automatic int planned(input int job);
    return plan_tail[job] - plan_head[job];
  endfunction

  function automatic int pending(input int job);
    return pending_tail[job] - pending_head[job];
  endfunction

  function automatic int pending_first(input int job);
    return pending_case[job][pending_head[job] % 16];
  endfunction

  // setup as last written through the register port
  logic [31:0] programmed_load [2] = '{32'd0, 32'd0};
  logic [5:0] programmed_scale [2] = '{6'd14, 6'd14};
  bit auto_setup [2] = '{1'b1, 1'b1};
  bit setup_due [2] = '{1'b0, 1'b0};

  // counters expected in the registers
  int expected_dropped = 0;
  int expected_restarts = 0;
  bit expected_saturation [2] = '{1'b0, 1'b0};
  bit expected_abandoned [2] = '{1'b0, 1'b0};

  // front end state
  bit request_seen = 1'b0;
  bit request_answered = 1'b0;
  int request_job = 0;
  logic [3:0] request_id = 4'd0;
  logic [3:0] last_request_id = 4'd0;
  int last_request_job = -1;
  bit check_alternation = 1'b0;
  logic [1:0] control_enable = 2'b00;
  int requests_seen [2] = '{0, 0};
  int requests_answered [2] = '{0, 0};
  int captures_done [2] = '{0, 0};
  int short_bursts = 0;
  int pairs_sent = 0;
  int loose_after_reset = 0;
  int rate_accumulator = 0;

  // coefficient monitor state
  bit offer_pending = 1'b0;
  logic [38:0] offered = 39'd0;
  bit set_open = 1'b0;
  int set_job = 0;
  int set_case = -1;
  int next_index = 0;
  int set_number = 0;
  int sets_total = 0;
  longint set_done_cycle [64];
  int sets_of_type [2] = '{0, 0};
  int stored_case [2] = '{-1, -1};
  int stored_seq [2] = '{0, 0};
  int seq_case [256];
  int seq_job [256];
  int errors_done = 0;
  longint set_end_cycle = 0;
  longint set_end_start = 0;

  // An uncontended job takes a fixed number of core cycles from its 1024th pair to its first
  // coef_valid, at each lane count. The single and numeric runs hold it exactly.
  bit latency_check = 1'b0;
  bit latency_due = 1'b0;
  longint last_pair_cycle = 0;

  function automatic longint job_latency(input int lane_count);
    case (lane_count)
      4: return 71296;
      5: return 58849;
      6: return 51661;
      default: return -1;
    endcase
  endfunction

  // coefficient ready pattern
  int ready_percent = 70;
  bit ready_hold = 1'b0;

  function automatic int unsigned next_ready_random();
    ready_state = ready_state ^ (ready_state << 13);
    ready_state = ready_state ^ (ready_state >> 17);
    ready_state = ready_state ^ (ready_state << 5);
    return ready_state;
  endfunction

  // A scripted consumer decides a little after the edge, once the coefficient of the new cycle
  // is on the pins. Each index waits its number of cycles before it is taken (-1 holds it), and
  // two cycle numbers force a take in one cycle and hold everything from another.
  localparam int READY_RANDOM = 0;
  localparam int READY_SCRIPT = 1;

  int ready_mode = READY_RANDOM;
  int ready_waits [20];
  longint ready_take_at = -1;
  longint ready_hold_from = -1;
  int run_length = 0;

  function automatic bit scripted_ready();
    int index;
    if (coef_valid !== 1'b1 || $isunknown(coef_index))
      return 1'b0;
    if (core_cycles == ready_take_at)
      return 1'b1;
    if (ready_hold_from >= 0 && core_cycles >= ready_hold_from)
      return 1'b0;
    index = int'(coef_index);
    return index < 20 && ready_waits[index] >= 0 && run_length >= ready_waits[index];
  endfunction

  always @(posedge core_clk) begin
    if (ready_mode == READY_RANDOM)
      drive_coef_ready = !ready_hold && (next_ready_random() % 100 < ready_percent);
    else begin
      #0.1;
      drive_coef_ready = scripted_ready();
    end
  end

  task automatic ready_script(input int waits);
    for (int k = 0; k < 20; k++)
      ready_waits[k] = waits;
    ready_take_at = -1;
    ready_hold_from = -1;
    ready_mode = READY_SCRIPT;
  endtask

  // CONTROL and STALL_LIMIT as the core may hold them. A write lands somewhere between its
  // request and the reg_ack that the master sees, so both values are possible in between.
  localparam int TRACK_CONTROL = 0;
  localparam int TRACK_LIMIT = 1;
  localparam realtime NEVER = 1.0e15;

  logic [31:0] register_value [2] = '{32'd0, STALL_LIMIT_RESET};
  logic [31:0] register_next [2] = '{32'd0, STALL_LIMIT_RESET};
  bit register_moving [2] = '{1'b0, 1'b0};
  bit register_lost [2] = '{1'b0, 1'b0};
  bit register_unknown [2] = '{1'b0, 1'b0};
  realtime register_settled_at [2] = '{0.0, 0.0};
  int register_generation [2] = '{0, 0};
  int core_generation = 0;

  // Every counter and stall bit that the output stall rule allows, each marked with whether a
  // STALL_LIMIT write in flight is taken to have landed.
  localparam int STALL_STATES = 64;

  int stall_states = 1;
  longint stall_count [STALL_STATES];
  bit stall_bit [STALL_STATES];
  bit stall_switched [STALL_STATES];
  bit stall_unknown = 1'b0;
  int staged_states = 0;
  longint staged_count [STALL_STATES];
  bit staged_bit [STALL_STATES];
  bit staged_switched [STALL_STATES];

  function automatic int tracked_index(input logic [9:0] address);
    if (address == CONTROL)
      return TRACK_CONTROL;
    if (address == STALL_LIMIT)
      return TRACK_LIMIT;
    return -1;
  endfunction

  function automatic void settle_register(input int r, input bit landed);
    int kept;
    if (landed)
      register_value[r] = register_next[r];
    else
      register_next[r] = register_value[r];
    register_moving[r] = 1'b0;
    if (landed)
      register_unknown[r] = 1'b0;
    if (r != TRACK_LIMIT)
      return;
    kept = 0;
    for (int n = 0; n < stall_states; n++) begin
      if (stall_switched[n] == landed) begin
        stall_count[kept] = stall_count[n];
        stall_bit[kept] = stall_bit[n];
        stall_switched[kept] = 1'b0;
        kept = kept + 1;
      end
    end
    stall_states = kept;
    if (kept == 0) begin
      stall_states = 1;
      stall_count[0] = 0;
      stall_bit[0] = 1'b0;
      stall_switched[0] = 1'b0;
      stall_unknown = 1'b1;
    end
  endfunction

  function automatic void track_write_begin(input logic [9:0] address, input logic [31:0] data);
    int r;
    r = tracked_index(address);
    if (r < 0)
      return;
    if (register_moving[r]) begin
      if (register_lost[r]) begin
        register_unknown[r] = 1'b1;
        for (int n = 0; n < stall_states; n++)
          stall_switched[n] = 1'b0;
        register_moving[r] = 1'b0;
      end else
        settle_register(r, 1'b1);
    end
    if (register_unknown[r] && r == TRACK_LIMIT)
      stall_unknown = 1'b1;
    register_next[r] = r == TRACK_CONTROL ? (data & 32'd3) : data;
    register_moving[r] = 1'b1;
    register_lost[r] = 1'b0;
    register_settled_at[r] = NEVER;
    register_generation[r] = core_generation;
  endfunction

  // a write cut off by a register reset may or may not have landed
  function automatic void track_write_end(input logic [9:0] address, input bit ended, input bit error);
    int r;
    r = tracked_index(address);
    if (r < 0 || register_generation[r] != core_generation || !register_moving[r])
      return;
    if (!ended)
      register_lost[r] = 1'b1;
    else if (error)
      settle_register(r, 1'b0);
    else
      register_settled_at[r] = $realtime;
  endfunction

  function automatic void stage_stall(input longint count, input bit stalled, input bit switched);
    for (int n = 0; n < staged_states; n++)
      if (staged_count[n] == count && staged_bit[n] == stalled && staged_switched[n] == switched)
        return;
    if (staged_states == STALL_STATES) begin
      stall_unknown = 1'b1;
      return;
    end
    staged_count[staged_states] = count;
    staged_bit[staged_states] = stalled;
    staged_switched[staged_states] = switched;
    staged_states = staged_states + 1;
  endfunction

  // the edge that ends cycle c, with the wait of cycle c - 1 and STALL_LIMIT of cycle c
  function automatic void advance_stall(input bit waited);
    longint limit;
    staged_states = 0;
    for (int n = 0; n < stall_states; n++) begin
      for (int group = 0; group < 2; group++) begin
        if (group == 0 || (register_moving[TRACK_LIMIT] && !stall_switched[n])) begin
          limit = longint'(group == 1 || stall_switched[n] ? register_next[TRACK_LIMIT] : register_value[TRACK_LIMIT]);
          if (!waited)
            stage_stall(0, 1'b0, group == 1 || stall_switched[n]);
          else if (stall_count[n] >= limit)
            stage_stall(stall_count[n], 1'b1, group == 1 || stall_switched[n]);
          else
            stage_stall(stall_count[n] + 1, stall_bit[n], group == 1 || stall_switched[n]);
        end
      end
    end
    stall_states = staged_states;
    for (int n = 0; n < staged_states; n++) begin
      stall_count[n] = staged_count[n];
      stall_bit[n] = staged_bit[n];
      stall_switched[n] = staged_switched[n];
    end
    if (register_unknown[TRACK_LIMIT])
      stall_unknown = 1'b1;
    else if (!waited)
      stall_unknown = 1'b0;
  endfunction

  function automatic void reset_bus_model();
    register_value = '{32'd0, STALL_LIMIT_RESET};
    register_next = '{32'd0, STALL_LIMIT_RESET};
    register_moving = '{1'b0, 1'b0};
    register_lost = '{1'b0, 1'b0};
    register_unknown = '{1'b0, 1'b0};
    stall_states = 1;
    stall_count[0] = 0;
    stall_bit[0] = 1'b0;
    stall_switched[0] = 1'b0;
    stall_unknown = 1'b0;
  endfunction

  // abandon bookkeeping
  bit previous_wait = 1'b0;
  bit bus_due = 1'b0;
  bit bus_possible = 1'b0;
  int bus_job = 0;
  int bus_index = 0;
  bit bus_taken = 1'b0;
  longint bus_cycle = 0;
  longint offer_start = 0;
  longint offer_cycles = 0;
  realtime cycle_start_time = 0.0;
  int abandons = 0;
  int abandon_job = -1;
  longint abandon_cycle = -1;
  int abandon_index = -1;
  bit abandon_taken = 1'b0;
  longint abandon_start = -1;

  // coefficient monitor
  function automatic void take_coefficient();
    int job;
    int index;
    int c;
    logic [31:0] expected;
    job = int'(coef_job);
    index = int'(coef_index);
    if ($isunknown({coef_job, coef_last, coef_index, coef_i, coef_q})) begin
      fail($sformatf("R4: coefficient transfer with unknown fields job %b last %b index %b", coef_job, coef_last, coef_index));
      return;
    end
    if (!set_open) begin
      if (index != 0)
        fail($sformatf("set of job type %0d starts at index %0d", job, index));
      c = -1;
      if (pending(job) == 0)
        fail($sformatf("coefficient set of job type %0d with no job of that type expected", job));
      else begin
        c = pending_first(job);
        pending_head[job] = pending_head[job] + 1;
        if (case_error(c))
          fail($sformatf("R3: coef_valid for job %s, which must end in a pivot error", case_label(c)));
      end
      set_open = 1'b1;
      set_job = job;
      set_case = c;
      next_index = 0;
    end
    if (job != set_job)
      fail($sformatf("coef_job changed from %0d to %0d inside a set", set_job, job));
    if (index != next_index)
      fail($sformatf("coef_index %0d where %0d is due (job type %0d)", index, next_index, set_job));
    if (coef_last !== (index == 19))
      fail($sformatf("coef_last %b at index %0d", coef_last, index));
    if (set_case >= 0 && index < 20) begin
      expected = case_coefficient(set_case, index);
      if (({coef_i, coef_q} & case_coefficient_mask(set_case, index)) !== (expected & case_coefficient_mask(set_case, index)))
        fail($sformatf("%s coefficient %0d: I %0d Q %0d, expected I %0d Q %0d", case_label(set_case), index,
                       $signed(coef_i), $signed(coef_q), $signed(expected[31:16]), $signed(expected[15:0])));
    end
    next_index = index + 1;
    if (coef_last === 1'b1 || next_index >= 20) begin
      set_open = 1'b0;
      set_number = set_number + 1;
      sets_total = sets_total + 1;
      if (sets_total < 64)
        set_done_cycle[sets_total] = core_cycles;
      sets_of_type[set_job] = sets_of_type[set_job] + 1;
      set_end_cycle = core_cycles;
      set_end_start = offer_start;
      if (set_case >= 0) begin
        stored_case[set_job] = set_case;
        stored_seq[set_job] = set_number;
        if (set_number < 256) begin
          seq_case[set_number] = set_case;
          seq_job[set_number] = set_job;
        end
        if (case_saturated(set_case))
          expected_saturation[set_job] = 1'b1;
        note($sformatf("set %0d done: %s, %0d core cycles", set_number, case_label(set_case), core_cycles));
      end
    end
  endfunction

  function automatic void record_abandon();
    int c;
    c = -1;
    if (set_open) begin
      if (set_job != bus_job)
        fail($sformatf("set of job type %0d abandoned while a set of type %0d is open", bus_job, set_job));
      c = set_case;
    end else if (pending(bus_job) == 0)
      fail($sformatf("set of job type %0d abandoned with no job of that type expected", bus_job));
    else begin
      c = pending_first(bus_job);
      pending_head[bus_job] = pending_head[bus_job] + 1;
    end
    set_open = 1'b0;
    set_number = set_number + 1;
    abandons = abandons + 1;
    expected_abandoned[bus_job] = 1'b1;
    abandon_job = bus_job;
    abandon_cycle = bus_cycle;
    abandon_index = bus_index;
    abandon_taken = bus_taken;
    abandon_start = offer_start;
    if (c >= 0) begin
      stored_case[bus_job] = c;
      stored_seq[bus_job] = set_number;
      if (set_number < 256) begin
        seq_case[set_number] = c;
        seq_job[set_number] = bus_job;
      end
      if (case_saturated(c))
        expected_saturation[bus_job] = 1'b1;
    end
    note($sformatf("set %0d of job type %0d abandoned in cycle %0d at index %0d, offered since cycle %0d, taken %b", set_number,
                   bus_job, bus_cycle, bus_index, offer_start, bus_taken));
  endfunction

  // The abandon conditions of cycle c are judged at the edge that ends it, and coef_valid of
  // cycle c + 1 shows the outcome at the next edge.
  function automatic void judge_bus();
    bit stall_all;
    bit stall_any;
    bit enable_all;
    bit enable_any;
    bit completing;
    bit waiting;
    int job;

    for (int r = 0; r < 2; r++)
      if (register_moving[r] && !register_lost[r] && register_settled_at[r] <= cycle_start_time)
        settle_register(r, 1'b1);

    // outcome of the previous cycle
    if (bus_possible && coef_valid !== 1'b1)
      record_abandon();
    else begin
      if (bus_due)
        fail($sformatf("set of job type %0d not abandoned in cycle %0d, where index %0d had waited the stall limit with the type disabled",
                       bus_job, bus_cycle, bus_index));
      if (offer_pending) begin
        if (coef_valid !== 1'b1)
          fail("R12: coef_valid fell without a transfer");
        else if ({coef_job, coef_last, coef_index, coef_i, coef_q} !== offered)
          fail($sformatf("R12: offered coefficient changed while stalled: %h to %h", offered,
                         {coef_job, coef_last, coef_index, coef_i, coef_q}));
      end else if (set_open && coef_valid !== 1'b1)
        fail($sformatf("coef_valid fell after index %0d of a set of job type %0d", next_index - 1, set_job));
    end
    offer_pending = 1'b0;
    bus_due = 1'b0;
    bus_possible = 1'b0;

    if (coef_valid === 1'b1) begin
      offer_cycles = offer_cycles + 1;
      if (!previous_wait) begin
        offer_start = core_cycles;
        if (!set_open && coef_index !== 5'd0)
          fail($sformatf("coef_index %0d offered while no set is open", coef_index));
      end

      // abandon conditions of this cycle
      job = coef_job === 1'b1 ? PIM : DPD;
      stall_all = !stall_unknown;
      stall_any = stall_unknown;
      for (int n = 0; n < stall_states; n++) begin
        if (stall_bit[n])
          stall_any = 1'b1;
        else
          stall_all = 1'b0;
      end
      enable_all = !register_unknown[TRACK_CONTROL] && !register_value[TRACK_CONTROL][job]
                   && !(register_moving[TRACK_CONTROL] && register_next[TRACK_CONTROL][job]);
      enable_any = register_unknown[TRACK_CONTROL] || !register_value[TRACK_CONTROL][job]
                   || (register_moving[TRACK_CONTROL] && !register_next[TRACK_CONTROL][job]);
      completing = coef_ready === 1'b1 && coef_last === 1'b1;
      bus_due = previous_wait && stall_all && enable_all && !completing;
      bus_possible = previous_wait && stall_any && enable_any && !completing;
      bus_job = job;
      bus_index = int'(coef_index);
      bus_taken = coef_ready === 1'b1;
      bus_cycle = core_cycles;

      if (coef_ready === 1'b1)
        take_coefficient();
      else begin
        offer_pending = 1'b1;
        offered = {coef_job, coef_last, coef_index, coef_i, coef_q};
      end
    end

    advance_stall(previous_wait);
    waiting = coef_valid === 1'b1 && coef_ready !== 1'b1;
    run_length = waiting ? run_length + 1 : 0;
    previous_wait = waiting;
  endfunction

  always @(posedge core_clk) begin
    if (core_in_reset) begin
      offer_pending = 1'b0;
      set_open = 1'b0;
      bus_due = 1'b0;
      bus_possible = 1'b0;
      previous_wait = 1'b0;
      run_length = 0;
      reset_bus_model();
    end else if (core_reset_seen)
      judge_bus();
    cycle_start_time = $realtime;
  end

  // cap_req falls two core cycles after a disable has taken effect, which shows that cycle
  longint cap_fall_cycle = -1;
  int cap_fall_job = -1;
  bit cap_req_before = 1'b0;
  bit cap_job_before = 1'b0;

  // first request after the watch was armed, with its rise and fall
  bit watch_armed = 1'b0;
  longint watch_rise = -1;
  longint watch_fall = -1;
  int watch_job = -1;

  always @(posedge core_clk) begin
    if (core_in_reset || !core_reset_seen)
      cap_req_before = 1'b0;
    else begin
      if (cap_req_before && cap_req === 1'b0) begin
        cap_fall_cycle = core_cycles;
        cap_fall_job = int'(cap_job_before);
      end
      if (watch_armed && watch_rise < 0 && !cap_req_before && cap_req === 1'b1) begin
        watch_rise = core_cycles;
        watch_job = int'(cap_job);
      end else if (watch_armed && watch_rise >= 0 && watch_fall < 0 && cap_req_before && cap_req === 1'b0)
        watch_fall = core_cycles;
      cap_req_before = cap_req === 1'b1;
      cap_job_before = cap_job;
    end
  end

  // front end
  task automatic front_end_slot();
    bit found;
    found = 1'b0;
    while (!found) begin
      @(posedge core_clk);
      rate_accumulator = rate_accumulator + 49152;
      if (rate_accumulator >= 110000) begin
        rate_accumulator = rate_accumulator - 110000;
        found = 1'b1;
      end else begin
        drive_cap_valid = 1'b0;
        drive_cap_first = 1'b0;
        drive_basis_i = 16'(next_random());
        drive_target_q = 16'(next_random());
      end
    end
  endtask

  // a burst stops when the core resets or, if watched, when the request falls
  task automatic front_end_burst(input int c, input logic [3:0] id, input int count, input bit marked,
                                 input bit watch, output bit completed);
    completed = 1'b0;
    rate_accumulator = 0;
    for (int n = 0; n < count; n++) begin
      front_end_slot();
      if (core_in_reset || (watch && cap_req !== 1'b1)) begin
        drive_cap_valid = 1'b0;
        drive_cap_first = 1'b0;
        return;
      end
      drive_cap_valid = 1'b1;
      drive_cap_first = marked && n == 0;
      drive_cap_id = id;
      {drive_basis_i, drive_basis_q} = basis_pair(c, n);
      {drive_target_i, drive_target_q} = target_pair(c, n);
      pairs_sent = pairs_sent + 1;
    end
    @(posedge core_clk);
    drive_cap_valid = 1'b0;
    drive_cap_first = 1'b0;
    completed = 1'b1;
  endtask

  task automatic answer_request();
    int slot;
    int c;
    int answer;
    int count;
    int other;
    bit optional;
    bit completed;
    int waited;
    slot = plan_head[request_job] % 16;
    c = plan_case[request_job][slot];
    answer = plan_answer[request_job][slot];
    count = plan_count[request_job][slot];
    optional = plan_optional[request_job][slot];
    plan_head[request_job] = plan_head[request_job] + 1;
    request_answered = 1'b1;
    requests_answered[request_job] = requests_answered[request_job] + 1;
    setup_due[request_job] = 1'b1;
    other = (c + 1) % CASES;
    if (answer != ANSWER_SHORT && (programmed_load[request_job] !== case_load(c) || programmed_scale[request_job] !== case_scale(c)))
      fail($sformatf("bench order: setup of %s was not written before its request", case_label(c)));

    if (answer == ANSWER_SHORT) begin
      front_end_burst(c, request_id, count, 1'b1, 1'b1, completed);
      short_bursts = short_bursts + 1;
      return;
    end

    // pairs before any cap_first, a late burst of the previous request, then two bursts cut short by restarts
    if (answer == ANSWER_LATE) begin
      front_end_burst(other, request_id, 5, 1'b0, 1'b1, completed);
      if (completed)
        expected_dropped = expected_dropped + 5;
      front_end_burst(other, request_id - 4'd1, count, 1'b1, 1'b1, completed);
      if (completed)
        expected_dropped = expected_dropped + count;
      front_end_burst(other, request_id, 100, 1'b1, 1'b1, completed);
      front_end_burst(c, request_id, 60, 1'b1, 1'b1, completed);
      if (completed)
        expected_restarts = expected_restarts + 2;
    end

    front_end_burst(c, request_id, 1024, 1'b1, 1'b1, completed);
    if (!completed)
      return;
    last_pair_cycle = core_cycles;
    latency_due = latency_check;
    if (answer == ANSWER_LATE) begin
      front_end_burst(other, request_id, 3, 1'b0, 1'b0, completed);
      expected_dropped = expected_dropped + 3;
    end
    pending_case[request_job][pending_tail[request_job] % 16] = c;
    pending_optional[request_job][pending_tail[request_job] % 16] = optional;
    pending_tail[request_job] = pending_tail[request_job] + 1;
    captures_done[request_job] = captures_done[request_job] + 1;

    waited = 0;
    while (cap_req === 1'b1 && waited < 16 && !core_in_reset) begin
      @(posedge core_clk);
      waited = waited + 1;
    end
    if (cap_req === 1'b1 && !core_in_reset)
      fail($sformatf("cap_req still high 16 cycles after the 1024th pair of %s", case_label(c)));
  endtask

  initial begin : front_end
    bit previous_reset_n;
    previous_reset_n = 1'b0;
    forever begin
      @(posedge core_clk);

      // pairs with no capture, from the first cycle after a core reset
      if (core_rst_n === 1'b1 && !previous_reset_n && loose_after_reset > 0) begin
        for (int n = 0; n < loose_after_reset; n++) begin
          if (n > 0)
            @(posedge core_clk);
          drive_cap_valid = 1'b1;
          drive_cap_first = 1'b0;
          {drive_basis_i, drive_basis_q} = next_random();
        end
        @(posedge core_clk);
        drive_cap_valid = 1'b0;
        loose_after_reset = 0;
      end
      previous_reset_n = core_rst_n === 1'b1;

      if (core_in_reset) begin
        request_seen = 1'b0;
        request_answered = 1'b0;
      end else if (cap_req === 1'b1 && !request_seen && core_reset_seen) begin
        request_seen = 1'b1;
        request_answered = 1'b0;
        request_job = int'(cap_job);
        request_id = cap_req_id;
        requests_seen[request_job] = requests_seen[request_job] + 1;
        if (request_id !== last_request_id + 4'd1)
          fail($sformatf("cap_req_id %0d follows %0d", request_id, last_request_id));
        if (control_enable[request_job] !== 1'b1)
          fail($sformatf("request of job type %0d while that type is disabled", request_job));
        if (check_alternation && last_request_job == request_job)
          fail($sformatf("two requests of job type %0d in a row with both types enabled", request_job));
        last_request_id = request_id;
        last_request_job = request_job;
      end else if (cap_req === 1'b0) begin
        request_seen = 1'b0;
        request_answered = 1'b0;
      end

      if (request_seen && !request_answered && planned(request_job) > 0 && !core_in_reset)
        answer_request();
    end
  end

  // register port master
  localparam int CHECK_NONE = 0;
  localparam int CHECK_OK = 1;
  localparam int CHECK_ERROR = 2;
  localparam int CHECK_VALUE = 3;

  int port_ticket = 0;
  int port_turn = 0;
  bit command_go = 1'b0;
  bit command_done = 1'b0;
  bit command_write = 1'b0;
  logic [9:0] command_address = 10'd0;
  logic [31:0] command_data = 32'd0;
  int command_check = CHECK_NONE;
  logic [31:0] command_mask = 32'd0;
  logic [31:0] command_expected = 32'd0;
  string command_label = "";
  logic [31:0] command_rdata = 32'd0;
  bit command_error = 1'b0;
  bit command_ended = 1'b0;
  realtime last_ack_time = 0.0;
  realtime command_at = 0.0;
  realtime command_issue_time = 0.0;
  longint command_issue_cycle = 0;
  realtime timed_issue_time = 0.0;
  longint timed_issue_cycle = 0;
  longint last_ack_cycle = 0;

  // one process owns the port, so that callers stay small
  initial begin : register_master
    int waited;
    bit done;
    forever begin
      wait (command_go);
      command_go = 1'b0;
      command_rdata = 32'd0;
      command_error = 1'b0;
      command_ended = 1'b0;
      while (reg_rst_n !== 1'b1)
        @(posedge reg_clk);
      while ($realtime < command_at - 0.01)
        @(posedge reg_clk);
      command_issue_time = $realtime;
      command_issue_cycle = core_cycles;
      drive_reg_addr = command_address;
      drive_reg_write = command_write;
      drive_reg_wdata = command_data;
      drive_reg_req = 1'b1;
      if (command_write)
        track_write_begin(command_address, command_data);
      waited = 0;
      done = 1'b0;
      while (!done) begin
        @(posedge reg_clk);
        waited = waited + 1;
        if (reg_rst_n !== 1'b1)
          done = 1'b1;
        else if (reg_ack === 1'b1) begin
          command_ended = 1'b1;
          done = 1'b1;
        end else if (waited > 2000) begin
          fail($sformatf("no reg_ack for %s of %h within 2000 register cycles", command_write ? "write" : "read", command_address));
          done = 1'b1;
        end
      end
      if (command_ended) begin
        command_rdata = reg_rdata;
        command_error = reg_error;
        last_ack_time = $realtime;
        last_ack_cycle = core_cycles;
        if (command_write && command_error === 1'b0 && command_rdata !== 32'd0)
          fail($sformatf("write of %h acknowledged with reg_rdata %h, expected 0", command_address, command_rdata));
      end
      if (command_write)
        track_write_end(command_address, command_ended, command_error);
      drive_reg_req = 1'b0;
      if (command_ended) begin
        waited = 0;
        done = 1'b0;
        while (!done) begin
          @(posedge reg_clk);
          waited = waited + 1;
          if (reg_rst_n !== 1'b1 || reg_ack === 1'b0)
            done = 1'b1;
          else if (waited > 2000) begin
            fail($sformatf("reg_ack stays high after the request of %h fell", command_address));
            done = 1'b1;
          end
        end
      end

      if (command_check == CHECK_ERROR) begin
        if (!command_ended || command_error !== 1'b1 || command_rdata !== 32'd0)
          fail($sformatf("%s of %h: ended %b error %b rdata %h, expected an error with data 0", command_write ? "write" : "read",
                         command_address, command_ended, command_error, command_rdata));
      end else if (command_check != CHECK_NONE) begin
        if (!command_ended)
          fail($sformatf("%s of %h cut off", command_write ? "write" : "read", command_address));
        else if (command_error)
          fail($sformatf("%s of %h ended with reg_error", command_write ? "write" : "read", command_address));
        else if (command_check == CHECK_VALUE && (command_rdata & command_mask) !== (command_expected & command_mask))
          fail($sformatf("%s: register %h reads %h, expected %h (mask %h)", command_label, command_address, command_rdata,
                         command_expected, command_mask));
      end
      command_done = 1'b1;
    end
  end

  task automatic reg_command(input bit write, input logic [9:0] address, input logic [31:0] data, input int check,
                             input logic [31:0] mask, input logic [31:0] expected, input string label,
                             output logic [31:0] rdata, output bit error, output bit ended, input realtime at = 0.0);
    int ticket;

    // callers are served in order of arrival
    ticket = port_ticket;
    port_ticket = port_ticket + 1;

    // Wait on the shared counter alone, because the simulator copies this task into every call,
    // and a wait on the local ticket would give each copy its own trigger to evaluate in every
    // time step.
    while (port_turn != ticket)
      @(port_turn);
    command_write = write;
    command_address = address;
    command_data = data;
    command_check = check;
    command_mask = mask;
    command_expected = expected;
    command_label = label;
    command_at = at;
    command_go = 1'b1;
    wait (command_done);
    command_done = 1'b0;
    if (at > 0.0) begin
      timed_issue_time = command_issue_time;
      timed_issue_cycle = command_issue_cycle;
    end
    rdata = command_rdata;
    error = command_error;
    ended = command_ended;
    port_turn = port_turn + 1;
  endtask

  task automatic reg_access(input bit write, input logic [9:0] address, input logic [31:0] data,
                            output logic [31:0] rdata, output bit error, output bit ended);
    reg_command(write, address, data, CHECK_NONE, 32'd0, 32'd0, "", rdata, error, ended);
  endtask

  task automatic reg_read(input logic [9:0] address, output logic [31:0] value);
    bit error;
    bit ended;
    reg_command(1'b0, address, 32'd0, CHECK_OK, 32'd0, 32'd0, "", value, error, ended);
  endtask

  task automatic reg_write_word(input logic [9:0] address, input logic [31:0] value);
    logic [31:0] rdata;
    bit error;
    bit ended;
    reg_command(1'b1, address, value, CHECK_OK, 32'd0, 32'd0, "", rdata, error, ended);
  endtask

  task automatic reg_expect(input logic [9:0] address, input logic [31:0] mask, input logic [31:0] expected, input string what);
    logic [31:0] rdata;
    bit error;
    bit ended;
    reg_command(1'b0, address, 32'd0, CHECK_VALUE, mask, expected, what, rdata, error, ended);
  endtask

  task automatic reg_expect_error(input bit write, input logic [9:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    bit error;
    bit ended;
    reg_command(write, address, data, CHECK_ERROR, 32'd0, 32'd0, "", rdata, error, ended);
  endtask

  task automatic status_bit(input int position, output bit value);
    logic [31:0] word;
    reg_read(STATUS, word);
    value = word[position];
  endtask

  task automatic wait_status(input int position, input bit value, input int limit_us, input string what);
    bit current;
    realtime start;
    start = $realtime;
    status_bit(position, current);
    while (current !== value && $realtime - start < limit_us * 1000.0) begin
      repeat (20) @(posedge reg_clk);
      status_bit(position, current);
    end
    if (current !== value)
      fail($sformatf("%s: STATUS bit %0d not %b within %0d us", what, position, value, limit_us));
  endtask

  function automatic logic [9:0] load_address(input int job);
    return job == DPD ? DPD_LOAD : PIM_LOAD;
  endfunction

  function automatic logic [9:0] scale_address(input int job);
    return job == DPD ? DPD_SCALE : PIM_SCALE;
  endfunction

  function automatic logic [9:0] coefficient_address(input int job, input int k, input int part);
    return 10'h200 + 10'(job * 64 + k * 2 + part);
  endfunction

  function automatic logic [9:0] set_seq_address(input int job);
    return 10'h228 + 10'(job * 64);
  endfunction

  task automatic program_setup_body(input int job, input int c);
    reg_write_word(load_address(job), case_load(c));
    reg_write_word(scale_address(job), {26'd0, case_scale(c)});
    programmed_load[job] = case_load(c);
    programmed_scale[job] = case_scale(c);
    reg_expect(load_address(job), 32'hFFFF_FFFF, case_load(c), "load readback");
    reg_expect(scale_address(job), 32'h0000_003F, {26'd0, case_scale(c)}, "scale readback");
  endtask

  // the next job's setup is written once a request of its type has been answered
  initial begin : setup_writer
    forever begin
      @(posedge reg_clk);
      for (int job = 0; job < 2; job++) begin
        if (setup_due[job] && auto_setup[job] && !core_in_reset) begin
          setup_due[job] = 1'b0;
          if (planned(job) > 0)
            program_setup(job, plan_case[job][plan_head[job] % 16]);
        end
      end
    end
  end

  // pivot errors
  bit error_watch = 1'b1;

  task automatic check_error_report();
    logic [31:0] value;
    int job;
    int c;
    reg_read(ERROR, value);
    if (value[0] !== 1'b1)
      return;
    job = int'(value[1]);
    if (pending(job) == 0 || !case_error(pending_first(job))) begin
      fail($sformatf("ERROR reports a pivot error of job type %0d column %0d that no case expects", job, value[6:2]));
    end else begin
      c = pending_first(job);
      if (int'(value[6:2]) != case_column(c))
        fail($sformatf("R3: %s pivot error in column %0d, expected %0d", case_label(c), value[6:2], case_column(c)));
      if (case_saturated(c))
        expected_saturation[job] = 1'b1;
      pending_head[job] = pending_head[job] + 1;
      errors_done = errors_done + 1;
      note($sformatf("pivot error of %s in column %0d", case_label(c), value[6:2]));
    end
    check_saturation("after a pivot error");
    reg_write_word(ERROR, 32'd0);
    reg_expect(ERROR, 32'h0000_007F, value, "ERROR after a write of 0");
    reg_write_word(ERROR, 32'd1);
    reg_expect(ERROR, 32'h0000_0001, 32'd0, "ERROR after its clear");
  endtask

  initial begin : error_watcher
    forever begin
      repeat (400) @(posedge reg_clk);
      if (error_watch && !core_in_reset && reg_rst_n === 1'b1
          && ((pending(DPD) > 0 && case_error(pending_first(DPD))) || (pending(PIM) > 0 && case_error(pending_first(PIM)))))
        check_error_report();
    end
  end

  // register checks
  task automatic check_saturation(input string what);
    logic [31:0] value;
    reg_read(SATURATION, value);
    if (value[1:0] !== {expected_saturation[PIM], expected_saturation[DPD]})
      fail($sformatf("R3: SATURATION %b %s, expected %b", value[1:0], what, {expected_saturation[PIM], expected_saturation[DPD]}));
  endtask

  int lanes = 0;

  task automatic check_capability();
    logic [31:0] value;
    reg_read(CAPABILITY, value);
    lanes = int'(value[7:0]);
    if (value[31:16] !== 16'h0ACE)
      fail($sformatf("CAPABILITY tag %h", value[31:16]));
    if (lanes < 4 || lanes > 6)
      fail($sformatf("R5: CAPABILITY gives %0d lanes, outside 4 to 6", lanes));
    else if (int'(value[15:8]) != (230 + lanes - 1) / lanes)
      fail($sformatf("CAPABILITY slots %0d for %0d lanes", value[15:8], lanes));
  endtask

  // uncontended job latency
  always @(posedge core_clk) begin
    if (core_in_reset)
      latency_due = 1'b0;
    else if (latency_due && coef_valid === 1'b1) begin
      latency_due = 1'b0;
      if (core_cycles - last_pair_cycle != job_latency(lanes))
        fail($sformatf("first coef_valid %0d core cycles after the 1024th pair, expected %0d at %0d lanes",
                       core_cycles - last_pair_cycle, job_latency(lanes), lanes));
    end
  end

  logic [9:0] reset_address [18];
  logic [31:0] reset_mask [18];
  logic [31:0] reset_value [18];

  initial begin
    reset_address = '{CONTROL, STATUS, STALL_LIMIT, DPD_LOAD, DPD_SCALE, PIM_LOAD, PIM_SCALE, ERROR, SATURATION,
                      RESTARTS, SEQUENCE, ABANDONED, 10'h228, 10'h268, 10'h200, 10'h227, 10'h240, 10'h267};
    reset_mask = '{32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'h0000_003F, 32'hFFFF_FFFF, 32'h0000_003F,
                   32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF,
                   32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF};
    reset_value = '{32'd0, 32'd0, STALL_LIMIT_RESET, 32'd0, SCALE_RESET, 32'd0, SCALE_RESET, 32'd0, 32'd0,
                    32'd0, 32'd0, 32'd0, 32'd0, 32'd0, 32'd0, 32'd0, 32'd0, 32'd0};
  end

  task automatic check_reset_values_body(input string what);
    check_capability();
    for (int n = 0; n < 18; n++)
      reg_expect(reset_address[n], reset_mask[n], reset_value[n], what);
  endtask

  task automatic check_counters_body(input string what);
    reg_expect(DROPPED, 32'hFFFF_FFFF, expected_dropped, {what, ": DROPPED"});
    reg_expect(RESTARTS, 32'hFFFF_FFFF, expected_restarts, {what, ": RESTARTS"});
    reg_expect(SEQUENCE, 32'hFFFF_FFFF, set_number, {what, ": SEQUENCE"});
    reg_expect(ERROR, 32'h0000_0001, 32'd0, {what, ": ERROR"});
    reg_expect(ABANDONED, 32'hFFFF_FFFF, {30'd0, expected_abandoned[PIM], expected_abandoned[DPD]}, {what, ": ABANDONED"});
    check_saturation(what);
  endtask

  // coefficient store readback
  logic [31:0] readback [2][40];

  task automatic read_window(input int job);
    for (int k = 0; k < 20; k++) begin
      reg_read(coefficient_address(job, k, 0), readback[job][2 * k]);
      reg_read(coefficient_address(job, k, 1), readback[job][2 * k + 1]);
    end
  endtask

  // a coefficient word holds one component sign-extended
  function automatic bit word_matches(input int c, input int k, input int part, input logic [31:0] observed);
    logic [31:0] word;
    logic [31:0] mask;
    logic [15:0] value;
    word = case_coefficient(c, k);
    mask = case_coefficient_mask(c, k);
    value = part == 0 ? word[31:16] : word[15:0];
    if ((part == 0 ? mask[31] : mask[0]) == 1'b0)
      return 1'b1;
    return observed === {{16{value[15]}}, value};
  endfunction

  function automatic bit window_matches(input int job, input int c);
    for (int k = 0; k < 20; k++)
      if (!word_matches(c, k, 0, readback[job][2 * k]) || !word_matches(c, k, 1, readback[job][2 * k + 1]))
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic check_store_body(input int job, input string what);
    logic [31:0] seq_first;
    logic [31:0] seq_last;
    logic [31:0] status;
    reg_read(set_seq_address(job), seq_first);
    read_window(job);
    reg_read(set_seq_address(job), seq_last);
    reg_read(STATUS, status);
    if (stored_case[job] < 0) begin
      if (seq_first !== 32'd0 || seq_last !== 32'd0 || status[SET_STORED + job] !== 1'b0)
        fail($sformatf("%s: job type %0d has no set, but SET_SEQ reads %0d and %0d, STATUS %h", what, job, seq_first, seq_last, status));
      for (int w = 0; w < 40; w++)
        if (readback[job][w] !== 32'd0)
          fail($sformatf("%s: empty coefficient window of job type %0d reads %h at word %0d", what, job, readback[job][w], w));
    end else begin
      if (seq_first !== stored_seq[job] || seq_last !== stored_seq[job])
        fail($sformatf("%s: SET_SEQ of job type %0d reads %0d and %0d, expected %0d", what, job, seq_first, seq_last, stored_seq[job]));
      if (status[SET_STORED + job] !== 1'b1)
        fail($sformatf("%s: STATUS %h does not show the stored set of job type %0d", what, status, job));
      if (!window_matches(job, stored_case[job]))
        fail($sformatf("%s: coefficient window of job type %0d differs from %s", what, job, case_label(stored_case[job])));
    end
  endtask

  // shared checks run in one process, so that each appears once in the compiled bench
  localparam int SHARED_STORE = 0;
  localparam int SHARED_COUNTERS = 1;
  localparam int SHARED_RESET_VALUES = 2;
  localparam int SHARED_SETUP = 3;

  int shared_ticket = 0;
  int shared_turn = 0;
  bit shared_go = 1'b0;
  bit shared_done = 1'b0;
  int shared_operation = 0;
  int shared_job = 0;
  int shared_case = 0;
  string shared_label = "";

  initial begin : shared_checks
    forever begin
      wait (shared_go);
      shared_go = 1'b0;
      case (shared_operation)
        SHARED_STORE: check_store_body(shared_job, shared_label);
        SHARED_COUNTERS: check_counters_body(shared_label);
        SHARED_RESET_VALUES: check_reset_values_body(shared_label);
        default: program_setup_body(shared_job, shared_case);
      endcase
      shared_done = 1'b1;
    end
  end

  task automatic shared_call(input int operation, input int job, input int c, input string label);
    int ticket;
    ticket = shared_ticket;
    shared_ticket = shared_ticket + 1;
    while (shared_turn != ticket)
      @(shared_turn);
    shared_operation = operation;
    shared_job = job;
    shared_case = c;
    shared_label = label;
    shared_go = 1'b1;
    wait (shared_done);
    shared_done = 1'b0;
    shared_turn = shared_turn + 1;
  endtask

  task automatic check_store(input int job, input string what);
    shared_call(SHARED_STORE, job, 0, what);
  endtask

  task automatic check_counters(input string what);
    shared_call(SHARED_COUNTERS, 0, 0, what);
  endtask

  task automatic check_reset_values(input string what);
    shared_call(SHARED_RESET_VALUES, 0, 0, what);
  endtask

  task automatic program_setup(input int job, input int c);
    shared_call(SHARED_SETUP, job, c, "");
  endtask

  // sets read back while the next set of the same type is stored
  int accepted_count [2] = '{0, 0};
  int rejected_count [2] = '{0, 0};
  int accepted_seq [2][128];
  logic [31:0] race_words [2][128][40];
  bit race_stop [2] = '{1'b0, 1'b0};
  bit race_running [2] = '{1'b0, 1'b0};
  bit race_update_seen [2] = '{1'b0, 1'b0};

  task automatic readback_race(input int job);
    logic [31:0] seq_start;
    logic [31:0] seq_end;
    int first_seq;
    int n;
    race_running[job] = 1'b1;
    wait (stored_case[job] >= 0 || race_stop[job]);
    first_seq = stored_seq[job];
    reg_read(set_seq_address(job), seq_start);
    while (!race_stop[job]) begin
      read_window(job);
      reg_read(set_seq_address(job), seq_end);
      if (seq_start === seq_end && seq_start !== 32'd0) begin
        n = accepted_count[job];
        // The set is identified later, because its number may be stored before the monitor sees it.
        if (n < 128) begin
          accepted_seq[job][n] = seq_start < 256 ? int'(seq_start) : 255;
          for (int w = 0; w < 40; w++)
            race_words[job][n][w] = readback[job][w];
        end
        accepted_count[job] = n + 1;
      end else
        rejected_count[job] = rejected_count[job] + 1;
      seq_start = seq_end;
    end
    race_update_seen[job] = stored_seq[job] != first_seq;
    race_running[job] = 1'b0;
  endtask

  task automatic check_race(input int job);
    int c;
    int number;
    for (int n = 0; n < accepted_count[job] && n < 128; n++) begin
      number = accepted_seq[job][n];
      if (number > set_number || seq_job[number] != job) begin
        fail($sformatf("R7: readback of job type %0d accepted sequence %0d, which is no set of that type", job, accepted_seq[job][n]));
        continue;
      end
      c = seq_case[number];
      for (int k = 0; k < 20; k++) begin
        if (!word_matches(c, k, 0, race_words[job][n][2 * k]) || !word_matches(c, k, 1, race_words[job][n][2 * k + 1])) begin
          fail($sformatf("R7: readback %0d of job type %0d accepted set %0d but coefficient %0d reads %h %h, expected %s",
                         n, job, accepted_seq[job][n], k, race_words[job][n][2 * k], race_words[job][n][2 * k + 1], case_label(c)));
          break;
        end
      end
    end
    note($sformatf("readbacks of job type %0d: %0d accepted, %0d rejected", job, accepted_count[job], rejected_count[job]));
    if (race_update_seen[job] && rejected_count[job] == 0)
      fail($sformatf("R7: no readback of job type %0d was rejected although its set was replaced during the readbacks", job));
  endtask

  // resets
  task automatic clear_core_state();
    control_enable = 2'b00;
    pending_head[DPD] = pending_tail[DPD];
    pending_head[PIM] = pending_tail[PIM];
    stored_case[DPD] = -1;
    stored_case[PIM] = -1;
    stored_seq[DPD] = 0;
    stored_seq[PIM] = 0;
    set_number = 0;
    last_request_id = 4'd0;
    last_request_job = -1;
    programmed_load[DPD] = 32'd0;
    programmed_load[PIM] = 32'd0;
    programmed_scale[DPD] = 6'd14;
    programmed_scale[PIM] = 6'd14;
    expected_dropped = 0;
    expected_restarts = 0;
    expected_saturation[DPD] = 1'b0;
    expected_saturation[PIM] = 1'b0;
    expected_abandoned[DPD] = 1'b0;
    expected_abandoned[PIM] = 1'b0;
    setup_due[DPD] = 1'b0;
    setup_due[PIM] = 1'b0;
  endtask

  task automatic core_reset_assert();
    core_in_reset = 1'b1;
    core_rst_n = 1'b0;
    core_generation = core_generation + 1;
    clear_core_state();
  endtask

  task automatic core_reset_release();
    core_rst_n = 1'b1;
    core_in_reset = 1'b0;
  endtask

  task automatic pulse_core_reset(input real length_ns);
    core_reset_assert();
    #(length_ns);
    core_reset_release();
  endtask

  task automatic pulse_reg_reset(input real length_ns);
    reg_rst_n = 1'b0;
    #(length_ns);
    reg_rst_n = 1'b1;
  endtask

  task automatic settle();
    repeat (12) @(posedge reg_clk);
  endtask

  task automatic power_on();
    core_in_reset = 1'b1;
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    #(2.0 * reset_min_ns);
    reg_rst_n = 1'b1;
    #(3.3);
    core_rst_n = 1'b1;
    core_in_reset = 1'b0;
    settle();
  endtask

  // a request may rise before the acknowledge of an enabling write returns
  task automatic set_control(input logic [1:0] enable);
    control_enable = control_enable | enable;
    reg_write_word(CONTROL, {30'd0, enable});
    control_enable = enable;
  endtask

  task automatic wait_jobs(input int count);
    while (set_number + errors_done < count)
      @(set_number or errors_done);
  endtask

  task automatic wait_core_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_cap_req_low(input int limit, input string what);
    int waited;
    waited = 0;
    while (cap_req !== 1'b0 && waited < limit) begin
      @(posedge core_clk);
      waited = waited + 1;
    end
    if (cap_req !== 1'b0)
      fail($sformatf("%s: cap_req still high %0d cycles later", what, limit));
  endtask

  task automatic check_quiet(input string what);
    if (pending(DPD) != 0 || pending(PIM) != 0)
      fail($sformatf("%s: %0d DPD and %0d PIM jobs still expected", what, pending(DPD), pending(PIM)));
    if (set_open)
      fail($sformatf("%s: a set of job type %0d is open at index %0d", what, set_job, next_index));
  endtask

  // watchdog
  real watchdog_us = 500.0;

  initial begin : watchdog
    #1;
    #(watchdog_us * 1000.0 * period_ns / 0.909);
    fail($sformatf("watchdog after %0.0f us: %0d sets, %0d errors, requests %0d/%0d, answered %0d/%0d, pending %0d/%0d",
                   watchdog_us, set_number, errors_done, requests_seen[DPD], requests_seen[PIM],
                   requests_answered[DPD], requests_answered[PIM], pending(DPD), pending(PIM)));
    $display("BENCH FAIL");
    $error("watchdog expired in test %s", test_name);
    $finish;
  end

  // workload: alternating jobs, throughput and the setup copy
  task automatic test_workload();
    logic [31:0] status;
    longint interval;
    longint longest;
    power_on();
    check_capability();
    $display("FIGURE lanes %0d", lanes);
    ready_percent = 85;
    check_alternation = 1'b1;
    auto_setup[DPD] = 1'b0;
    plan_job(DPD, DPD_RANDOM_0, ANSWER_NORMAL, 0, 1'b0);
    plan_job(DPD, DPD_RANDOM_0_ALT, ANSWER_NORMAL, 0, 1'b0);
    plan_job(PIM, PIM_RANDOM_0, ANSWER_NORMAL, 0, 1'b0);
    plan_job(PIM, PIM_RANDOM_1, ANSWER_NORMAL, 0, 1'b0);
    program_setup(DPD, DPD_RANDOM_0);
    program_setup(PIM, PIM_RANDOM_0);
    set_control(2'b11);

    // R7: new DPD setup while the first DPD job solves
    wait (requests_answered[DPD] >= 1 && requests_answered[PIM] >= 1);
    wait_status(SOLVING, 1'b1, 40, "first DPD solve");
    program_setup(DPD, DPD_RANDOM_0_ALT);
    reg_read(STATUS, status);
    if (status[SOLVING] !== 1'b1 || sets_of_type[DPD] != 0)
      fail("R7: the setup write did not land inside the first DPD solve");

    wait_jobs(4);
    set_control(2'b00);
    wait_cap_req_low(64, "disable after the workload");

    longest = 0;
    for (int n = 2; n <= sets_total && n < 64; n++) begin
      interval = set_done_cycle[n] - set_done_cycle[n - 1];
      if (interval > longest)
        longest = interval;
    end
    $display("FIGURE set_cycles %0d", longest);

    settle();
    check_store(DPD, "workload end");
    check_store(PIM, "workload end");
    check_counters("workload end");
    check_quiet("workload end");
  endtask

  // one job and nothing after it, stall status and the register map
  task automatic test_single();
    logic [31:0] value;
    power_on();
    check_reset_values("after power-on");

    // addresses and access rights
    reg_expect_error(1'b0, 10'h00E, 32'd0);
    reg_expect_error(1'b0, 10'h100, 32'd0);
    reg_expect_error(1'b0, 10'h22A, 32'd0);
    reg_expect_error(1'b0, 10'h26A, 32'd0);
    reg_expect_error(1'b0, 10'h3FF, 32'd0);
    reg_expect_error(1'b1, 10'h00E, 32'hFFFF_FFFF);
    reg_expect_error(1'b1, CAPABILITY, 32'h1234_5678);
    reg_expect_error(1'b1, STATUS, 32'hFFFF_FFFF);
    reg_expect_error(1'b1, SEQUENCE, 32'h0000_0005);
    reg_expect_error(1'b1, coefficient_address(DPD, 3, 1), 32'h0000_0001);
    reg_expect_error(1'b1, set_seq_address(PIM), 32'h0000_0001);
    check_capability();
    reg_expect(STATUS, 32'hFFFF_FFFF, 32'd0, "STATUS after a refused write");
    reg_expect(SEQUENCE, 32'hFFFF_FFFF, 32'd0, "SEQUENCE after a refused write");
    reg_expect(set_seq_address(DPD) + 10'd1, 32'hFFFF_FFFF, 32'd0, "reserved word");
    reg_write_word(STALL_LIMIT, 32'h1234_5678);
    reg_expect(STALL_LIMIT, 32'hFFFF_FFFF, 32'h1234_5678, "STALL_LIMIT readback");
    reg_write_word(PIM_LOAD, 32'hC0FF_EE01);
    reg_expect(PIM_LOAD, 32'hFFFF_FFFF, 32'hC0FF_EE01, "PIM_LOAD readback");
    reg_write_word(PIM_SCALE, 32'h0000_0021);
    reg_expect(PIM_SCALE, 32'h0000_003F, 32'h0000_0021, "PIM_SCALE readback");
    reg_write_word(ERROR, 32'd1);
    reg_write_word(SATURATION, 32'd3);
    reg_write_word(RESTARTS, 32'd0);
    reg_write_word(DROPPED, 32'd0);
    reg_write_word(ABANDONED, 32'hFFFF_FFFF);
    reg_expect(ABANDONED, 32'hFFFF_FFFF, 32'd0, "ABANDONED after a write of ones");
    reg_expect(CONTROL, 32'hFFFF_FFFF, 32'd0, "CONTROL before the job");

    // R2: the second DPD request stays unanswered, so the first job solves with no sweep
    latency_check = 1'b1;
    reg_write_word(STALL_LIMIT, 32'd200);
    plan_job(DPD, DPD_RANDOM_1, ANSWER_NORMAL, 0, 1'b0);
    program_setup(DPD, DPD_RANDOM_1);
    set_control(2'b01);
    wait (requests_answered[DPD] >= 1);
    reg_expect(STATUS, 32'h0000_0303, 32'h0000_0001 << CAPTURE_ACTIVE, "STATUS during the capture");
    wait (captures_done[DPD] >= 1);
    wait_core_cycles(200);
    reg_expect(STATUS, 32'h0000_0307, 32'h0000_0001 << ACCUMULATING, "STATUS during the accumulation");
    wait (requests_seen[DPD] >= 2);
    ready_hold = 1'b1;
    reg_expect(STATUS, 32'h0000_0307, (32'h0000_0001 << SOLVING) | (32'h0000_0001 << CAPTURE_ACTIVE), "STATUS during the solve");
    wait_core_cycles(300);
    reg_read(STATUS, value);
    if (value[CAPTURE_ACTIVE] !== 1'b1 || value[CAPTURE_STALLED] !== 1'b1)
      fail($sformatf("R6: STATUS %h while a request waits 300 cycles, expected capture active and stalled", value));

    // R6: output held past the stall limit
    wait (coef_valid === 1'b1);
    wait_core_cycles(300);
    reg_read(STATUS, value);
    if (value[OUTPUT_ACTIVE] !== 1'b1 || value[OUTPUT_STALLED] !== 1'b1)
      fail($sformatf("R6: STATUS %h while coef_ready is held low for 300 cycles, expected output active and stalled", value));
    ready_hold = 1'b0;
    wait_jobs(1);
    wait_status(OUTPUT_STALLED, 1'b0, 2, "output stall after the set");
    check_store(DPD, "R2: DPD set with its capture pending");
    check_store(PIM, "R2: PIM window with no set");

    set_control(2'b00);
    wait_cap_req_low(64, "R6: disable with an unanswered request");
    settle();
    reg_read(STATUS, value);
    if (value[5:0] !== 6'd0)
      fail($sformatf("STATUS %h after disable, expected idle", value));
    check_store(DPD, "R2: readback with both types disabled");
    check_store(PIM, "R2: PIM window with both types disabled");
    check_counters("single end");
    check_quiet("single end");
  endtask

  // pivot errors and saturation
  task automatic test_pivot();
    power_on();
    check_alternation = 1'b1;
    plan_job(DPD, DPD_RANDOM_1, ANSWER_NORMAL, 0, 1'b0);
    plan_job(DPD, DPD_FULLSCALE, ANSWER_NORMAL, 0, 1'b0);
    plan_job(DPD, DPD_PIVOT_SMALL, ANSWER_NORMAL, 0, 1'b0);
    plan_job(PIM, PIM_PIVOT, ANSWER_NORMAL, 0, 1'b0);
    plan_job(PIM, PIM_RANDOM_2, ANSWER_NORMAL, 0, 1'b0);
    program_setup(DPD, DPD_RANDOM_1);
    program_setup(PIM, PIM_PIVOT);
    set_control(2'b11);

    wait_jobs(2);
    check_store(DPD, "R3: DPD set before the errors");
    check_store(PIM, "R3: PIM store after a pivot error with no earlier set");
    wait_jobs(3);
    check_store(DPD, "R3: previous DPD set kept after the full-scale job");
    wait_jobs(5);
    set_control(2'b00);
    wait_cap_req_low(64, "disable after the pivot test");
    settle();
    check_store(DPD, "pivot end");
    check_store(PIM, "R3: PIM set after the errors");
    check_counters("pivot end");

    // sticky flags clear one bit at a time
    if (expected_saturation[DPD]) begin
      reg_write_word(SATURATION, 32'd1);
      expected_saturation[DPD] = 1'b0;
      check_saturation("after clearing the DPD flag");
    end
    check_quiet("pivot end");
  endtask

  // solver rounding cases that the random vectors never meet
  task automatic test_numeric();
    power_on();
    check_capability();
    latency_check = 1'b1;
    plan_job(DPD, DPD_STICKY_TIE, ANSWER_NORMAL, 0, 1'b0);
    program_setup(DPD, DPD_STICKY_TIE);
    set_control(2'b01);
    wait_jobs(1);
    set_control(2'b00);
    wait_cap_req_low(64, "disable after the numeric jobs");
    settle();
    check_store(DPD, "numeric end");

    // clipped imaginary entries, with a load that keeps every pivot
    plan_job(DPD, DPD_QUADRATURE, ANSWER_NORMAL, 0, 1'b0);
    program_setup(DPD, DPD_QUADRATURE);
    set_control(2'b01);
    wait_jobs(2);
    set_control(2'b00);
    wait_cap_req_low(64, "disable after the quadrature job");
    settle();
    check_store(DPD, "quadrature end");
    check_saturation("after the quadrature job");
    check_counters("numeric end");
    check_quiet("numeric end");
  endtask

  // first offer of a PIM coefficient after a given time
  realtime offer_watch_from = 0.0;
  realtime pim_first_offer = 0.0;
  realtime disable_ack_time = 0.0;

  always @(posedge core_clk) begin
    if (offer_watch_from > 0.0 && pim_first_offer == 0.0 && coef_valid === 1'b1 && coef_job === 1'b1)
      pim_first_offer = $realtime;
  end

  // aborts, restarts, late bursts and stalls
  task automatic test_abort();
    logic [31:0] value;
    power_on();
    reg_write_word(STALL_LIMIT, 32'd200);

    // short capture then disable
    plan_job(DPD, DPD_RANDOM_1, ANSWER_SHORT, 300, 1'b0);
    set_control(2'b01);
    wait (short_bursts >= 1);
    wait_core_cycles(300);
    reg_read(STATUS, value);
    if (value[CAPTURE_ACTIVE] !== 1'b1 || value[CAPTURE_STALLED] !== 1'b1)
      fail($sformatf("R6: STATUS %h after a short capture, expected capture active and stalled", value));
    set_control(2'b00);
    wait_cap_req_low(64, "R6: disable of a short capture");
    settle();
    reg_read(STATUS, value);
    if (value[5:0] !== 6'd0)
      fail($sformatf("R6: STATUS %h after the short capture was dropped", value));
    check_counters("after the short capture");

    // late burst of the dropped request, stray pairs and two restarts
    plan_job(DPD, DPD_RANDOM_0, ANSWER_LATE, 200, 1'b0);
    program_setup(DPD, DPD_RANDOM_0);
    ready_hold = 1'b1;
    set_control(2'b01);
    wait (captures_done[DPD] >= 1);
    check_counters("after the late burst and the restart");
    reg_write_word(STALL_LIMIT, 32'd200);
    check_counters("after a write to STALL_LIMIT with restarts counted");
    reg_write_word(DROPPED, 32'd0);
    reg_write_word(RESTARTS, 32'd0);
    expected_dropped = 0;
    expected_restarts = 0;
    reg_expect(DROPPED, 32'hFFFF_FFFF, 32'd0, "DROPPED after its clear");
    reg_expect(RESTARTS, 32'hFFFF_FFFF, 32'd0, "RESTARTS after its clear");

    // The set still completes after a disable during its output. Each coefficient now waits
    // 100 cycles, under the stall limit, because a longer wait after the disable abandons the set.
    // The last one waits STALL_LIMIT + 2 cycles, so it is taken in the cycle of its abandon and
    // completes the set instead.
    wait (coef_valid === 1'b1);
    wait_core_cycles(300);
    reg_read(STATUS, value);
    if (value[OUTPUT_STALLED] !== 1'b1)
      fail($sformatf("R6: STATUS %h with the first coefficient held 300 cycles", value));
    ready_script(100);
    ready_waits[19] = 202;
    set_control(2'b00);
    wait_cap_req_low(64, "R6: disable during the output");
    wait_core_cycles(200);
    if (coef_valid !== 1'b1)
      fail("R6: coef_valid gone after disable although the output had started");
    wait_jobs(1);
    ready_mode = READY_RANDOM;
    ready_hold = 1'b0;
    if (abandons != 0)
      fail("R6: the set was abandoned although no coefficient waited past the stall limit");
    if (set_end_cycle != set_end_start + 202)
      fail($sformatf("R6: last coefficient offered from cycle %0d and taken in cycle %0d, expected %0d", set_end_start, set_end_cycle,
                     set_end_start + 202));
    settle();
    check_store(DPD, "R6: set completed after disable");
    reg_read(STATUS, value);
    if (value[5:0] !== 6'd0)
      fail($sformatf("R6: STATUS %h after the completed set", value));

    // disable during a PIM solve: that set is dropped and its half freed
    plan_job(PIM, PIM_RANDOM_0, ANSWER_NORMAL, 0, 1'b1);
    plan_job(DPD, DPD_RANDOM_1 + CASES * TARGET_NEGATED, ANSWER_NORMAL, 0, 1'b0);
    program_setup(PIM, PIM_RANDOM_0);
    program_setup(DPD, DPD_RANDOM_1 + CASES * TARGET_NEGATED);
    set_control(2'b10);
    wait (captures_done[PIM] >= 1);
    set_control(2'b11);
    wait (requests_answered[DPD] >= 3);
    offer_watch_from = $realtime;
    pim_first_offer = 0.0;
    wait_status(SOLVING, 1'b1, 40, "R6: PIM solve");
    set_control(2'b01);
    disable_ack_time = last_ack_time;
    wait (sets_of_type[DPD] >= 2);
    if (sets_of_type[PIM] != 0 && (pim_first_offer == 0.0 || pim_first_offer > disable_ack_time))
      fail($sformatf("R6: PIM set completed although its first coefficient came at %0.3f ns, after reg_ack of the disable at %0.3f ns",
                     pim_first_offer, disable_ack_time));
    if (sets_of_type[PIM] == 0) begin
      if (pending(PIM) == 1 && pending_optional[PIM][pending_head[PIM] % 16])
        pending_head[PIM] = pending_head[PIM] + 1;
      check_store(PIM, "R6: PIM set dropped by disable during its solve");
    end else
      note("the PIM output had started before the disable, so the set was completed");
    check_store(DPD, "R6: DPD set after the PIM abort");
    wait (requests_seen[DPD] >= 5);
    set_control(2'b00);
    wait_cap_req_low(64, "final disable");
    settle();
    check_counters("abort end");
    check_quiet("abort end");
  endtask

  // range limits, diagonal load limits and readbacks racing the store
  task automatic test_race();
    power_on();
    check_alternation = 1'b1;
    ready_percent = 60;
    plan_job(DPD, DPD_LOAD_SMALL, ANSWER_NORMAL, 0, 1'b0);
    plan_job(DPD, DPD_LOAD_LARGE, ANSWER_NORMAL, 0, 1'b0);
    plan_job(PIM, PIM_EDGE, ANSWER_NORMAL, 0, 1'b0);
    program_setup(DPD, DPD_LOAD_SMALL);
    program_setup(PIM, PIM_EDGE);
    set_control(2'b11);
    fork
      readback_race(DPD);
    join_none
    wait_jobs(3);
    race_stop[DPD] = 1'b1;
    wait (!race_running[DPD]);
    set_control(2'b00);
    wait_cap_req_low(64, "disable after the race");
    settle();
    check_race(DPD);
    check_store(DPD, "race end");
    check_store(PIM, "race end");
    check_counters("race end");
    check_quiet("race end");
  endtask

  // core reset alone in mid-capture and mid-output
  task automatic test_reset_core();
    logic [31:0] rdata;
    logic [31:0] value;
    bit error;
    bit ended;
    int target;
    power_on();
    plan_job(DPD, DPD_RANDOM_0, ANSWER_NORMAL, 0, 1'b0);
    plan_job(PIM, PIM_RANDOM_1, ANSWER_NORMAL, 0, 1'b0);
    program_setup(DPD, DPD_RANDOM_0);
    program_setup(PIM, PIM_RANDOM_1);
    set_control(2'b11);

    // in mid-capture, with an access during the reset and both ports used in the first cycle after it
    target = pairs_sent + random_range(50, 1000);
    wait (pairs_sent >= target);
    core_reset_assert();
    fork
      #(reset_min_ns);
      begin
        #(reset_min_ns / 2.0);
        reg_access(1'b0, CONTROL, 32'd0, rdata, error, ended);
        if (!ended || error !== 1'b1 || rdata !== 32'd0)
          fail($sformatf("read during core reset: ended %b error %b rdata %h", ended, error, rdata));
      end
    join
    wait (port_turn == port_ticket);
    loose_after_reset = 8;
    core_reset_release();
    @(posedge reg_clk);
    reg_access(1'b1, STALL_LIMIT, 32'h0000_1234, rdata, error, ended);
    if (!ended)
      fail("write in the first cycle after core reset got no reg_ack");
    settle();
    reg_expect(STALL_LIMIT, 32'hFFFF_FFFF, error ? STALL_LIMIT_RESET : 32'h0000_1234, "write in the first cycle after core reset");
    reg_read(DROPPED, value);
    note($sformatf("%0d of 8 pairs sent from the first cycle after core reset were counted as dropped", value));
    if (value > 8 || value < 4)
      fail($sformatf("DROPPED %0d after 8 pairs sent from the first cycle after core reset, expected 4 to 8", value));
    reg_write_word(DROPPED, 32'd0);
    reg_write_word(STALL_LIMIT, STALL_LIMIT_RESET);
    check_reset_values("after core reset in mid-capture");
    check_store(DPD, "after core reset in mid-capture");

    // in mid-output, with a PIM job accumulating
    plan_head[DPD] = plan_tail[DPD];
    plan_head[PIM] = plan_tail[PIM];
    plan_job(DPD, DPD_RANDOM_0, ANSWER_NORMAL, 0, 1'b0);
    plan_job(PIM, PIM_RANDOM_1, ANSWER_NORMAL, 0, 1'b0);
    program_setup(DPD, DPD_RANDOM_0);
    program_setup(PIM, PIM_RANDOM_1);
    set_control(2'b11);
    target = random_range(1, 18);
    wait (set_open && next_index >= target);
    core_reset_assert();
    #(reset_min_ns);
    core_reset_release();
    @(posedge reg_clk);
    reg_access(1'b0, SEQUENCE, 32'd0, rdata, error, ended);
    if (!ended || rdata !== 32'd0)
      fail($sformatf("read in the first cycle after core reset: ended %b error %b rdata %h", ended, error, rdata));
    settle();
    check_reset_values("after core reset in mid-output");
    check_store(DPD, "after core reset in mid-output");

    // a job from the cleared state
    plan_head[DPD] = plan_tail[DPD];
    plan_head[PIM] = plan_tail[PIM];
    plan_job(DPD, DPD_RANDOM_0 + CASES * CONJUGATED, ANSWER_NORMAL, 0, 1'b0);
    program_setup(DPD, DPD_RANDOM_0 + CASES * CONJUGATED);
    set_control(2'b01);
    wait_jobs(1);
    set_control(2'b00);
    wait_cap_req_low(64, "disable after the reset test");
    settle();
    check_store(DPD, "after the job that followed the resets");
    check_counters("reset_core end");
    check_quiet("reset_core end");
  endtask

  // The master holds reg_req through a register reset, once while the access is pending and
  // once while it is acknowledged, to show that the port itself returns to idle.
  task automatic held_request_reset(input bit acknowledged, input logic [31:0] expected);
    int ticket;
    int edges;
    realtime start;

    ticket = port_ticket;
    port_ticket = port_ticket + 1;
    while (port_turn != ticket)
      @(port_turn);
    @(posedge reg_clk);
    #0.1;
    drive_reg_addr = STALL_LIMIT;
    drive_reg_write = 1'b0;
    drive_reg_wdata = 32'd0;
    drive_reg_req = 1'b1;

    // acknowledge held while reg_req is held
    if (acknowledged) begin
      edges = 0;
      while (reg_ack !== 1'b1 && edges <= 13) begin
        @(posedge reg_clk);
        #0.1;
        edges = edges + 1;
      end
      if (reg_ack !== 1'b1)
        fail("no reg_ack for the held read of STALL_LIMIT");
      repeat (3) begin
        @(posedge reg_clk);
        #0.1;
        if (reg_ack !== 1'b1)
          fail("reg_ack fell while reg_req was held");
      end
    end else begin
      @(posedge reg_clk);
      #0.1;
    end

    // reset with the request held
    reg_rst_n = 1'b0;
    start = $realtime;
    edges = 0;
    while ($realtime - start < reset_min_ns) begin
      @(posedge reg_clk);
      #0.1;
      edges = edges + 1;
      if (edges >= 4 && (reg_ack !== 1'b0 || reg_error !== 1'b0 || reg_rdata !== 32'd0))
        fail($sformatf("reg reset with reg_req held (%s): ack %b error %b rdata %h at edge %0d of the reset",
                       acknowledged ? "acknowledged" : "pending", reg_ack, reg_error, reg_rdata, edges));
    end
    reg_rst_n = 1'b1;

    // served again as a new request
    edges = 0;
    while (reg_ack !== 1'b1 && edges <= 8) begin
      @(posedge reg_clk);
      #0.1;
      edges = edges + 1;
    end
    if (reg_ack !== 1'b1 || reg_error !== 1'b0 || reg_rdata !== expected)
      fail($sformatf("reg_req held through a reg reset: ack %b error %b rdata %h after %0d edges, expected %h",
                     reg_ack, reg_error, reg_rdata, edges, expected));

    // ack falls one edge after the edge that first samples the request low
    drive_reg_req = 1'b0;
    @(posedge reg_clk);
    #0.1;
    if (reg_ack !== 1'b1)
      fail("reg_ack fell at the edge that first sampled reg_req low");
    @(posedge reg_clk);
    #0.1;
    if (reg_ack !== 1'b0 || reg_error !== 1'b0 || reg_rdata !== 32'd0)
      fail($sformatf("reg_ack %b error %b rdata %h one edge after reg_req was sampled low", reg_ack, reg_error, reg_rdata));
    port_turn = port_turn + 1;
  endtask

  // register reset alone while a job runs
  task automatic test_reset_reg();
    logic [31:0] rdata;
    logic [31:0] value;
    bit error;
    bit ended;
    power_on();
    plan_job(DPD, DPD_RANDOM_1, ANSWER_NORMAL, 0, 1'b0);
    plan_job(DPD, DPD_RANDOM_1 + CASES * SCALE_TOP, ANSWER_NORMAL, 0, 1'b0);
    program_setup(DPD, DPD_RANDOM_1);
    set_control(2'b01);
    wait (captures_done[DPD] >= 1);

    // in mid-access
    fork
      reg_access(1'b1, STALL_LIMIT, 32'h0000_0777, rdata, error, ended);
      begin
        #(random_range(0, 12) * 3.1);
        pulse_reg_reset(reset_min_ns + random_range(0, 4) * 2.3);
      end
    join
    @(posedge reg_clk);
    reg_access(1'b0, CONTROL, 32'd0, rdata, error, ended);
    if (!ended || error !== 1'b0 || rdata !== 32'd1)
      fail($sformatf("read of CONTROL in the first cycle after reg reset: ended %b error %b rdata %h, expected 1", ended, error, rdata));
    reg_write_word(STALL_LIMIT, 32'h0000_0555);
    reg_expect(STALL_LIMIT, 32'hFFFF_FFFF, 32'h0000_0555, "STALL_LIMIT after reg reset");
    held_request_reset(1'b0, 32'h0000_0555);
    held_request_reset(1'b1, 32'h0000_0555);

    // during the coefficient output
    wait (coef_valid === 1'b1);
    pulse_reg_reset(reset_min_ns);
    @(posedge reg_clk);
    reg_access(1'b0, DPD_LOAD, 32'd0, rdata, error, ended);
    if (!ended || error !== 1'b0 || rdata !== case_load(DPD_RANDOM_1))
      fail($sformatf("read of DPD_LOAD in the first cycle after reg reset: ended %b error %b rdata %h", ended, error, rdata));
    wait_jobs(2);
    set_control(2'b00);
    wait_cap_req_low(64, "disable after the reg reset test");
    settle();
    reg_read(STATUS, value);
    if (value[5:0] !== 6'd0)
      fail($sformatf("STATUS %h at the end", value));
    check_store(DPD, "after reg resets");
    check_counters("reset_reg end");
    check_quiet("reset_reg end");
  endtask

  // resets at their minimum length in each cycle of a register transfer
  int transfer_cycles = 0;
  int cross_errors [3] = '{0, 0, 0};
  int cross_served [3] = '{0, 0, 0};
  int cross_dropped [3] = '{0, 0, 0};

  task automatic cross_trial(input int kind, input int offset, input bit write, input logic [31:0] data);
    logic [31:0] rdata;
    bit error;
    bit ended;
    realtime reset_time;
    reset_time = 0.0;
    @(posedge reg_clk);
    fork
      reg_access(write, STALL_LIMIT, data, rdata, error, ended);
      begin
        repeat (offset) @(posedge core_clk);
        #0.2;
        reset_time = $realtime;
        if (kind != 1)
          core_reset_assert();
        if (kind != 0)
          reg_rst_n = 1'b0;
        #(reset_min_ns);
        if (kind != 0)
          reg_rst_n = 1'b1;
        if (kind != 1)
          core_reset_release();
      end
    join

    // an acknowledge that follows a core reset by the reset length must carry the error
    if (kind == 0 && ended && last_ack_time - reset_time >= 6.0 * REG_PERIOD_NS && (error !== 1'b1 || rdata !== 32'd0))
      fail($sformatf("access hit by core reset at offset %0d ended without error (error %b rdata %h)", offset, error, rdata));
    if (kind == 0 && !ended)
      fail($sformatf("access hit by core reset at offset %0d got no reg_ack", offset));
    if (ended && error)
      cross_errors[kind] = cross_errors[kind] + 1;
    else if (ended)
      cross_served[kind] = cross_served[kind] + 1;
    else
      cross_dropped[kind] = cross_dropped[kind] + 1;
    settle();
    if (kind != 1)
      reg_expect(STALL_LIMIT, 32'hFFFF_FFFF, STALL_LIMIT_RESET, $sformatf("STALL_LIMIT after core reset at offset %0d", offset));
    reg_write_word(STALL_LIMIT, 32'h0000_0100 + offset);
    reg_expect(STALL_LIMIT, 32'hFFFF_FFFF, 32'h0000_0100 + offset, $sformatf("STALL_LIMIT after reset kind %0d at offset %0d", kind, offset));
    if (kind != 1)
      reg_expect(CONTROL, 32'hFFFF_FFFF, 32'd0, "CONTROL after core reset");
  endtask

  task automatic test_reset_cross();
    logic [31:0] rdata;
    bit error;
    bit ended;
    realtime start;

    // both resets together at their minimum length from the start state
    core_in_reset = 1'b1;
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    #(reset_min_ns);
    reg_rst_n = 1'b1;
    core_rst_n = 1'b1;
    core_in_reset = 1'b0;
    settle();
    check_reset_values("after the minimum reset from the start state");

    // length of one transfer in core cycles
    @(posedge reg_clk);
    start = $realtime;
    reg_access(1'b1, STALL_LIMIT, 32'h0000_00AA, rdata, error, ended);
    transfer_cycles = int'(($realtime - start) / period_ns) + 4;
    note($sformatf("a register write takes %0d core cycles with the handshake", transfer_cycles));

    for (int kind = 0; kind < 3; kind++)
      for (int offset = 0; offset <= transfer_cycles; offset++)
        cross_trial(kind, offset, offset % 2 == 0, 32'h0000_0A00 + offset);

    for (int kind = 0; kind < 3; kind++)
      note($sformatf("%s reset: %0d accesses served, %0d ended with reg_error, %0d cut off",
                     kind == 0 ? "core" : kind == 1 ? "register" : "both", cross_served[kind], cross_errors[kind],
                     cross_dropped[kind]));

    // jobs after all of them
    reg_write_word(STALL_LIMIT, STALL_LIMIT_RESET);
    check_reset_values("after the reset sweep");
    plan_job(PIM, PIM_RANDOM_1, ANSWER_NORMAL, 0, 1'b0);
    plan_job(PIM, PIM_RANDOM_1 + CASES * SCALE_BOTTOM, ANSWER_NORMAL, 0, 1'b0);
    plan_job(PIM, PIM_RANDOM_1 + CASES * LOAD_NAN, ANSWER_NORMAL, 0, 1'b0);
    program_setup(PIM, PIM_RANDOM_1);
    set_control(2'b10);
    wait_jobs(3);
    set_control(2'b00);
    wait_cap_req_low(64, "disable after the sweep");
    settle();
    check_store(PIM, "after the reset sweep");
    check_counters("reset_cross end");
    check_quiet("reset_cross end");
  endtask

  // timed register writes
  realtime core_edge_time = 0.0;
  realtime core_period_seen = 0.909;
  longint write_latency = -1;
  longint write_latency_late = -1;

  always @(posedge core_clk) begin
    if (core_edge_time > 0.0)
      core_period_seen = $realtime - core_edge_time;
    core_edge_time = $realtime;
  end

  // The core takes reg_req through a synchronizer at a core edge that follows a register edge,
  // so the cycle in which a write acts is fixed by the phase of the register edge that raises
  // reg_req against core_clk. Timed writes start 0.1 to 0.9 core periods after a core edge, away
  // from the phase at which that cycle steps. The latency is measured at both ends of that range,
  // and the middle is used only when both agree.
  localparam real EARLY_LOW = 0.1;
  localparam real EARLY_HIGH = 0.4;
  localparam real LATE_LOW = 0.6;
  localparam real LATE_HIGH = 0.9;

  task automatic next_register_edge(output realtime launch);
    @(posedge reg_clk);
    #0.001;
    launch = $realtime - 0.001 + REG_PERIOD_NS;
  endtask

  function automatic real edge_phase(input realtime launch, output longint cycle);
    real offset;
    offset = (launch - core_edge_time) / core_period_seen;
    cycle = core_cycles + longint'($floor(offset));
    return offset - $floor(offset);
  endfunction

  task automatic next_timed_edge(input longint earliest, input real low, input real high, output realtime launch,
                                 output longint cycle);
    real phase;
    next_register_edge(launch);
    forever begin
      phase = edge_phase(launch, cycle);
      if (cycle >= earliest && phase >= low && phase <= high)
        break;
      launch = launch + REG_PERIOD_NS;
    end
  endtask

  task automatic timed_write(input logic [9:0] address, input logic [31:0] data, input realtime launch, input longint cycle);
    logic [31:0] rdata;
    bit error;
    bit ended;
    reg_command(1'b1, address, data, CHECK_OK, 32'd0, 32'd0, "", rdata, error, ended, launch);
    if (timed_issue_time < launch - 0.01 || timed_issue_time > launch + 0.01 || timed_issue_cycle != cycle)
      fail($sformatf("bench timing: write of %h issued at %0.3f ns in cycle %0d, planned for %0.3f ns in cycle %0d", address,
                     timed_issue_time, timed_issue_cycle, launch, cycle));
  endtask

  task automatic timed_control(input logic [1:0] enable, input realtime launch, input longint cycle);
    control_enable = control_enable | enable;
    timed_write(CONTROL, {30'd0, enable}, launch, cycle);
    control_enable = enable;
  endtask

  // first cycle that holds a disable, from the fall of the request of the disabled type
  function automatic longint disable_landing(input int job);
    if (cap_fall_cycle < 0 || cap_fall_cycle > last_ack_cycle || cap_fall_job != job) begin
      fail($sformatf("cap_req of job type %0d fell in cycle %0d, not before reg_ack of the disable in cycle %0d", cap_fall_job,
                     cap_fall_cycle, last_ack_cycle));
      return -1;
    end
    return cap_fall_cycle - 2;
  endfunction

  task automatic reveal_disable(input logic [1:0] enable, input int job, input longint earliest, input real low, input real high,
                                output longint landed, output longint cycle);
    realtime launch;
    next_timed_edge(earliest, low, high, launch, cycle);
    cap_fall_cycle = -1;
    timed_control(enable, launch, cycle);
    landed = disable_landing(job);
  endtask

  // latency of a timed write, from the disable of an unanswered request
  task automatic calibrate_latency(input real low, input real high, output longint latency);
    longint landed;
    longint cycle;
    set_control(2'b01);
    wait (cap_req === 1'b1);
    reveal_disable(2'b00, DPD, 0, low, high, landed, cycle);
    latency = landed - cycle;
    note($sformatf("CONTROL holds a write from %0d core cycles after its register edge at phase %0.1f to %0.1f", latency, low, high));
    if (latency < 3 || latency > 40)
      fail($sformatf("a disable held from %0d core cycles after its register edge", latency));
    wait_cap_req_low(64, "disable of an unanswered request");
  endtask

  task automatic core_step();
    @(posedge core_clk);
    #0.3;
  endtask

  task automatic until_cycle(input longint cycle);
    while (core_cycles < cycle)
      @(core_cycles);
    #0.3;
  endtask

  // returns in the second cycle of the offer, once the monitor has its first cycle
  task automatic wait_offer(input int job, input int index);
    while (!(coef_valid === 1'b1 && coef_job === job[0] && coef_index === index[4:0]))
      @(coef_valid or coef_job or coef_index);
    core_step();
  endtask

  task automatic expect_abandon(input int earlier, input int job, input longint cycle, input int index, input bit taken,
                                input string what);
    if (abandons != earlier + 1)
      fail($sformatf("%s: %0d abandons, expected one", what, abandons - earlier));
    else if (abandon_job != job || abandon_cycle != cycle || (index >= 0 && abandon_index != index) || abandon_taken != taken)
      fail($sformatf("%s: job type %0d abandoned in cycle %0d at index %0d, taken %b; expected job type %0d, cycle %0d, index %0d, taken %b",
                     what, abandon_job, abandon_cycle, abandon_index, abandon_taken, job, cycle, index, taken));
  endtask

  // jobs that wait in both halves are solved half 0 first, whichever was captured first
  function automatic void swap_pending(input int job);
    int first;
    int second;
    int c;
    bit optional;
    first = pending_head[job] % 16;
    second = (pending_head[job] + 1) % 16;
    c = pending_case[job][first];
    optional = pending_optional[job][first];
    pending_case[job][first] = pending_case[job][second];
    pending_optional[job][first] = pending_optional[job][second];
    pending_case[job][second] = c;
    pending_optional[job][second] = optional;
  endfunction

  // A DPD set that waits while PIM jobs fill both halves behind it, the enable and STALL_LIMIT
  // written close to its stalls, and a PIM and a DPD set abandoned at their exact cycles
  task automatic test_abandon();
    realtime launch;
    longint cycle;
    longint target;
    longint start;
    longint offers;
    int index;
    int earlier;
    int stretch;
    int limit;
    int seen;

    power_on();
    check_capability();
    calibrate_latency(EARLY_LOW, EARLY_HIGH, write_latency);
    reg_write_word(STALL_LIMIT, 32'd100);
    plan_job(DPD, DPD_RANDOM_0, ANSWER_NORMAL, 0, 1'b0);
    plan_job(PIM, PIM_RANDOM_0, ANSWER_NORMAL, 0, 1'b0);
    plan_job(PIM, PIM_RANDOM_1, ANSWER_NORMAL, 0, 1'b0);
    program_setup(DPD, DPD_RANDOM_0);
    program_setup(PIM, PIM_RANDOM_0);
    index = random_range(0, 15);
    ready_script(-1);
    for (int k = 0; k < index; k++)
      ready_waits[k] = random_range(0, 3);
    ready_waits[index + 1] = 60;
    set_control(2'b01);
    wait (requests_answered[DPD] >= 1);
    set_control(2'b11);

    // a disable that acts at the edge ending the cycle in which coef_ready takes the coefficient
    wait_offer(DPD, index);
    wait_core_cycles(110);
    earlier = abandons;
    next_timed_edge(core_cycles + 6, EARLY_LOW, EARLY_HIGH, launch, cycle);
    ready_take_at = cycle + write_latency - 1;
    timed_control(2'b10, launch, cycle);
    reg_write_word(STALL_LIMIT, 32'd100000);
    wait_offer(DPD, index + 2);
    if (abandons != earlier)
      fail("DPD set abandoned by a disable that holds from the cycle after its transfer");

    // half 0 is free once DPD is disabled, so a second PIM job fills it behind the set
    wait (requests_answered[PIM] >= 2);
    set_control(2'b11);
    wait (captures_done[PIM] >= 2);
    wait_core_cycles(100);
    wait_status(ACCUMULATING, 1'b0, 80, "second PIM accumulation behind the stalled DPD set");
    reg_expect(STATUS, 32'h0000_002F, 32'h0000_0008, "STATUS with the DPD set waiting and PIM jobs in both halves");
    swap_pending(PIM);

    // STALL_LIMIT lowered and raised while the coefficient waits with DPD enabled again
    reg_write_word(STALL_LIMIT, 32'd200);
    reg_expect(STATUS, 32'h0000_0020, 32'h0000_0020, "output stalled after STALL_LIMIT was lowered");
    reg_write_word(STALL_LIMIT, STALL_LIMIT_RESET);
    reg_expect(STATUS, 32'h0000_0028, 32'h0000_0028, "output stalled after STALL_LIMIT was raised");
    if (abandons != earlier || coef_valid !== 1'b1 || coef_index !== 5'(index + 2))
      fail("the DPD set is no longer waiting with its type enabled again");

    // a disable that holds in the cycle in which coef_ready takes the coefficient
    next_timed_edge(core_cycles + 6, EARLY_LOW, EARLY_HIGH, launch, cycle);
    target = cycle + write_latency;
    ready_take_at = target;
    timed_control(2'b10, launch, cycle);
    until_cycle(target + 4);
    expect_abandon(earlier, DPD, target, index + 2, 1'b1, "DPD disable that holds in the cycle of a transfer");
    if (abandon_cycle >= last_ack_cycle)
      fail("the DPD set was abandoned after reg_ack of the disable");
    reg_expect(ABANDONED, 32'hFFFF_FFFF, 32'h0000_0001, "ABANDONED after the DPD abandon");
    reg_expect(SEQUENCE, 32'hFFFF_FFFF, set_number, "SEQUENCE after the DPD abandon");
    wait_core_cycles(100);
    reg_expect(STATUS, 32'h0000_002C, 32'h0000_0004, "STATUS after the DPD abandon, with a PIM solve started");
    check_store(DPD, "abandoned DPD set");

    // clear of the DPD bit only
    reg_write_word(ABANDONED, 32'h0000_0002);
    reg_expect(ABANDONED, 32'hFFFF_FFFF, 32'h0000_0001, "ABANDONED after a write to the PIM bit");
    reg_write_word(ABANDONED, 32'h0000_0001);
    expected_abandoned[DPD] = 1'b0;
    reg_expect(ABANDONED, 32'hFFFF_FFFF, 32'd0, "ABANDONED after clearing the DPD bit");

    // enabling DPD again does not bring the set back and starts a new job once a half is free
    seen = requests_seen[DPD];
    set_control(2'b11);

    // the later PIM job comes first, and a DPD disable does not abandon it
    index = random_range(0, 18);
    ready_script(0);
    for (int k = 0; k < 20; k++)
      ready_waits[k] = random_range(0, 3);
    ready_waits[index] = -1;
    wait_offer(PIM, index);
    reg_write_word(STALL_LIMIT, 32'd100);
    wait_core_cycles(300);
    reg_expect(STATUS, 32'h0000_0028, 32'h0000_0028, "STATUS with the PIM set stalled");
    set_control(2'b10);
    wait_core_cycles(20);
    if (coef_valid !== 1'b1 || coef_job !== 1'b1 || coef_index !== index[4:0])
      fail("the stalled PIM set is no longer offered after a DPD disable");
    set_control(2'b11);
    ready_waits[index] = 0;
    wait (sets_of_type[PIM] >= 1);
    if (stored_case[PIM] != PIM_RANDOM_1)
      fail("the PIM job of half 0 was not solved first");
    wait (requests_seen[DPD] > seen);
    set_control(2'b10);

    // PIM set abandoned on its last coefficient at its exact cycle, with its ABANDONED bit cleared at
    // the edge that sets it
    limit = 400;
    reg_write_word(STALL_LIMIT, limit);
    ready_script(-1);
    wait_offer(PIM, 0);
    next_timed_edge(core_cycles + limit + 250, EARLY_LOW, EARLY_HIGH, launch, cycle);
    target = cycle + write_latency - 1;
    start = target - limit - 2;
    stretch = int'((start - core_cycles - 2) / 18) - 1;
    if (stretch > limit - 10)
      fail($sformatf("bench timing: no register edge of the timed phase before cycle %0d", cycle));
    for (int k = 1; k < 18; k++)
      ready_waits[k] = stretch;
    ready_waits[18] = -1;
    ready_take_at = start - 1;
    ready_hold_from = start;
    ready_waits[0] = 0;
    earlier = abandons;
    set_control(2'b00);
    if (last_ack_cycle >= start)
      fail("bench timing: the PIM disable was acknowledged after the held coefficient was offered");
    timed_write(ABANDONED, 32'h0000_0002, launch, cycle);
    until_cycle(target + 4);
    expect_abandon(earlier, PIM, target, 19, 1'b0, "PIM set held with its type disabled");
    if (abandon_start != start)
      fail($sformatf("the abandoned PIM coefficient was offered from cycle %0d, expected %0d", abandon_start, start));
    offers = offer_cycles;
    reg_expect(ABANDONED, 32'hFFFF_FFFF, 32'h0000_0002, "ABANDONED after a clear of the PIM bit at the edge that set it");
    reg_expect(STATUS, 32'h0000_003F, 32'd0, "STATUS after the PIM abandon with nothing waiting");
    reg_expect(SEQUENCE, 32'hFFFF_FFFF, set_number, "SEQUENCE after the PIM abandon");
    check_store(PIM, "abandoned PIM set");
    check_store(DPD, "abandoned DPD set after the PIM abandon");

    // clear actions
    reg_write_word(ABANDONED, 32'd0);
    reg_expect(ABANDONED, 32'hFFFF_FFFF, 32'h0000_0002, "ABANDONED after a write of 0");
    reg_write_word(ABANDONED, 32'hFFFF_FFFC);
    reg_expect(ABANDONED, 32'hFFFF_FFFF, 32'h0000_0002, "ABANDONED after a write to its unused bits");
    reg_write_word(ABANDONED, 32'd1);
    reg_expect(ABANDONED, 32'hFFFF_FFFF, 32'h0000_0002, "ABANDONED after a write to the DPD bit");
    reg_write_word(ABANDONED, 32'd2);
    expected_abandoned[PIM] = 1'b0;
    reg_expect(ABANDONED, 32'hFFFF_FFFF, 32'd0, "ABANDONED after clearing the PIM bit");
    if (offer_cycles != offers)
      fail("coefficients offered after the PIM abandon with both types disabled");

    // DPD set abandoned on a coefficient that is not taken, with its ABANDONED bit cleared at the
    // edge after the one that sets it. The type stays disabled in the cycle after the abandon, in
    // which conditions 2 and 3 of the abandon rule still hold.
    plan_job(DPD, DPD_RANDOM_1, ANSWER_NORMAL, 0, 1'b0);
    program_setup(DPD, DPD_RANDOM_1);
    index = random_range(8, 18);
    ready_script(-1);
    set_control(2'b01);
    wait_offer(DPD, 0);
    next_timed_edge(core_cycles + limit + 250, EARLY_LOW, EARLY_HIGH, launch, cycle);
    target = cycle + write_latency - 2;
    start = target - limit - 2;
    stretch = int'((start - core_cycles - 2) / (index - 1)) - 1;
    if (stretch > limit - 10)
      fail($sformatf("bench timing: no register edge of the timed phase before cycle %0d", cycle));
    for (int k = 1; k < index - 1; k++)
      ready_waits[k] = stretch;
    ready_waits[index - 1] = -1;
    ready_take_at = start - 1;
    ready_hold_from = start;
    ready_waits[0] = 0;
    earlier = abandons;
    set_control(2'b00);
    if (last_ack_cycle >= start)
      fail("bench timing: the DPD disable was acknowledged after the held coefficient was offered");
    timed_write(ABANDONED, 32'h0000_0001, launch, cycle);
    until_cycle(target + 4);
    expect_abandon(earlier, DPD, target, index, 1'b0, "DPD set held with its type disabled");
    if (abandon_start != start)
      fail($sformatf("the abandoned DPD coefficient was offered from cycle %0d, expected %0d", abandon_start, start));
    expected_abandoned[DPD] = 1'b0;
    reg_expect(ABANDONED, 32'hFFFF_FFFF, 32'd0, "ABANDONED after a clear of the DPD bit at the edge after the one that set it");
    reg_expect(STATUS, 32'h0000_003F, 32'd0, "STATUS after the DPD abandon with nothing waiting");
    reg_expect(SEQUENCE, 32'hFFFF_FFFF, set_number, "SEQUENCE after the second DPD abandon");
    check_store(DPD, "second abandoned DPD set");
    settle();
    check_counters("abandon end");
    check_quiet("abandon end");
  endtask

  // STALL_LIMIT 0, the last coefficient taken in the abandon cycle, and a core reset at an abandon
  task automatic test_abandon_cases();
    realtime launch;
    longint cycle;
    longint landed;
    longint target;
    longint first;
    longint latency;
    real phase;
    int index;
    int earlier;
    int limit;

    power_on();
    check_capability();
    auto_setup[DPD] = 1'b0;
    auto_setup[PIM] = 1'b0;
    reg_write_word(STALL_LIMIT, 32'd0);
    calibrate_latency(EARLY_LOW, EARLY_HIGH, write_latency);
    calibrate_latency(LATE_LOW, LATE_HIGH, write_latency_late);

    // STALL_LIMIT 0: a coefficient is abandoned in the third cycle of its offer
    latency_check = 1'b1;
    plan_job(DPD, DPD_RANDOM_1, ANSWER_NORMAL, 0, 1'b0);
    program_setup(DPD, DPD_RANDOM_1);
    ready_script(-1);
    set_control(2'b01);
    wait (captures_done[DPD] >= 1);
    latency_check = 1'b0;
    program_setup(DPD, DPD_RANDOM_0_ALT);
    program_setup(PIM, PIM_RANDOM_2);
    first = last_pair_cycle + job_latency(lanes);
    until_cycle(first - 75 - write_latency);
    earlier = abandons;
    reveal_disable(2'b00, DPD, first - 60 - write_latency, 0.05, 0.95, landed, cycle);
    if (landed >= first)
      fail($sformatf("bench timing: the DPD disable holds from cycle %0d, not before the first coef_valid in cycle %0d", landed, first));
    plan_job(PIM, PIM_RANDOM_2, ANSWER_NORMAL, 0, 1'b0);
    plan_job(DPD, DPD_RANDOM_0_ALT, ANSWER_NORMAL, 0, 1'b0);

    // an enable that acts at the edge ending the abandon cycle leaves the set abandoned
    next_register_edge(launch);
    forever begin
      phase = edge_phase(launch, cycle);
      latency = phase >= EARLY_LOW && phase <= EARLY_HIGH ? write_latency
                : phase >= LATE_LOW && phase <= LATE_HIGH ? write_latency_late
                : phase > EARLY_HIGH && phase < LATE_LOW && write_latency == write_latency_late ? write_latency : -1;
      if (latency >= 0 && cycle + latency - 3 >= first)
        break;
      launch = launch + REG_PERIOD_NS;
    end
    target = cycle + latency - 1;
    index = int'(target - 2 - first);
    if (index > 19)
      fail($sformatf("bench timing: no timed register edge for an abandon between cycles %0d and %0d", first + 2, first + 21));
    for (int k = 0; k < 20; k++)
      ready_waits[k] = k < index ? 0 : -1;
    timed_control(2'b11, launch, cycle);
    until_cycle(target + 4);
    expect_abandon(earlier, DPD, target, index, 1'b0, "STALL_LIMIT 0 with an enable that acts at the edge ending the abandon cycle");
    if (abandon_start != first + index)
      fail($sformatf("the coefficient abandoned at STALL_LIMIT 0 was offered from cycle %0d, expected %0d", abandon_start, first + index));
    reg_expect(ABANDONED, 32'hFFFF_FFFF, 32'h0000_0001, "ABANDONED after the abandon at STALL_LIMIT 0");
    reg_expect(STATUS, 32'h0000_002C, 32'd0, "STATUS after the abandon at STALL_LIMIT 0");
    reg_expect(SEQUENCE, 32'hFFFF_FFFF, set_number, "SEQUENCE after the abandon at STALL_LIMIT 0");
    check_store(DPD, "DPD set abandoned at STALL_LIMIT 0");

    // disabled while its set runs, the last PIM coefficient is taken in the cycle of the abandon
    limit = 60;
    reg_write_word(STALL_LIMIT, limit);
    index = random_range(1, 17);
    ready_script(0);
    for (int k = 0; k < 19; k++)
      ready_waits[k] = random_range(0, 3);
    ready_waits[index] = -1;
    ready_waits[19] = limit + 2;
    wait_offer(PIM, index);
    earlier = abandons;
    set_control(2'b01);
    ready_take_at = core_cycles + 2;
    wait (sets_of_type[PIM] >= 1);
    if (set_end_cycle != set_end_start + limit + 2)
      fail($sformatf("last coefficient offered from cycle %0d and taken in cycle %0d, expected %0d", set_end_start, set_end_cycle,
                     set_end_start + limit + 2));
    if (abandons != earlier)
      fail("set abandoned although its last coefficient was taken in the abandon cycle");
    reg_expect(ABANDONED, 32'hFFFF_FFFF, 32'h0000_0001, "ABANDONED after the last PIM coefficient was taken in the abandon cycle");
    check_store(PIM, "PIM set completed in its abandon cycle");

    // core reset that acts at the edge ending the abandon cycle
    limit = 100;
    reg_write_word(STALL_LIMIT, limit);
    index = random_range(2, 18);
    ready_script(0);
    for (int k = 0; k < index - 1; k++)
      ready_waits[k] = random_range(0, 3);
    ready_waits[index - 1] = -1;
    ready_waits[index] = -1;
    wait_offer(DPD, index - 1);
    set_control(2'b00);
    ready_take_at = core_cycles + 2;
    wait_offer(DPD, index);
    target = offer_start + limit + 2;
    until_cycle(target - 2);
    core_reset_assert();
    for (longint c = target - 2; c <= target + 3; c++) begin
      @(posedge core_clk);
      if (coef_valid !== (c <= target))
        fail($sformatf("core reset that acts at the end of abandon cycle %0d: coef_valid %b in cycle %0d", target, coef_valid, c));
    end
    #(reset_min_ns);
    core_reset_release();
    settle();
    check_reset_values("after a core reset at the end of the abandon cycle");
    check_store(DPD, "after the core reset at the abandon");
    check_store(PIM, "after the core reset at the abandon");
    check_counters("abandon_cases end");
    check_quiet("abandon_cases end");
  endtask

  // capture bus driven by the test itself, one core cycle at a time
  longint burst_rise = -1;
  longint burst_last = -1;
  longint burst_fall = -1;

  // returns just after the driver's decision time of the new cycle, so that what is driven now
  // is on the pins in this cycle
  task automatic drive_step();
    @(posedge core_clk);
    #0.1;
  endtask

  function automatic void watch_burst_request();
    if (burst_fall < 0 && cap_req !== 1'b1)
      burst_fall = core_cycles;
  endfunction

  // Pair 0 goes on the pins in the first cycle of cap_req, with the request number predicted.
  // Pairs 1 to 511 follow back to back, then cycles with cap_first but no cap_valid, with the
  // matching number and another in turn, until pairs 512 to 1023 end in cycle burst_last. The
  // caller sets burst_last once it knows the rise. The trailing pairs come in the cycles after it.
  task automatic aimed_burst(input int c, input logic [3:0] id, input int trailing);
    int waited;
    drive_step();
    waited = 0;
    while (cap_req !== 1'b1 && waited < 5000) begin
      drive_step();
      waited = waited + 1;
    end
    if (cap_req !== 1'b1) begin
      fail("no cap_req within 5000 cycles of the enable, so the cases that follow cannot run");
      finish_run();
    end
    burst_rise = core_cycles;
    if (cap_req_id !== id)
      fail($sformatf("cap_req_id %0d, expected %0d", cap_req_id, id));
    for (int n = 0; n < 1024 + trailing; n++) begin
      if (n > 0)
        drive_step();
      if (n == 512) begin
        if (burst_last < core_cycles + 511)
          fail($sformatf("bench timing: the 1024th pair is due in cycle %0d, but pair 512 comes in cycle %0d", burst_last, core_cycles));
        while (core_cycles < burst_last - 511) begin
          watch_burst_request();
          drive_cap_valid = 1'b0;
          drive_cap_first = 1'b1;
          drive_cap_id = core_cycles % 2 == 0 ? id : id ^ 4'h5;
          drive_step();
        end
      end
      watch_burst_request();
      drive_cap_valid = 1'b1;
      drive_cap_first = n == 0;
      drive_cap_id = id;
      if (n < 1024) begin
        {drive_basis_i, drive_basis_q} = basis_pair(c, n);
        {drive_target_i, drive_target_q} = target_pair(c, n);
      end else begin
        {drive_basis_i, drive_basis_q} = next_random();
        {drive_target_i, drive_target_q} = next_random();
      end
      pairs_sent = pairs_sent + 1;
    end
    for (int n = 0; n < 4; n++) begin
      drive_step();
      watch_burst_request();
      drive_cap_valid = 1'b0;
      drive_cap_first = 1'b0;
    end
  endtask

  // The 1024th pair is placed so that the first cycle that holds a disable written at the chosen
  // register edge comes offset cycles after it. With now set, the disable is written at once.
  task automatic aimed_capture(input logic [1:0] enable, input int c, input longint offset, input bit now, output realtime launch,
                               output longint cycle);
    logic [3:0] id;
    realtime edge_time;
    longint edge_cycle;
    id = last_request_id + 4'd1;
    burst_rise = -1;
    burst_last = -1;
    burst_fall = -1;
    fork
      aimed_burst(c, id, 2);
      begin
        set_control(enable);
        while (burst_rise < 0)
          @(burst_rise);
        next_timed_edge(burst_rise + 1025 + offset - write_latency, EARLY_LOW, EARLY_HIGH, edge_time, edge_cycle);
        burst_last = edge_cycle + write_latency - offset;
        if (now)
          timed_control(enable & 2'b00, edge_time, edge_cycle);
      end
    join
    launch = edge_time;
    cycle = edge_cycle;
    expected_dropped = expected_dropped + 2 + (offset < 0 ? int'(-offset) : 0);
  endtask

  function automatic void drop_pending_last(input int job);
    if (pending(job) == 0)
      fail($sformatf("bench order: no job of type %0d to drop", job));
    else
      pending_tail[job] = pending_tail[job] - 1;
  endfunction

  task automatic check_fall(input longint expected, input string what);
    if (burst_fall != expected)
      fail($sformatf("%s: cap_req rose in cycle %0d and is 0 from cycle %0d, expected from cycle %0d (1024th pair in cycle %0d)", what,
                     burst_rise, burst_fall, expected, burst_last));
  endtask

  // The test drives the register pins itself here, holding the port ticket, so that reg_req can
  // rise inside a register reset or stay high across one. A negative count raises reg_req two
  // edges into the reset, otherwise the reset starts that many edges after reg_req rose.
  task automatic request_across_reset(input int edges, input logic [9:0] address, input logic [31:0] data);
    int ticket;
    int waited;
    ticket = port_ticket;
    port_ticket = port_ticket + 1;
    while (port_turn != ticket)
      @(port_turn);
    @(posedge reg_clk);
    drive_reg_addr = address;
    drive_reg_write = 1'b1;
    drive_reg_wdata = data;
    if (edges < 0) begin
      reg_rst_n = 1'b0;
      repeat (2) @(posedge reg_clk);
      drive_reg_req = 1'b1;
      #(reset_min_ns - 2.0 * REG_PERIOD_NS);
    end else begin
      drive_reg_req = 1'b1;
      repeat (edges + 1) @(posedge reg_clk);
      #0.7;
      reg_rst_n = 1'b0;
      #(reset_min_ns);
    end
    reg_rst_n = 1'b1;

    // a new access, one or two edges slower than usual
    waited = 0;
    while (reg_ack !== 1'b1 && waited < 8) begin
      @(posedge reg_clk);
      waited = waited + 1;
    end
    if (reg_ack !== 1'b1 || reg_error !== 1'b0 || reg_rdata !== 32'd0)
      fail($sformatf("request held across a register reset from edge %0d: ack %b error %b rdata %h %0d edges after the reset ended",
                     edges, reg_ack, reg_error, reg_rdata, waited));
    drive_reg_req = 1'b0;
    waited = 0;
    while (reg_ack !== 1'b0 && waited < 8) begin
      @(posedge reg_clk);
      waited = waited + 1;
    end
    if (reg_ack !== 1'b0)
      fail($sformatf("reg_ack still high after the request held across a register reset fell"));
    port_turn = port_turn + 1;
  endtask

  // disables at the ends of the job stages, the request number wrap and the capture bus edges
  task automatic test_stages();
    realtime launch;
    longint cycle;
    longint latency;
    longint landing;
    longint offers;
    logic [31:0] value;
    logic [31:0] rdata;
    bit error;
    bit ended;
    longint first;
    int fillers;
    int captures;
    int earlier;
    int limit;
    longint sweep_rise;
    logic [3:0] id;

    power_on();
    check_capability();
    auto_setup[DPD] = 1'b0;
    auto_setup[PIM] = 1'b0;
    latency = job_latency(lanes);
    calibrate_latency(EARLY_LOW, EARLY_HIGH, write_latency);

    // capture stalled stays set after STALL_LIMIT is raised
    reg_write_word(STALL_LIMIT, 32'd100);
    set_control(2'b01);
    while (cap_req !== 1'b1)
      @(cap_req);
    wait_core_cycles(300);
    reg_expect(STATUS, 32'hFFFF_FFFF, 32'h0000_0011, "STATUS with a request unanswered for 300 cycles at STALL_LIMIT 100");
    reg_write_word(STALL_LIMIT, 32'd100000);
    reg_expect(STATUS, 32'hFFFF_FFFF, 32'h0000_0011, "capture stalled after STALL_LIMIT was raised");
    wait_core_cycles(200);
    reg_expect(STATUS, 32'hFFFF_FFFF, 32'h0000_0011, "capture stalled 200 cycles after STALL_LIMIT was raised");
    set_control(2'b00);
    wait_cap_req_low(64, "disable of the stalled request");
    reg_expect(STATUS, 32'hFFFF_FFFF, 32'd0, "STATUS after the stalled request fell");
    reg_write_word(STALL_LIMIT, STALL_LIMIT_RESET);

    // write requests held across register resets
    for (int edges = -1; edges <= 6; edges++) begin
      request_across_reset(edges, PIM_LOAD, 32'h3F80_0000 + edges + 1);
      reg_expect(PIM_LOAD, 32'hFFFF_FFFF, 32'h3F80_0000 + edges + 1, $sformatf("PIM_LOAD written across a register reset from edge %0d", edges));
    end

    // PIM disabled around its 1024th pair, from the cycle before it to six cycles after
    program_setup(PIM, PIM_RANDOM_0);
    for (int offset = -1; offset <= 6; offset++) begin
      aimed_capture(2'b10, PIM_RANDOM_0, offset, 1'b1, launch, cycle);
      landing = cycle + write_latency;
      check_fall(offset < 0 ? landing + 2 : burst_last + 2, $sformatf("disable %0d cycles after the 1024th pair", offset));
      settle();
      reg_expect(STATUS, 32'hFFFF_FFFF, 32'd0, $sformatf("STATUS after a disable %0d cycles after the 1024th pair", offset));
      reg_expect(DROPPED, 32'hFFFF_FFFF, expected_dropped, $sformatf("DROPPED after a disable %0d cycles after the 1024th pair", offset));
      reg_expect(RESTARTS, 32'hFFFF_FFFF, 32'd0, $sformatf("RESTARTS after a disable %0d cycles after the 1024th pair", offset));
      reg_write_word(DROPPED, 32'd0);
      expected_dropped = 0;
    end

    // requests left unanswered until the number wraps
    fillers = 15 - int'(last_request_id);
    for (int n = 0; n < fillers; n++) begin
      set_control(2'b01);
      while (cap_req !== 1'b1)
        @(cap_req);
      set_control(2'b00);
      wait_cap_req_low(64, "disable of an unanswered request");
    end
    if (last_request_id !== 4'd15)
      fail($sformatf("bench order: the last request before the wrap carries %0d", last_request_id));

    // Request 0 is answered after a late burst of request 15. The capture buffer is free only once
    // a sweep has ended, so the PIM job that follows accumulates at once while the DPD job solves.
    plan_job(DPD, DPD_RANDOM_0, ANSWER_LATE, 20, 1'b0);
    program_setup(DPD, DPD_RANDOM_0);
    set_control(2'b01);
    while (requests_answered[DPD] < 1)
      @(requests_answered[DPD]);
    if (request_id !== 4'd0)
      fail($sformatf("request after number 15 carries %0d", request_id));
    program_setup(DPD, DPD_RANDOM_1);
    plan_job(DPD, DPD_RANDOM_1, ANSWER_NORMAL, 0, 1'b0);
    plan_job(PIM, PIM_RANDOM_0, ANSWER_NORMAL, 0, 1'b0);
    while (captures_done[DPD] < 1)
      @(captures_done[DPD]);
    watch_rise = -1;
    watch_fall = -1;
    watch_armed = 1'b1;
    set_control(2'b11);
    while (watch_rise < 0)
      @(watch_rise);
    watch_armed = 1'b0;

    // The PIM request rises a fixed number of cycles after the 1024th DPD pair, once the sweep
    // has freed the capture buffer. A later DPD job uses this to aim a PIM disable at its decision.
    sweep_rise = watch_rise - last_pair_cycle;
    note($sformatf("a request that waits for the capture buffer rises %0d cycles after the 1024th pair of the sweep", sweep_rise));
    while (captures_done[PIM] < 1)
      @(captures_done[PIM]);
    reg_expect(STATUS, 32'h0000_003F, 32'h0000_0006, "STATUS with the PIM job accumulating while the DPD job solves");
    set_control(2'b01);
    drop_pending_last(PIM);

    // the next DPD job takes the freed buffer and half, and waits for the solver behind the held set
    while (captures_done[DPD] < 2)
      @(captures_done[DPD]);
    reg_expect(STATUS, 32'h0000_003F, 32'h0000_0006, "STATUS with the second DPD job accumulating while the first solves");
    ready_hold = 1'b1;
    while (coef_valid !== 1'b1)
      @(coef_valid);

    // errors with a set stored, a sweep and an output running
    reg_expect_error(1'b0, 10'h00E, 32'd0);
    reg_expect_error(1'b0, 10'h22A, 32'd0);
    reg_expect_error(1'b0, 10'h3FF, 32'd0);
    reg_expect_error(1'b1, STATUS, 32'hFFFF_FFFF);
    reg_expect_error(1'b1, set_seq_address(DPD), 32'h0000_0007);
    reg_expect_error(1'b1, coefficient_address(DPD, 3, 0), 32'h0000_1234);
    reg_expect(set_seq_address(DPD) + 10'd1, 32'hFFFF_FFFF, 32'd0, "reserved word with a set stored");
    reg_expect(STATUS, 32'h0000_030E, 32'h0000_010A, "STATUS with the first DPD set held and the second accumulating");

    wait_status(ACCUMULATING, 1'b0, 100, "second DPD accumulation");
    reg_expect(STATUS, 32'h0000_000E, 32'h0000_0008, "STATUS with the second DPD job waiting for the solver");
    set_control(2'b00);
    drop_pending_last(DPD);
    reg_expect(STATUS, 32'h0000_003F, 32'h0000_0008, "STATUS after a disable of the job that waits for the solver");
    ready_hold = 1'b0;
    while (sets_of_type[DPD] < 1)
      @(sets_of_type[DPD]);
    wait_core_cycles(100);
    reg_expect(STATUS, 32'h0000_003F, 32'd0, "STATUS after the held set, with the waiting job dropped");
    check_store(DPD, "set of request 0");
    check_store(PIM, "PIM window after the PIM job was dropped");
    check_counters("after request 0");

    // a saturating DPD job disabled in its accumulation
    program_setup(DPD, DPD_FULLSCALE);
    plan_job(DPD, DPD_FULLSCALE, ANSWER_NORMAL, 0, 1'b0);
    set_control(2'b01);
    while (captures_done[DPD] < 3)
      @(captures_done[DPD]);
    wait_core_cycles(20000);
    reg_expect(STATUS, 32'h0000_000E, 32'h0000_0002, "STATUS in the full-scale accumulation");
    set_control(2'b00);
    drop_pending_last(DPD);
    settle();
    reg_expect(STATUS, 32'h0000_003F, 32'd0, "STATUS after a disable in the accumulation");
    check_saturation("after a disable in the accumulation");

    // disable in the cycle before the first store write, with 1026 pairs back to back
    program_setup(DPD, DPD_RANDOM_1);
    aimed_capture(2'b01, DPD_RANDOM_1, latency - 93, 1'b0, launch, cycle);
    check_fall(burst_last + 2, "burst of 1026 pairs");
    reg_expect(DROPPED, 32'hFFFF_FFFF, expected_dropped, "DROPPED after the pairs in the two cycles after the 1024th");
    offers = offer_cycles;

    // the next DPD request comes during the solve, because the capture buffer and the other half are free
    until_cycle(cycle - 100);
    reg_expect(STATUS, 32'h0000_003F, 32'h0000_0005, "STATUS before the disable in the cycle before the first store write, with the next request up");
    timed_control(2'b00, launch, cycle);
    reg_expect(STATUS, 32'h0000_003F, 32'd0, "STATUS after the disable in the cycle before the first store write");
    until_cycle(burst_last + latency + 20);
    if (offer_cycles != offers)
      fail("coefficients offered after a disable in the cycle before the first store write");
    check_store(DPD, "store after a disable in the cycle before the first store write");
    reg_expect(SEQUENCE, 32'hFFFF_FFFF, set_number, "SEQUENCE after a disable in the cycle before the first store write");

    // disable in the cycle of the first store write
    program_setup(DPD, DPD_RANDOM_0_ALT);
    aimed_capture(2'b01, DPD_RANDOM_0_ALT, latency - 92, 1'b0, launch, cycle);
    check_fall(burst_last + 2, "burst of the job disabled at its first store write");
    pending_case[DPD][pending_tail[DPD] % 16] = DPD_RANDOM_0_ALT;
    pending_optional[DPD][pending_tail[DPD] % 16] = 1'b0;
    pending_tail[DPD] = pending_tail[DPD] + 1;
    last_pair_cycle = burst_last;
    latency_due = 1'b1;
    until_cycle(cycle - 100);
    reg_expect(STATUS, 32'h0000_003F, 32'h0000_0005, "STATUS before the disable in the cycle of the first store write, with the next request up");
    timed_control(2'b00, launch, cycle);
    reg_expect(STATUS, 32'h0000_000E, 32'h0000_0008, "STATUS after the disable in the cycle of the first store write");
    while (sets_of_type[DPD] < 2)
      @(sets_of_type[DPD]);
    settle();
    check_store(DPD, "set disabled in the cycle of its first store write");

    // core reset between the first and the last store write, then during a solve
    latency_check = 1'b1;
    for (int trial = 0; trial < 2; trial++) begin
      captures = captures_done[DPD];
      plan_job(DPD, DPD_RANDOM_1, ANSWER_NORMAL, 0, 1'b0);
      program_setup(DPD, DPD_RANDOM_1);
      set_control(2'b01);
      while (captures_done[DPD] == captures)
        @(captures_done[DPD]);
      first = last_pair_cycle + latency;
      offers = offer_cycles;
      if (trial == 0)
        until_cycle(first - 92 + 45);
      else begin
        until_cycle(first - 10000);
        reg_expect(STATUS, 32'h0000_000E, 32'h0000_0004, "STATUS before the core reset in the solve");
      end
      core_reset_assert();
      #(reset_min_ns);
      core_reset_release();
      @(posedge reg_clk);
      reg_access(1'b0, SEQUENCE, 32'd0, rdata, error, ended);
      if (!ended || rdata !== 32'd0)
        fail($sformatf("read in the first cycle after a core reset in the %s: ended %b error %b rdata %h",
                       trial == 0 ? "store writes" : "solve", ended, error, rdata));
      settle();
      if (offer_cycles != offers)
        fail($sformatf("coefficients offered from a set cut by a core reset in the %s", trial == 0 ? "store writes" : "solve"));
      check_reset_values(trial == 0 ? "after a core reset in the store writes" : "after a core reset in the solve");
      check_store(DPD, "after a core reset in a solve");
    end

    // A PIM request decided at the end of a DPD sweep, with PIM disabled from the next cycle, is
    // up for one cycle. The DPD set is then abandoned on coefficient 0, because DPD is disabled
    // after the first store write.
    limit = 100;
    reg_write_word(STALL_LIMIT, limit);
    program_setup(DPD, DPD_RANDOM_0);
    ready_script(-1);
    aimed_capture(2'b01, DPD_RANDOM_0, sweep_rise - 1, 1'b0, launch, cycle);
    pending_case[DPD][pending_tail[DPD] % 16] = DPD_RANDOM_0;
    pending_optional[DPD][pending_tail[DPD] % 16] = 1'b0;
    pending_tail[DPD] = pending_tail[DPD] + 1;
    last_pair_cycle = burst_last;
    latency_due = 1'b1;
    first = burst_last + latency;
    until_cycle(burst_last + 2000);
    set_control(2'b11);
    watch_rise = -1;
    watch_fall = -1;
    watch_armed = 1'b1;
    id = last_request_id + 4'd1;
    timed_control(2'b01, launch, cycle);
    watch_armed = 1'b0;
    if (watch_job != PIM || watch_rise != burst_last + sweep_rise || watch_fall != watch_rise + 1)
      fail($sformatf("PIM disabled in the cycle after its capture was decided: request of job type %0d from cycle %0d to %0d, expected PIM in cycle %0d only",
                     watch_job, watch_rise, watch_fall - 1, burst_last + sweep_rise));

    // the burst that answers the one-cycle request
    for (int n = 0; n < 8; n++) begin
      drive_step();
      drive_cap_valid = 1'b1;
      drive_cap_first = n == 0;
      drive_cap_id = id;
      {drive_basis_i, drive_basis_q} = basis_pair(PIM_RANDOM_0, n);
      {drive_target_i, drive_target_q} = target_pair(PIM_RANDOM_0, n);
    end
    drive_step();
    drive_cap_valid = 1'b0;
    drive_cap_first = 1'b0;
    expected_dropped = expected_dropped + 8;
    reg_expect(DROPPED, 32'hFFFF_FFFF, expected_dropped, "DROPPED after the burst that answers a one-cycle request");
    until_cycle(first - 70);
    earlier = abandons;
    set_control(2'b00);
    if (last_ack_cycle >= first)
      fail("bench timing: the disable before coefficient 0 was acknowledged after its offer");
    until_cycle(first + limit + 6);
    expect_abandon(earlier, DPD, first + limit + 2, 0, 1'b0, "set held on coefficient 0 with its type disabled");
    ready_mode = READY_RANDOM;
    reg_expect(ABANDONED, 32'hFFFF_FFFF, 32'h0000_0001, "ABANDONED after the abandon of coefficient 0");
    reg_expect(STATUS, 32'h0000_03FF, 32'h0000_0100, "STATUS after the abandon of coefficient 0");
    check_store(DPD, "set abandoned on coefficient 0");
    check_store(PIM, "stages end");
    check_counters("stages end");
    check_quiet("stages end");
  endtask

  bit test_go = 1'b0;

  task automatic finish_run();
    $display("test %s: %0d sets, %0d pivot errors, %0d core cycles, %0d failures", test_name, sets_total,
             errors_done, core_cycles, failures);
    if (failures == 0)
      $display("BENCH PASS");
    else begin
      $display("BENCH FAIL");
      $error("%0d checks failed in test %s", failures, test_name);
    end
    $finish;
  endtask

  initial begin : run_workload
    wait (test_go);
    if (test_name == "workload") begin
      test_workload();
      finish_run();
    end
  end

  initial begin : run_single
    wait (test_go);
    if (test_name == "single") begin
      test_single();
      finish_run();
    end
  end

  initial begin : run_pivot
    wait (test_go);
    if (test_name == "pivot") begin
      test_pivot();
      finish_run();
    end
  end

  initial begin : run_numeric
    wait (test_go);
    if (test_name == "numeric") begin
      test_numeric();
      finish_run();
    end
  end

  initial begin : run_abort
    wait (test_go);
    if (test_name == "abort") begin
      test_abort();
      finish_run();
    end
  end

  initial begin : run_race
    wait (test_go);
    if (test_name == "race") begin
      test_race();
      finish_run();
    end
  end

  initial begin : run_reset_core
    wait (test_go);
    if (test_name == "reset_core") begin
      test_reset_core();
      finish_run();
    end
  end

  initial begin : run_reset_reg
    wait (test_go);
    if (test_name == "reset_reg") begin
      test_reset_reg();
      finish_run();
    end
  end

  initial begin : run_reset_cross
    wait (test_go);
    if (test_name == "reset_cross") begin
      test_reset_cross();
      finish_run();
    end
  end

  initial begin : run_abandon
    wait (test_go);
    if (test_name == "abandon") begin
      test_abandon();
      finish_run();
    end
  end

  initial begin : run_abandon_cases
    wait (test_go);
    if (test_name == "abandon_cases") begin
      test_abandon_cases();
      finish_run();
    end
  end

  initial begin : run_stages
    wait (test_go);
    if (test_name == "stages") begin
      test_stages();
      finish_run();
    end
  end

  initial begin : main
    if ($value$plusargs("test=%s", test_name))
      ;
    if ($value$plusargs("seed=%d", seed))
      ;
    random_state = random_state ^ (32'h9E37_79B9 * (seed + 1));
    ready_state = ready_state ^ (32'h85EB_CA6B * (seed + 1));
    void'(next_random());
    for (int n = 0; n < 256; n++) begin
      seq_case[n] = -1;
      seq_job[n] = -1;
    end
    load_vectors();

    case (test_name)
      "workload": watchdog_us = 450.0;
      "single": watchdog_us = 150.0;
      "pivot": watchdog_us = 450.0;
      "numeric": watchdog_us = 150.0;
      "abort": watchdog_us = 400.0;
      "race": watchdog_us = 500.0;
      "reset_core": watchdog_us = 300.0;
      "reset_reg": watchdog_us = 150.0;
      "reset_cross": watchdog_us = 250.0;
      "abandon": watchdog_us = 250.0;
      "abandon_cases": watchdog_us = 300.0;
      "stages": watchdog_us = 500.0;
      default: begin
        fail($sformatf("no test named %s", test_name));
        finish_run();
      end
    endcase
    test_go = 1'b1;
  end

endmodule
