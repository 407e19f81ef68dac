module quarto_ace_tb;

  // vector files
  localparam int WORDS = 2076;
  localparam int CASES = 13;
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

  always @(posedge core_clk)
    drive_coef_ready = !ready_hold && (next_ready_random() % 100 < ready_percent);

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

  always @(posedge core_clk) begin
    if (core_in_reset) begin
      offer_pending = 1'b0;
      set_open = 1'b0;
    end else begin
      if (offer_pending) begin
        if (coef_valid !== 1'b1)
          fail("R12: coef_valid fell without a transfer");
        else if ({coef_job, coef_last, coef_index, coef_i, coef_q} !== offered)
          fail($sformatf("R12: offered coefficient changed while stalled: %h to %h", offered,
                         {coef_job, coef_last, coef_index, coef_i, coef_q}));
      end
      offer_pending = 1'b0;
      if (core_reset_seen && coef_valid === 1'b1) begin
        if (coef_ready === 1'b1)
          take_coefficient();
        else begin
          offer_pending = 1'b1;
          offered = {coef_job, coef_last, coef_index, coef_i, coef_q};
        end
      end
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
      drive_reg_addr = command_address;
      drive_reg_write = command_write;
      drive_reg_wdata = command_data;
      drive_reg_req = 1'b1;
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
      end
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
                             output logic [31:0] rdata, output bit error, output bit ended);
    int ticket;

    // callers are served in order of arrival
    ticket = port_ticket;
    port_ticket = port_ticket + 1;
    wait (port_turn == ticket);
    command_write = write;
    command_address = address;
    command_data = data;
    command_check = check;
    command_mask = mask;
    command_expected = expected;
    command_label = label;
    command_go = 1'b1;
    wait (command_done);
    command_done = 1'b0;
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

  logic [9:0] reset_address [17];
  logic [31:0] reset_mask [17];
  logic [31:0] reset_value [17];

  initial begin
    reset_address = '{CONTROL, STATUS, STALL_LIMIT, DPD_LOAD, DPD_SCALE, PIM_LOAD, PIM_SCALE, ERROR, SATURATION,
                      RESTARTS, SEQUENCE, 10'h228, 10'h268, 10'h200, 10'h227, 10'h240, 10'h267};
    reset_mask = '{32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'h0000_003F, 32'hFFFF_FFFF, 32'h0000_003F,
                   32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF,
                   32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF};
    reset_value = '{32'd0, 32'd0, STALL_LIMIT_RESET, 32'd0, SCALE_RESET, 32'd0, SCALE_RESET, 32'd0, 32'd0,
                    32'd0, 32'd0, 32'd0, 32'd0, 32'd0, 32'd0, 32'd0, 32'd0};
  end

  task automatic check_reset_values_body(input string what);
    check_capability();
    for (int n = 0; n < 17; n++)
      reg_expect(reset_address[n], reset_mask[n], reset_value[n], what);
  endtask

  task automatic check_counters_body(input string what);
    reg_expect(DROPPED, 32'hFFFF_FFFF, expected_dropped, {what, ": DROPPED"});
    reg_expect(RESTARTS, 32'hFFFF_FFFF, expected_restarts, {what, ": RESTARTS"});
    reg_expect(SEQUENCE, 32'hFFFF_FFFF, set_number, {what, ": SEQUENCE"});
    reg_expect(ERROR, 32'h0000_0001, 32'd0, {what, ": ERROR"});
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
    wait (shared_turn == ticket);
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
    setup_due[DPD] = 1'b0;
    setup_due[PIM] = 1'b0;
  endtask

  task automatic core_reset_assert();
    core_in_reset = 1'b1;
    core_rst_n = 1'b0;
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
    wait (set_number + errors_done >= count);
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
    reg_expect_error(1'b0, 10'h00D, 32'd0);
    reg_expect_error(1'b0, 10'h100, 32'd0);
    reg_expect_error(1'b0, 10'h22A, 32'd0);
    reg_expect_error(1'b0, 10'h26A, 32'd0);
    reg_expect_error(1'b0, 10'h3FF, 32'd0);
    reg_expect_error(1'b1, 10'h00D, 32'hFFFF_FFFF);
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
    check_counters("numeric end");
    check_quiet("numeric end");
  endtask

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
    reg_write_word(DROPPED, 32'd0);
    reg_write_word(RESTARTS, 32'd0);
    expected_dropped = 0;
    expected_restarts = 0;
    reg_expect(DROPPED, 32'hFFFF_FFFF, 32'd0, "DROPPED after its clear");
    reg_expect(RESTARTS, 32'hFFFF_FFFF, 32'd0, "RESTARTS after its clear");

    // disable while the set waits for coef_ready: the set must still complete
    wait (coef_valid === 1'b1);
    wait_core_cycles(300);
    reg_read(STATUS, value);
    if (value[OUTPUT_STALLED] !== 1'b1)
      fail($sformatf("R6: STATUS %h with the first coefficient held 300 cycles", value));
    set_control(2'b00);
    wait_cap_req_low(64, "R6: disable during the output");
    wait_core_cycles(200);
    if (coef_valid !== 1'b1)
      fail("R6: coef_valid gone after disable although the output had started");
    ready_hold = 1'b0;
    wait_jobs(1);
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
    wait_status(SOLVING, 1'b1, 40, "R6: PIM solve");
    set_control(2'b01);
    wait (sets_of_type[DPD] >= 2);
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
      default: begin
        fail($sformatf("no test named %s", test_name));
        finish_run();
      end
    endcase
    test_go = 1'b1;
  end

endmodule
