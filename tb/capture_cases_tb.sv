`timescale 1ns/1ps

// under the lockstep each copy is a wrapper that holds the design beside its reference
`ifdef CAPTURE_CASES_LOCKSTEP
`define GRADE_CORE grade.current_design
`define WIDE_CORE wide.current_design
`else
`define GRADE_CORE grade
`define WIDE_CORE wide
`endif

module capture_cases_tb;

  // vector files
  localparam int WORDS = 2076;
  localparam logic [31:0] FORMAT_TAG = 32'h51AC0001;
  localparam int FILES = 4;
  localparam int DPD_RANDOM_0 = 0;
  localparam int DPD_RANDOM_1 = 1;
  localparam int PIM_RANDOM_0 = 2;
  localparam int PIM_RANDOM_1 = 3;
  localparam int JUNK = -1;

  localparam int DPD = 0;
  localparam int PIM = 1;

  // the two copies
  localparam int GRADE = 0;
  localparam int WIDE = 1;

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
  localparam logic [9:0] RESTARTS = 10'h00A;
  localparam logic [9:0] DROPPED = 10'h00B;
  localparam logic [9:0] SEQUENCE = 10'h00C;

  localparam logic [31:0] STALL_LIMIT_RESET = 32'h0001_0000;

  // burst pacing
  localparam int PACE_RATE = 0;
  localparam int PACE_FULL = 1;
  localparam int PACE_RANDOM = 2;
  localparam int PACE_WORDS = 3;

  // Bus slots of PACE_WORDS over eight cycles, bit k for cycle k of a burst. A burst that starts
  // with pair 0 in cycle 0 gives four cycles with a pair on the bus in the cycle and the next:
  // cycle 2 (pair 6m held, no store), 3 (store of the odd pair 6m + 1, the word write), 6 (the
  // cycle after the word write of 6m + 3) and 7 (store of the even pair 6m + 4).
  localparam logic [7:0] WORD_SLOTS = 8'hDD;

  // strikes
  localparam int STRIKE_ABORT = 0;
  localparam int STRIKE_RESET = 1;
  localparam int STRIKE_RESTART = 2;
  localparam int STRIKE_REG_RESET = 3;
  localparam int STRIKES = 64;

  localparam real REG_PERIOD_NS = 5.0;

  // inputs change a while after the edge, as with the input delays of the port budget
  localparam real CORE_DRIVE_NS = 0.25;
  localparam real REG_DRIVE_NS = 1.0;

  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [11:0] scan_in = 12'd0;

  logic cap_valid = 1'b0;
  logic cap_first = 1'b0;
  logic [3:0] cap_id = 4'd0;
  logic [15:0] cap_basis_i = 16'd0;
  logic [15:0] cap_basis_q = 16'd0;
  logic [15:0] cap_target_i = 16'd0;
  logic [15:0] cap_target_q = 16'd0;
  logic coef_ready = 1'b0;

  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [9:0] reg_addr = 10'd0;
  logic [31:0] reg_wdata = 32'd0;

  // outputs of the grade (64-bit words), which the checks read
  wire [11:0] scan_out;
  wire cap_req;
  wire cap_job;
  wire [3:0] cap_req_id;
  wire coef_valid;
  wire coef_job;
  wire coef_last;
  wire [4:0] coef_index;
  wire [15:0] coef_i;
  wire [15:0] coef_q;
  wire reg_ack;
  wire reg_error;
  wire [31:0] reg_rdata;

  // outputs of the memory derivative (128-bit words)
  wire [11:0] wide_scan_out;
  wire wide_cap_req;
  wire wide_cap_job;
  wire [3:0] wide_cap_req_id;
  wire wide_coef_valid;
  wire wide_coef_job;
  wire wide_coef_last;
  wire [4:0] wide_coef_index;
  wire [15:0] wide_coef_i;
  wire [15:0] wide_coef_q;
  wire wide_reg_ack;
  wire wide_reg_error;
  wire [31:0] wide_reg_rdata;

  quarto_ace #(
    .CAPTURE_WORD(64)
  ) grade (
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

  quarto_ace #(
    .CAPTURE_WORD(128)
  ) wide (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(wide_scan_out),
    .cap_valid(cap_valid),
    .cap_first(cap_first),
    .cap_id(cap_id),
    .cap_basis_i(cap_basis_i),
    .cap_basis_q(cap_basis_q),
    .cap_target_i(cap_target_i),
    .cap_target_q(cap_target_q),
    .cap_req(wide_cap_req),
    .cap_job(wide_cap_job),
    .cap_req_id(wide_cap_req_id),
    .coef_valid(wide_coef_valid),
    .coef_job(wide_coef_job),
    .coef_last(wide_coef_last),
    .coef_index(wide_coef_index),
    .coef_i(wide_coef_i),
    .coef_q(wide_coef_q),
    .coef_ready(coef_ready),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(wide_reg_ack),
    .reg_error(wide_reg_error),
    .reg_rdata(wide_reg_rdata)
  );

  // run state
  string case_name = "";
  int failures = 0;
  real period_ns = 0.909;
  real reset_min_ns = 30.0;
  real watchdog_us = 150.0;
  longint core_cycle = 0;
  longint reg_cycle = 0;
  int unsigned random_state = 32'h2545_F491;
  int unsigned ready_state = 32'h9E37_79B9;

  function automatic void fail(input string message);
    failures = failures + 1;
    if (failures <= 40)
      $display("FAIL %0.3f ns [%s] %s", $realtime, case_name, message);
  endfunction

  function automatic void note(input string message);
    $display("note %0.3f ns [%s] %s", $realtime, case_name, message);
  endfunction

  function automatic string copy_name(input int copy);
    return copy == GRADE ? "64-bit words" : "128-bit words";
  endfunction

  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  // vectors
  string file_names [FILES] = '{"dpd_random_0", "dpd_random_1", "pim_random_0", "pim_random_1"};
  logic [31:0] vectors [FILES * WORDS];
  logic [31:0] file_words [WORDS];
  bit file_loaded [FILES];

  function automatic logic [31:0] vector_word(input int file, input int w);
    return vectors[file * WORDS + w];
  endfunction

  function automatic logic [63:0] vector_pair(input int file, input int n);
    return {vector_word(file, 8 + n), vector_word(file, 1032 + n)};
  endfunction

  function automatic int vector_job(input int file);
    return int'(vector_word(file, 1) & 1);
  endfunction

  // a coefficient word holds I in [31:16] and Q in [15:0], and a register reads one sign-extended
  function automatic logic [31:0] coefficient_register(input int file, input int k, input int part);
    logic [31:0] word;
    logic [15:0] value;
    word = vector_word(file, 2056 + k);
    value = part == 0 ? word[31:16] : word[15:0];
    return {{16{value[15]}}, value};
  endfunction

  task automatic load_vectors();
    for (int f = 0; f < FILES; f++) begin
      for (int w = 0; w < WORDS; w++)
        file_words[w] = 32'd0;
      $readmemh({"tests/cases/", file_names[f], ".hex"}, file_words);
      for (int w = 0; w < WORDS; w++)
        vectors[f * WORDS + w] = file_words[w];
      file_loaded[f] = file_words[0] == FORMAT_TAG;
    end
  endtask

  function automatic void require_file(input int file, input int job);
    if (!file_loaded[file])
      fail($sformatf("vector file %s is missing or has no format tag", file_names[file]));
    else if (vector_job(file) != job)
      fail($sformatf("vector file %s holds job type %0d", file_names[file], vector_job(file)));
    else if (vector_word(file, 4) != 32'd0)
      fail($sformatf("vector file %s ends in a pivot error", file_names[file]));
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

  // Cycle t runs from the edge that starts it, where the counter steps, to the next one. The
  // bench reads the counter only after a delay or at a falling edge.
  always @(posedge core_clk)
    core_cycle = core_cycle + 1;

  always @(posedge reg_clk)
    reg_cycle = reg_cycle + 1;

  // The comparison starts once a reset of the domain has acted in both copies, because the
  // synchronizers have no reset of their own. Both domains are sampled at the falling edge.
  wire core_in_reset = `GRADE_CORE.reset | `WIDE_CORE.reset;
  wire reg_in_reset = `GRADE_CORE.reg_reset | `WIDE_CORE.reg_reset;
  logic [1:0] core_pin_history = 2'b11;
  logic [1:0] reg_pin_history = 2'b11;
  bit core_reset_done = 1'b0;
  bit reg_reset_done = 1'b0;

  always @(posedge core_clk) begin
    core_pin_history <= {core_pin_history[0], core_rst_n};
    if (core_pin_history === 2'b00 && `GRADE_CORE.reset === 1'b1 && `WIDE_CORE.reset === 1'b1)
      core_reset_done <= 1'b1;
  end

  always @(posedge reg_clk) begin
    reg_pin_history <= {reg_pin_history[0], reg_rst_n};
    if (reg_pin_history === 2'b00 && `GRADE_CORE.reg_reset === 1'b1 && `WIDE_CORE.reg_reset === 1'b1)
      reg_reset_done <= 1'b1;
  end

  longint core_compared = 0;
  longint reg_compared = 0;
  int mismatch_cycles = 0;
  bit core_mismatch = 1'b0;
  bit reg_mismatch = 1'b0;

  function automatic void compare(input string name, input logic [63:0] grade_value, input logic [63:0] wide_value,
                                  input string domain, input longint cycle);
    if (grade_value !== wide_value) begin
      if (domain == "core")
        core_mismatch = 1'b1;
      else
        reg_mismatch = 1'b1;
      fail($sformatf("%s in %s cycle %0d: %0h with 64-bit words, %0h with 128-bit words", name, domain, cycle, grade_value,
                     wide_value));
    end
  endfunction

  // The offered coefficient has no reset, so it is compared while either copy offers it and,
  // once the two have agreed after a reset, in every cycle.
  bit coef_value_agreed = 1'b0;

  always @(negedge core_clk) begin
    core_mismatch = 1'b0;
    if (core_in_reset !== 1'b0)
      coef_value_agreed = 1'b0;
    else if ({coef_i, coef_q} === {wide_coef_i, wide_coef_q} && !$isunknown({coef_i, coef_q}))
      coef_value_agreed = 1'b1;

    if (core_reset_done)
      compare("core reset", `GRADE_CORE.reset, `WIDE_CORE.reset, "core", core_cycle);
    if (core_reset_done && core_in_reset === 1'b0) begin
      core_compared = core_compared + 1;

      // ports
      compare("scan_out", scan_out, wide_scan_out, "core", core_cycle);
      compare("cap_req", cap_req, wide_cap_req, "core", core_cycle);
      compare("cap_job", cap_job, wide_cap_job, "core", core_cycle);
      compare("cap_req_id", cap_req_id, wide_cap_req_id, "core", core_cycle);
      compare("coef_valid", coef_valid, wide_coef_valid, "core", core_cycle);
      compare("coef_job", coef_job, wide_coef_job, "core", core_cycle);
      compare("coef_last", coef_last, wide_coef_last, "core", core_cycle);
      compare("coef_index", coef_index, wide_coef_index, "core", core_cycle);
      if (coef_value_agreed || coef_valid !== 1'b0 || wide_coef_valid !== 1'b0) begin
        compare("coef_i", coef_i, wide_coef_i, "core", core_cycle);
        compare("coef_q", coef_q, wide_coef_q, "core", core_cycle);
      end

      // every register of the map
      compare("CONTROL", `GRADE_CORE.u_reg_file.enable, `WIDE_CORE.u_reg_file.enable, "core", core_cycle);
      compare("STATUS", `GRADE_CORE.u_reg_file.status, `WIDE_CORE.u_reg_file.status, "core", core_cycle);
      compare("STALL_LIMIT", `GRADE_CORE.u_reg_file.stall_limit, `WIDE_CORE.u_reg_file.stall_limit, "core", core_cycle);
      compare("DPD_LOAD", `GRADE_CORE.u_reg_file.dpd_load, `WIDE_CORE.u_reg_file.dpd_load, "core", core_cycle);
      compare("DPD_SCALE", `GRADE_CORE.u_reg_file.dpd_scale, `WIDE_CORE.u_reg_file.dpd_scale, "core", core_cycle);
      compare("PIM_LOAD", `GRADE_CORE.u_reg_file.pim_load, `WIDE_CORE.u_reg_file.pim_load, "core", core_cycle);
      compare("PIM_SCALE", `GRADE_CORE.u_reg_file.pim_scale, `WIDE_CORE.u_reg_file.pim_scale, "core", core_cycle);
      compare("ERROR", `GRADE_CORE.u_reg_file.error_flags, `WIDE_CORE.u_reg_file.error_flags, "core", core_cycle);
      compare("SATURATION", `GRADE_CORE.u_reg_file.saturation, `WIDE_CORE.u_reg_file.saturation, "core", core_cycle);
      compare("RESTARTS", `GRADE_CORE.u_reg_file.restarts, `WIDE_CORE.u_reg_file.restarts, "core", core_cycle);
      compare("DROPPED", `GRADE_CORE.u_reg_file.dropped, `WIDE_CORE.u_reg_file.dropped, "core", core_cycle);
      compare("SEQUENCE", `GRADE_CORE.u_reg_file.set_sequence, `WIDE_CORE.u_reg_file.set_sequence, "core", core_cycle);
      compare("ABANDONED", `GRADE_CORE.u_reg_file.abandoned, `WIDE_CORE.u_reg_file.abandoned, "core", core_cycle);

      // the pair counting, the request and capture_done are those of the grade
      compare("pair count", `GRADE_CORE.u_capture.count, `WIDE_CORE.u_capture.count, "core", core_cycle);
      compare("capture done", `GRADE_CORE.u_capture.capture_done, `WIDE_CORE.u_capture.capture_done, "core", core_cycle);
      compare("capture buffer free", `GRADE_CORE.u_capture.buffer_free, `WIDE_CORE.u_capture.buffer_free, "core", core_cycle);
      compare("replay read", `GRADE_CORE.u_capture.replay_read, `WIDE_CORE.u_capture.replay_read, "core", core_cycle);
    end
    if (core_mismatch)
      mismatch_cycles = mismatch_cycles + 1;
  end

  always @(negedge reg_clk) begin
    reg_mismatch = 1'b0;
    if (reg_reset_done)
      compare("register reset", `GRADE_CORE.reg_reset, `WIDE_CORE.reg_reset, "register", reg_cycle);
    if (reg_reset_done && reg_in_reset === 1'b0) begin
      reg_compared = reg_compared + 1;
      compare("reg_ack", reg_ack, wide_reg_ack, "register", reg_cycle);
      compare("reg_error", reg_error, wide_reg_error, "register", reg_cycle);
      compare("reg_rdata", reg_rdata, wide_reg_rdata, "register", reg_cycle);
    end
    if (reg_mismatch)
      mismatch_cycles = mismatch_cycles + 1;
  end

  // replay: a read of pair n issued in cycle t puts the pair on replay_pair from cycle t + 3
  int buffer_file = -1;
  int replay_pair_index = 0;
  int replays_checked = 0;
  longint replay_due_cycle [4];
  int replay_due_index [4];
  int replay_head = 0;
  int replay_tail = 0;

  int replay_errors [2] = '{0, 0};

  function automatic void check_replay(input int copy, input logic [63:0] pair, input int n);
    if (pair === vector_pair(buffer_file, n))
      return;
    replay_errors[copy] = replay_errors[copy] + 1;
    if (replay_errors[copy] <= 4)
      fail($sformatf("replay of pair %0d with %s gives %h, expected %h", n, copy_name(copy), pair, vector_pair(buffer_file, n)));
    else
      failures = failures + 1;
  endfunction

  always @(negedge core_clk) begin
    if (core_in_reset !== 1'b0 || !core_reset_done) begin
      replay_head = 0;
      replay_tail = 0;
    end else begin
      if (replay_head != replay_tail && replay_due_cycle[replay_head % 4] == core_cycle) begin
        if (buffer_file < 0)
          fail("replay with no complete capture in the buffer");
        else begin
          check_replay(GRADE, `GRADE_CORE.u_capture.replay_pair, replay_due_index[replay_head % 4]);
          check_replay(WIDE, `WIDE_CORE.u_capture.replay_pair, replay_due_index[replay_head % 4]);
        end
        replays_checked = replays_checked + 1;
        replay_head = replay_head + 1;
      end
      if (`WIDE_CORE.u_capture.replay_read === 1'b1) begin
        replay_pair_index = `WIDE_CORE.u_capture.replay_first === 1'b1 ? 0 : replay_pair_index + 1;
        if (replay_tail - replay_head >= 4)
          fail("more than four replay reads in flight");
        else begin
          replay_due_cycle[replay_tail % 4] = core_cycle + 3;
          replay_due_index[replay_tail % 4] = replay_pair_index;
          replay_tail = replay_tail + 1;
        end
      end
    end
  end

  // Strikes are read in the 128-bit copy: an abort in the cycle that it reaches the capture with
  // the request still up, a core reset in the first cycle of the synchronized reset, a restart in
  // the cycle after a matching cap_first was on the pins, when the count is not 0, and a register
  // reset in the core cycle in which reg_rst_n falls.
  bit strikes_armed = 1'b0;
  int strikes = 0;
  int strike_kind [STRIKES];
  int strike_pairs [STRIKES];
  longint strike_cycle [STRIKES];
  longint strike_access [STRIKES];
  longint strike_release [STRIKES];
  int strike_position [STRIKES];
  bit strike_store [STRIKES];
  bit strike_index_odd [STRIKES];
  bit strike_count_odd [STRIKES];
  logic [1:0] strike_enable_before [STRIKES];
  logic [1:0] strike_enable_at [STRIKES];
  bit wide_reset_before = 1'b1;
  bit matching_first_before = 1'b0;
  bit odd_count_intended = 1'b1;
  bit reg_pin_before = 1'b1;
  logic [1:0] enable_before = 2'b00;
  logic [1:0] enable_two_before = 2'b00;

  function automatic string kind_name(input int kind);
    case (kind)
      STRIKE_ABORT: return "abort";
      STRIKE_RESET: return "core reset";
      STRIKE_REG_RESET: return "register reset";
      default: return "restart";
    endcase
  endfunction

  function automatic void record_strike(input int kind);
    int pairs;
    pairs = int'(`WIDE_CORE.u_capture.count);
    if (strikes >= STRIKES) begin
      fail("more strikes than the bench keeps");
      return;
    end
    strike_kind[strikes] = kind;
    strike_pairs[strikes] = pairs;
    strike_cycle[strikes] = core_cycle;
    strike_access[strikes] = -1;
    strike_release[strikes] = -1;
    strike_position[strikes] = -1;
    strike_store[strikes] = `WIDE_CORE.u_capture.store === 1'b1;
    strike_index_odd[strikes] = `WIDE_CORE.u_capture.write_index[0] === 1'b1;
    strike_count_odd[strikes] = pairs % 2 == 1;
    strike_enable_before[strikes] = enable_two_before;
    strike_enable_at[strikes] = enable_before;
    strikes = strikes + 1;
    if (odd_count_intended && pairs % 2 == 0)
      fail($sformatf("%s in cycle %0d with %0d pairs stored, where an odd count is intended", kind_name(kind), core_cycle, pairs));
  endfunction

  always @(negedge core_clk) begin
    if (strikes_armed) begin
      if (`WIDE_CORE.reset === 1'b1 && wide_reset_before === 1'b0)
        record_strike(STRIKE_RESET);
      if (`WIDE_CORE.reset === 1'b0) begin
        if (`WIDE_CORE.u_capture.capture_abort === 1'b1 && `WIDE_CORE.u_capture.cap_req === 1'b1)
          record_strike(STRIKE_ABORT);
        if (matching_first_before && `WIDE_CORE.u_capture.count !== 10'd0)
          record_strike(STRIKE_RESTART);
      end
      if (reg_rst_n === 1'b0 && reg_pin_before)
        record_strike(STRIKE_REG_RESET);
    end

    // end of each reset, the first cycle without it
    for (int s = 0; s < strikes; s++)
      if (strike_release[s] < 0 && core_cycle > strike_cycle[s]
          && (strike_kind[s] == STRIKE_RESET && `WIDE_CORE.reset === 1'b0 || strike_kind[s] == STRIKE_REG_RESET && reg_rst_n === 1'b1))
        strike_release[s] = core_cycle;

    // first register access that reaches the core in or after the strike cycle
    if (`GRADE_CORE.u_reg_file.access_valid === 1'b1)
      for (int s = 0; s < strikes; s++)
        if (strike_access[s] < 0)
          strike_access[s] = core_cycle;
    wide_reset_before = `WIDE_CORE.reset === 1'b1;
    reg_pin_before = reg_rst_n !== 1'b0;
    enable_two_before = enable_before;
    enable_before = `GRADE_CORE.u_reg_file.enable;
    matching_first_before = cap_valid === 1'b1 && cap_first === 1'b1 && cap_req === 1'b1 && cap_id === cap_req_id;
  end


  // Capture bus as the interface specification gives it, from the pins alone. A pair on the pins
  // in cycle t is decided at the falling edge of cycle t + 1, when cap_req of that cycle is known.
  localparam int POSITION_EVEN = 0;
  localparam int POSITION_ODD = 1;
  localparam int POSITION_AFTER = 2;
  localparam int POSITION_HELD = 3;
  localparam int POSITIONS = 4;

  function automatic string position_name(input int position);
    case (position)
      POSITION_EVEN: return "even pair stored";
      POSITION_ODD: return "odd pair stored and word written";
      POSITION_AFTER: return "cycle after the word write";
      POSITION_HELD: return "pair held, no store";
      default: return "other";
    endcase
  endfunction

  int model_count = 0;
  bit model_accepting = 1'b0;
  int model_dropped = 0;
  int model_uncertain = 0;
  int model_restarts = 0;
  bit model_known = 1'b0;
  longint model_checked = 0;
  longint rise_cycle = -100;
  longint fall_cycle = -100;

  // the core cycles in which core_rst_n falls and rises
  always @(negedge core_rst_n)
    fall_cycle = core_cycle;

  always @(posedge core_rst_n)
    rise_cycle = core_cycle;

  // pins of the last eight cycles, and the number of each pair stored, -1 if none
  bit pin_valid [8];
  bit pin_first [8];
  logic [3:0] pin_id [8];
  bit pin_request [8];
  logic [3:0] pin_request_id [8];
  int pin_number [8];

  // after a core reset cap_req and coef_valid stay 0 until an enable is written
  bit request_held_low = 1'b0;
  bit core_reset_forbidden = 1'b0;
  int expected_dropped = 0;
  int expected_restarts = 0;
  longint last_pair_due = -1;

  task automatic decide_pair(input longint t, input bit request_next);
    int slot;
    bit uncertain;
    slot = int'(t % 8);
    pin_number[slot] = -1;
    uncertain = t >= rise_cycle + 1 && t <= rise_cycle + 4;
    if (!pin_valid[slot])
      return;
    if (pin_request[slot] && request_next && pin_first[slot]) begin
      model_accepting = pin_id[slot] == pin_request_id[slot];
      if (model_accepting) begin
        if (model_count != 0)
          model_restarts = model_restarts + 1;
        pin_number[slot] = 0;
        model_count = 1;
        return;
      end
    end else if (pin_request[slot] && request_next && model_accepting && model_count < 1024) begin
      pin_number[slot] = model_count;
      model_count = model_count + 1;
      if (model_count == 1024)
        last_pair_due = t + 2;
      return;
    end
    if (uncertain)
      model_uncertain = model_uncertain + 1;
    else
      model_dropped = model_dropped + 1;
  endtask

  // The strike position is read from the pins of cycles s - 2 to s + 1 and must agree with what
  // the 128-bit copy did in cycle s.
  task automatic classify_strike(input int s);
    int number_one_back;
    int number_two_back;
    int position;
    bit store;
    longint t;
    t = strike_cycle[s];
    number_one_back = pin_number[int'((t - 1) % 8)];
    number_two_back = pin_number[int'((t - 2) % 8)];
    position = -1;
    if (number_one_back >= 0)
      position = number_one_back % 2 == 0 ? POSITION_EVEN : POSITION_ODD;
    else if (!pin_valid[int'((t - 1) % 8)] && number_two_back >= 0)
      position = number_two_back % 2 == 0 ? POSITION_HELD : POSITION_AFTER;
    if (!pin_valid[int'(t % 8)] || !pin_valid[int'((t + 1) % 8)])
      position = -1;
    strike_position[s] = position;
    store = strike_store[s];
    case (position)
      POSITION_EVEN: if (!store || strike_index_odd[s])
        fail($sformatf("%s in cycle %0d: pair %0d stored by the pins, but the 128-bit copy stores %0b with an odd index %0b",
                       kind_name(strike_kind[s]), t, number_one_back, store, strike_index_odd[s]));
      POSITION_ODD: if (!store || !strike_index_odd[s])
        fail($sformatf("%s in cycle %0d: pair %0d stored by the pins, but the 128-bit copy stores %0b with an odd index %0b",
                       kind_name(strike_kind[s]), t, number_one_back, store, strike_index_odd[s]));
      POSITION_HELD: if (store || !strike_count_odd[s])
        fail($sformatf("%s in cycle %0d: pair %0d held by the pins, but the 128-bit copy stores %0b with an odd count %0b",
                       kind_name(strike_kind[s]), t, number_two_back, store, strike_count_odd[s]));
      POSITION_AFTER: if (store || strike_count_odd[s])
        fail($sformatf("%s in cycle %0d: word of pair %0d written by the pins, but the 128-bit copy stores %0b with an odd count %0b",
                       kind_name(strike_kind[s]), t, number_two_back, store, strike_count_odd[s]));
      default: ;
    endcase
  endtask

  always @(negedge core_clk) begin
    int slot;
    slot = int'(core_cycle % 8);
    // The pair before the first reset cycle is still decided, because the capture can store it
    // in that cycle, and so is the pair before the first cycle after the reset.
    if (core_reset_done) begin
      if (model_known && core_in_reset === 1'b0) begin
        if (!pin_request[int'((core_cycle - 1) % 8)] && cap_req === 1'b1) begin
          model_count = 0;
          model_accepting = 1'b0;
        end
        if (`GRADE_CORE.u_capture.count !== 10'(model_count)) begin
          fail($sformatf("pair count %0d in cycle %0d, the capture bus has given %0d", `GRADE_CORE.u_capture.count, core_cycle, model_count));
          model_count = int'(`GRADE_CORE.u_capture.count);
        end
        model_checked = model_checked + 1;
      end
      if (model_known || core_in_reset === 1'b0)
        decide_pair(core_cycle - 1, cap_req === 1'b1);
    end
    if (!core_reset_done || core_in_reset !== 1'b0) begin
      model_count = 0;
      model_accepting = 1'b0;
      model_dropped = 0;
      model_uncertain = 0;
      model_restarts = 0;
      model_known = 1'b0;
      last_pair_due = -1;
    end else
      model_known = 1'b1;
    if (last_pair_due == core_cycle) begin
      if (cap_req !== 1'b0)
        fail($sformatf("cap_req is still 1 in cycle %0d, two cycles after the 1024th pair", core_cycle));
      last_pair_due = -1;
    end

    pin_valid[slot] = cap_valid === 1'b1;
    pin_first[slot] = cap_first === 1'b1;
    pin_id[slot] = cap_id;
    pin_request[slot] = cap_req === 1'b1;
    pin_request_id[slot] = cap_req_id;
    pin_number[slot] = -1;

    for (int k = 0; k < strikes; k++) begin
      if (strike_cycle[k] == core_cycle - 1 && strike_position[k] < 0) begin
        classify_strike(k);

        // An abort or disable reaches the capture in cycle c + 1, where c is the first cycle in
        // which CONTROL holds the cleared enable, and cap_req is 0 from c + 2, before reg_ack.
        if (strike_kind[k] == STRIKE_ABORT && !odd_count_intended) begin
          if (strike_enable_before[k][`GRADE_CORE.cap_job] !== 1'b1 || strike_enable_at[k][`GRADE_CORE.cap_job] !== 1'b0)
            fail($sformatf("abort in cycle %0d with CONTROL %b and then %b in the two cycles before", core_cycle - 1,
                           strike_enable_before[k], strike_enable_at[k]));
          if (cap_req !== 1'b0 || reg_ack !== 1'b0)
            fail($sformatf("cap_req %b and reg_ack %b in cycle %0d, two cycles after CONTROL was cleared", cap_req, reg_ack,
                           core_cycle));
        end
      end

      // cap_req is 0 from the third core edge after the fall of core_rst_n, the fourth if the
      // synchronizer resolves late
      if (strike_kind[k] == STRIKE_RESET && strike_cycle[k] == core_cycle - 1) begin
        if (strike_cycle[k] - fall_cycle < 2 || strike_cycle[k] - fall_cycle > 3)
          fail($sformatf("core reset acts in cycle %0d, %0d cycles after the fall of core_rst_n", strike_cycle[k],
                         strike_cycle[k] - fall_cycle));
        request_held_low = 1'b1;
      end
    end
    if (core_reset_forbidden && core_in_reset !== 1'b0)
      fail($sformatf("the core is in reset in cycle %0d, during a case with register resets alone", core_cycle));
    if (request_held_low && `GRADE_CORE.u_reg_file.enable !== 2'b00 && core_in_reset === 1'b0)
      request_held_low = 1'b0;
    if (request_held_low && (cap_req !== 1'b0 || coef_valid !== 1'b0))
      fail($sformatf("cap_req %b and coef_valid %b in cycle %0d, after a core reset and before an enable", cap_req, coef_valid,
                     core_cycle));
  end

  task automatic check_model_counters(input string what);
    logic [31:0] value;
    reg_read(DROPPED, value);
    if (value < model_dropped || value > model_dropped + model_uncertain)
      fail($sformatf("%s: DROPPED reads %0d, the capture bus has dropped %0d and %0d more in the first cycles after a reset",
                     what, value, model_dropped, model_uncertain));
    reg_expect(RESTARTS, 32'hFFFF_FFFF, model_restarts, $sformatf("%s: RESTARTS against the capture bus", what));
    expected_dropped = int'(value);
    expected_restarts = model_restarts;
  endtask

  // the register port outputs are 0 from the third reg_clk edge after reg_rst_n falls, the
  // fourth if the synchronizer resolves late
  int reg_low_edges = 0;

  always @(posedge reg_clk)
    reg_low_edges <= reg_rst_n === 1'b0 ? reg_low_edges + 1 : 0;

  always @(negedge reg_clk)
    if (reg_low_edges >= 4 && {reg_ack, reg_error, reg_rdata, wide_reg_ack, wide_reg_error, wide_reg_rdata} !== 68'd0)
      fail($sformatf("reg_ack %b reg_error %b reg_rdata %h after %0d register edges of reset", reg_ack, reg_error, reg_rdata,
                     reg_low_edges));

  // coefficient consumer
  int ready_percent = 75;

  always @(posedge core_clk) begin
    #(CORE_DRIVE_NS);
    ready_state = ready_state ^ (ready_state << 13);
    ready_state = ready_state ^ (ready_state >> 17);
    ready_state = ready_state ^ (ready_state << 5);
    coef_ready = ready_state % 100 < ready_percent;
  end

  // coefficient monitor, for each copy against the vector
  int set_file = -1;
  int sets_seen [2] = '{0, 0};
  int set_index [2] = '{0, 0};
  int coefficients_checked [2] = '{0, 0};
  longint first_valid_cycle [2] = '{-1, -1};

  function automatic void watch_coefficient(input int copy, input logic valid, input logic job, input logic [4:0] index,
                                            input logic last, input logic [31:0] value);
    logic [31:0] expected;
    int n;
    if (valid !== 1'b1)
      return;
    n = set_index[copy];
    if (first_valid_cycle[copy] < 0)
      first_valid_cycle[copy] = core_cycle;
    if (set_file < 0) begin
      fail($sformatf("coef_valid with %s while no set is expected", copy_name(copy)));
      return;
    end
    if (coef_ready !== 1'b1)
      return;
    expected = vector_word(set_file, 2056 + n);
    if (job !== (vector_job(set_file) == PIM) || index !== n[4:0] || last !== (n == 19))
      fail($sformatf("transfer with %s of job type %b index %0d last %b, expected job type %0d index %0d", copy_name(copy), job,
                     index, last, vector_job(set_file), n));
    if (value !== expected)
      fail($sformatf("%s coefficient %0d with %s: I %0d Q %0d, expected I %0d Q %0d", file_names[set_file], n, copy_name(copy),
                     $signed(value[31:16]), $signed(value[15:0]), $signed(expected[31:16]), $signed(expected[15:0])));
    else
      coefficients_checked[copy] = coefficients_checked[copy] + 1;
    set_index[copy] = n == 19 ? 0 : n + 1;
    if (n == 19)
      sets_seen[copy] = sets_seen[copy] + 1;
  endfunction

  always @(negedge core_clk) begin
    if (core_in_reset !== 1'b0 || !core_reset_done)
      set_index = '{0, 0};
    else begin
      watch_coefficient(GRADE, coef_valid, coef_job, coef_index, coef_last, {coef_i, coef_q});
      watch_coefficient(WIDE, wide_coef_valid, wide_coef_job, wide_coef_index, wide_coef_last, {wide_coef_i, wide_coef_q});
    end
  end

  // register port master
  realtime port_ready_at = 0.0;
  bit port_busy = 1'b0;
  int reg_ack_edges = 0;
  realtime reg_edge_time = 0.0;

  always @(posedge reg_clk)
    reg_edge_time = $realtime;

  // The request is raised at the next drive point, a while after a register edge, or at once
  // when the caller has set port_ready_at to the present.
  task automatic reg_access(input bit write, input logic [9:0] address, input logic [31:0] data, output logic [31:0] rdata,
                            output bit error, output bit ended);
    int waited;
    if (port_busy)
      fail("bench order: two register accesses at once");
    port_busy = 1'b1;
    if ($realtime <= port_ready_at)
      #(port_ready_at - $realtime);
    else begin
      @(posedge reg_clk);
      #(REG_DRIVE_NS);
    end
    reg_addr = address;
    reg_write = write;
    reg_wdata = data;
    reg_req = 1'b1;
    ended = 1'b0;
    rdata = 32'd0;
    error = 1'b0;
    waited = 0;
    while (!ended && waited < 100) begin
      @(posedge reg_clk);
      #0.1;
      waited = waited + 1;
      if (reg_ack === 1'b1) begin
        ended = 1'b1;
        rdata = reg_rdata;
        error = reg_error;
        reg_ack_edges = waited - 1;
      end
    end
    if (!ended)
      fail($sformatf("no reg_ack for the %s of %h within 100 register cycles", write ? "write" : "read", address));
    #(REG_DRIVE_NS - 0.1);
    reg_req = 1'b0;
    waited = 0;
    while (reg_ack !== 1'b0 && waited < 100) begin
      @(posedge reg_clk);
      #0.1;
      waited = waited + 1;
    end
    if (reg_ack !== 1'b0)
      fail($sformatf("reg_ack stays high after the request of %h fell", address));
    #(REG_DRIVE_NS - 0.1);
    port_ready_at = $realtime;
    port_busy = 1'b0;
  endtask

  task automatic reg_read(input logic [9:0] address, output logic [31:0] value);
    bit error;
    bit ended;
    reg_access(1'b0, address, 32'd0, value, error, ended);
    if (ended && error)
      fail($sformatf("read of %h ended with reg_error", address));
  endtask

  task automatic reg_write_word(input logic [9:0] address, input logic [31:0] value);
    logic [31:0] rdata;
    bit error;
    bit ended;
    reg_access(1'b1, address, value, rdata, error, ended);
    if (ended && error)
      fail($sformatf("write of %h to %h ended with reg_error", value, address));
  endtask

  task automatic reg_expect(input logic [9:0] address, input logic [31:0] mask, input logic [31:0] expected, input string what);
    logic [31:0] value;
    reg_read(address, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("%s: register %h reads %h, expected %h (mask %h)", what, address, value, expected, mask));
  endtask

  // front end
  int rate_accumulator = 0;
  longint last_pair_cycle = -1;
  logic [3:0] last_request_id = 4'd0;

  int bus_phase = 0;

  task automatic pair_slot(input int pace);
    bit found;
    found = 1'b0;
    while (!found) begin
      @(posedge core_clk);
      #(CORE_DRIVE_NS);
      bus_phase = bus_phase + 1;
      case (pace)
        PACE_FULL: found = 1'b1;
        PACE_WORDS: found = WORD_SLOTS[bus_phase % 8];
        PACE_RANDOM: found = next_random() % 4 != 0;
        default: begin
          rate_accumulator = rate_accumulator + 49152;
          if (rate_accumulator >= 110000) begin
            rate_accumulator = rate_accumulator - 110000;
            found = 1'b1;
          end
        end
      endcase
      if (!found) begin
        cap_valid = 1'b0;
        cap_first = 1'b0;
        {cap_basis_i, cap_basis_q, cap_target_i, cap_target_q} = {next_random(), next_random()};
      end
    end
  endtask

  // With burst_at_once the caller is at a drive point and the first pair goes in this cycle.
  bit burst_at_once = 1'b0;

  task automatic send_burst(input int source, input logic [3:0] id, input int count, input bit marked, input int pace);
    rate_accumulator = 0;
    bus_phase = -1;
    for (int n = 0; n < count; n++) begin
      if (n == 0 && burst_at_once)
        bus_phase = 0;
      else
        pair_slot(pace);
      cap_valid = 1'b1;
      cap_first = marked && n == 0;
      cap_id = id;
      if (source == JUNK)
        {cap_basis_i, cap_basis_q, cap_target_i, cap_target_q} = {next_random(), next_random()};
      else
        {cap_basis_i, cap_basis_q, cap_target_i, cap_target_q} = vector_pair(source, n);
      last_pair_cycle = core_cycle;
    end
    @(posedge core_clk);
    #(CORE_DRIVE_NS);
    cap_valid = 1'b0;
    cap_first = 1'b0;
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  // the request numbers count up from 1 after a core reset
  task automatic wait_request(input int job, output logic [3:0] id);
    int waited;
    waited = 0;
    @(negedge core_clk);
    while (cap_req !== 1'b1 && waited < 400) begin
      @(negedge core_clk);
      waited = waited + 1;
    end
    id = cap_req_id;
    if (cap_req !== 1'b1)
      fail($sformatf("no capture request of job type %0d within 400 cycles", job));
    else if (cap_job !== job[0] || cap_req_id !== last_request_id + 4'd1)
      fail($sformatf("capture request of job type %b with number %0d, expected job type %0d with number %0d", cap_job,
                     cap_req_id, job, last_request_id + 4'd1));
    last_request_id = id;
  endtask

  // setup and checks
  int lanes = 0;

  task automatic check_capability();
    logic [31:0] value;
    reg_read(CAPABILITY, value);
    lanes = int'(value[7:0]);
    if (value[31:16] !== 16'h0ACE || lanes < 4 || lanes > 6 || int'(value[15:8]) != (230 + lanes - 1) / lanes)
      fail($sformatf("CAPABILITY reads %h", value));
  endtask

  function automatic longint job_latency(input int lane_count);
    case (lane_count)
      4: return 71296;
      5: return 58849;
      6: return 51661;
      default: return -1;
    endcase
  endfunction

  task automatic program_setup(input int file);
    logic [9:0] load_address;
    logic [9:0] scale_address;
    logic [31:0] scale;
    load_address = vector_job(file) == DPD ? DPD_LOAD : PIM_LOAD;
    scale_address = vector_job(file) == DPD ? DPD_SCALE : PIM_SCALE;
    scale = vector_word(file, 3) & 32'h0000_003F;
    reg_write_word(load_address, vector_word(file, 2));
    reg_write_word(scale_address, scale);
    reg_expect(load_address, 32'hFFFF_FFFF, vector_word(file, 2), "load readback");
    reg_expect(scale_address, 32'h0000_003F, scale, "scale readback");
  endtask

  task automatic power_on();
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    #(2.0 * reset_min_ns);
    reg_rst_n = 1'b1;
    #3.3;
    core_rst_n = 1'b1;
    repeat (12) @(posedge reg_clk);
  endtask

  function automatic int counts_of_trial(input int k);
    case (k)
      0: return 1;
      1: return 3;
      2: return 511;
      3: return 513;
      default: return 1023;
    endcase
  endfunction

  function automatic int pace_of_trial(input int k);
    return k % 3 == 0 ? PACE_RATE : k % 3 == 1 ? PACE_FULL : PACE_RANDOM;
  endfunction

  // Reads while the complete burst is sent. STATUS shows the capture for as long as the burst
  // runs at the acknowledge, and DROPPED does not move.
  bit burst_running = 1'b0;
  int capture_reads = 0;

  task automatic read_during_capture();
    logic [31:0] value;
    capture_reads = 0;
    while (burst_running) begin
      if (capture_reads % 2 == 0) begin
        reg_read(STATUS, value);
        if (burst_running && value !== 32'h0000_0001)
          fail($sformatf("STATUS reads %h during the complete capture, expected 1", value));
        else if ((value & 32'h0000_033C) !== 32'd0)
          fail($sformatf("STATUS reads %h at the end of the complete capture", value));
      end else
        reg_expect(DROPPED, 32'hFFFF_FFFF, expected_dropped, "DROPPED during the complete capture");
      capture_reads = capture_reads + 1;
    end
  endtask

  // the complete capture, the job and the readback of its set
  task automatic complete_job(input int file, input logic [3:0] id);
    buffer_file = file;
    set_file = file;
    first_valid_cycle = '{-1, -1};
    burst_running = 1'b1;
    fork
      begin
        send_burst(file, id, 1024, 1'b1, PACE_RATE);
        strikes_armed = 1'b0;
        burst_running = 1'b0;
      end
      read_during_capture();
    join
    note($sformatf("%0d register reads during the complete capture", capture_reads));
    finish_job(file);
  endtask

  // the set of the complete capture, its latency and its readback
  task automatic finish_job(input int file);
    int job;
    int waited;
    longint latency;
    job = vector_job(file);
    waited = 0;
    while ((sets_seen[GRADE] < 1 || sets_seen[WIDE] < 1) && waited < 80000) begin
      @(posedge core_clk);
      waited = waited + 1;
    end
    for (int copy = 0; copy < 2; copy++) begin
      latency = first_valid_cycle[copy] - last_pair_cycle;
      note($sformatf("first coef_valid with %s %0d cycles after the 1024th pair", copy_name(copy), latency));
      if (sets_seen[copy] < 1)
        fail($sformatf("no complete set of %s with %s within 80000 cycles of its 1024th pair", file_names[file], copy_name(copy)));
      else if (latency != job_latency(lanes))
        fail($sformatf("first coef_valid with %s %0d cycles after the 1024th pair, expected %0d at %0d lanes", copy_name(copy),
                       latency, job_latency(lanes), lanes));
    end
    reg_write_word(CONTROL, 32'd0);
    repeat (12) @(posedge reg_clk);

    reg_expect(STATUS, 32'h0000_033F, 32'h0000_0100 << job, "STATUS after the job");
    reg_expect(SEQUENCE, 32'hFFFF_FFFF, 32'd1, "SEQUENCE after the job");
    reg_expect(ERROR, 32'h0000_0001, 32'd0, "ERROR after the job");
    reg_expect(RESTARTS, 32'hFFFF_FFFF, expected_restarts, "RESTARTS after the job");
    reg_expect(DROPPED, 32'hFFFF_FFFF, expected_dropped, "DROPPED after the job");
    check_model_counters("after the job");
    reg_expect(10'h228 + 10'(job * 64), 32'hFFFF_FFFF, 32'd1, "SET_SEQ after the job");
    for (int k = 0; k < 20; k++) begin
      reg_expect(10'h200 + 10'(job * 64 + 2 * k), 32'hFFFF_FFFF, coefficient_register(file, k, 0), $sformatf("COEF_I of coefficient %0d", k));
      reg_expect(10'h201 + 10'(job * 64 + 2 * k), 32'hFFFF_FFFF, coefficient_register(file, k, 1), $sformatf("COEF_Q of coefficient %0d", k));
    end
    for (int copy = 0; copy < 2; copy++)
      if (sets_seen[copy] != 1)
        fail($sformatf("%0d sets with %s, expected one", sets_seen[copy], copy_name(copy)));
  endtask

  // capture abort: the capturing type's enable is cleared while the other type is enabled in the
  // same write, so the other type's capture starts on the freed buffer at once. At the ports an
  // abort exists only as this clear, the same mechanism as a job disable.
  task automatic run_abort(output int file);
    logic [3:0] id;
    int job;
    file = PIM_RANDOM_0;
    require_file(file, PIM);
    power_on();
    check_capability();
    program_setup(file);
    reg_write_word(CONTROL, 32'd1);
    wait_request(DPD, id);
    job = DPD;

    strikes_armed = 1'b1;
    for (int k = 0; k < 5; k++) begin
      if (k % 2 == 1) begin
        send_burst(JUNK, id, 2, 1'b0, PACE_RANDOM);
        expected_dropped = expected_dropped + 2;
      end
      send_burst(JUNK, id, counts_of_trial(k), 1'b1, pace_of_trial(k));
      wait_cycles(4);
      reg_write_word(CONTROL, job == DPD ? 32'd2 : 32'd1);
      reg_expect(DROPPED, 32'hFFFF_FFFF, expected_dropped, "first access after the abort");

      // late pairs of the aborted burst
      send_burst(JUNK, id, 3, 1'b0, PACE_FULL);
      expected_dropped = expected_dropped + 3;
      job = 1 - job;
      wait_request(job, id);
    end
    strikes_armed = 1'b0;

    complete_job(file, id);
  endtask

  // job disable: both enables cleared, so the block goes idle, and a type enabled again later
  task automatic run_disable(output int file);
    logic [3:0] id;
    int job;
    file = DPD_RANDOM_1;
    require_file(file, DPD);
    power_on();
    check_capability();
    program_setup(file);

    strikes_armed = 1'b1;
    for (int k = 0; k < 5; k++) begin
      job = k % 2 == 0 ? DPD : PIM;
      if (k == 4)
        reg_write_word(STALL_LIMIT, 32'd500);
      reg_write_word(CONTROL, 32'd1 << job);
      wait_request(job, id);
      send_burst(JUNK, id, counts_of_trial(k), 1'b1, pace_of_trial(k));
      wait_cycles(4);
      if (k == 4)
        reg_expect(STATUS, 32'hFFFF_FFFF, 32'h0000_0011, "STATUS of a capture stalled before its disable");
      reg_write_word(CONTROL, 32'd0);
      if (cap_req !== 1'b0)
        fail("cap_req is still 1 after reg_ack of the disable");
      reg_expect(STATUS, 32'hFFFF_FFFF, 32'd0, "first access after the disable");

      // pairs with no request
      send_burst(JUNK, id, 2, 1'b0, PACE_FULL);
      expected_dropped = expected_dropped + 2;
      reg_expect(DROPPED, 32'hFFFF_FFFF, expected_dropped, "DROPPED after the disable");
      if (k == 4)
        reg_write_word(STALL_LIMIT, STALL_LIMIT_RESET);
    end
    strikes_armed = 1'b0;

    reg_write_word(CONTROL, 32'd1);
    wait_request(DPD, id);
    complete_job(file, id);
  endtask

  // Core reset at its minimum length, released just after a register edge, and a register access
  // first sampled at edge 1 to 4 after the release, counting from the first edge after it.
  task automatic reset_trial(input int edge_number, input bit write_probe);
    logic [31:0] rdata;
    bit error;
    bit ended;
    int periods;
    @(posedge reg_clk);
    #(REG_DRIVE_NS);
    core_rst_n = 1'b0;
    periods = int'($ceil(reset_min_ns / REG_PERIOD_NS));
    #(periods * REG_PERIOD_NS);
    core_rst_n = 1'b1;
    last_request_id = 4'd0;
    expected_dropped = 0;
    expected_restarts = 0;
    repeat (edge_number - 1) @(posedge reg_clk);
    if (edge_number > 1)
      #(REG_DRIVE_NS);
    port_ready_at = $realtime;
    if (write_probe)
      reg_access(1'b1, STALL_LIMIT, 32'h0000_0ACE, rdata, error, ended);
    else
      reg_access(1'b0, edge_number % 2 == 0 ? DROPPED : STATUS, 32'd0, rdata, error, ended);
    if (!ended)
      fail($sformatf("access at edge %0d after the core reset got no reg_ack", edge_number));
    else if (edge_number == 1 && (error !== 1'b1 || rdata !== 32'd0))
      fail($sformatf("access at edge 1 after the core reset: reg_error %b, data %h, expected an error with data 0", error, rdata));
    else if (edge_number >= 4 && error !== 1'b0)
      fail($sformatf("access at edge %0d after the core reset ended with reg_error", edge_number));
    else if (rdata !== 32'd0)
      fail($sformatf("access at edge %0d after the core reset reads %h, expected 0", edge_number, rdata));
    note($sformatf("access at edge %0d after the core reset: reg_error %b", edge_number, error));
    reg_expect(STALL_LIMIT, 32'hFFFF_FFFF, write_probe && !error ? 32'h0000_0ACE : STALL_LIMIT_RESET, "STALL_LIMIT after the core reset");
    reg_expect(CONTROL, 32'hFFFF_FFFF, 32'd0, "CONTROL after the core reset");
    reg_expect(STATUS, 32'hFFFF_FFFF, 32'd0, "STATUS after the core reset");
    if (write_probe && !error)
      reg_write_word(STALL_LIMIT, STALL_LIMIT_RESET);
  endtask

  task automatic run_reset(output int file);
    logic [3:0] id;
    int job;
    int edge_number [5];
    edge_number = '{1, 2, 3, 4, 1};
    file = PIM_RANDOM_1;
    require_file(file, PIM);
    power_on();
    check_capability();

    strikes_armed = 1'b1;
    for (int k = 0; k < 5; k++) begin
      job = k % 2 == 0 ? DPD : PIM;
      reg_write_word(CONTROL, 32'd1 << job);
      wait_request(job, id);
      send_burst(JUNK, id, counts_of_trial(k), 1'b1, pace_of_trial(k));
      wait_cycles(4);
      reset_trial(edge_number[k], k == 4);
    end
    strikes_armed = 1'b0;

    program_setup(file);
    reg_write_word(CONTROL, 32'd2);
    wait_request(PIM, id);
    complete_job(file, id);
  endtask

  // Restarts, each after an odd count. In the sweep a read is raised and the restart pair
  // follows it after 0 to SWEEP - 1 cycles, so that some read reaches the core in the first
  // cycle after its restart.
  localparam int SWEEP = 24;

  bit probe_done = 1'b0;

  task automatic restart_probe(input int delay, input int restarts_before);
    logic [31:0] value;
    bit error;
    bit ended;
    reg_access(1'b0, delay % 2 == 0 ? STATUS : RESTARTS, 32'd0, value, error, ended);
    if (!ended || error)
      fail($sformatf("read during the restart after %0d cycles: ended %b, reg_error %b", delay, ended, error));
    else if (delay % 2 == 0 && value !== 32'h0000_0001)
      fail($sformatf("STATUS reads %h at the restart after %0d cycles, expected 1", value, delay));
    else if (delay % 2 == 1 && value != restarts_before && value != restarts_before + 1)
      fail($sformatf("RESTARTS reads %0d at the restart after %0d cycles, expected %0d or %0d", value, delay, restarts_before,
                     restarts_before + 1));
    probe_done = 1'b1;
  endtask

  // a read raised at a register drive point, and a restart burst delay cycles later
  task automatic restart_with_probe(input int delay, input logic [3:0] id, input int count, input int pace);
    @(posedge reg_clk);
    #(REG_DRIVE_NS);
    port_ready_at = $realtime;
    probe_done = 1'b0;
    fork
      restart_probe(delay, expected_restarts);
    join_none
    #0.01;
    wait_cycles(delay);
    send_burst(JUNK, id, count, 1'b1, pace);
    expected_restarts = expected_restarts + 1;
    wait (probe_done);
  endtask

  task automatic run_restart(output int file);
    logic [3:0] id;
    file = DPD_RANDOM_0;
    require_file(file, DPD);
    power_on();
    check_capability();
    program_setup(file);
    reg_write_word(CONTROL, 32'd1);
    wait_request(DPD, id);

    strikes_armed = 1'b1;
    send_burst(JUNK, id, 1, 1'b1, PACE_FULL);
    for (int delay = 0; delay < SWEEP; delay++)
      restart_with_probe(delay, id, delay % 2 == 0 ? 3 : 1, PACE_FULL);
    reg_expect(RESTARTS, 32'hFFFF_FFFF, expected_restarts, "RESTARTS after the sweep");
    restart_with_probe(8, id, 511, PACE_RANDOM);

    // a burst with another request number is dropped, and the count is kept for the next restart
    send_burst(JUNK, id + 4'd5, 4, 1'b1, PACE_FULL);
    expected_dropped = expected_dropped + 4;
    restart_with_probe(9, id, 513, PACE_RATE);
    restart_with_probe(10, id, 1023, PACE_FULL);
    reg_expect(STATUS, 32'hFFFF_FFFF, 32'h0000_0001, "STATUS before the last restart");

    // the complete burst restarts after 1023 pairs
    expected_restarts = expected_restarts + 1;
    complete_job(file, id);
  endtask

  // Front end of the mid-burst cases. It answers each request in its first cycle and keeps
  // sending in PACE_WORDS until it sees cap_req low at the drive point before, so that pairs are
  // on the bus in the cycle in which a strike acts and in the next.
  localparam int TRIALS = 40;

  bit answering = 1'b0;
  bit answer_in_burst = 1'b0;
  int answer_job = DPD;
  int answer_pairs = 0;
  int answers = 0;

  task automatic drive_junk(input bit first);
    cap_valid = 1'b1;
    cap_first = first;
    {cap_basis_i, cap_basis_q, cap_target_i, cap_target_q} = {next_random(), next_random()};
  endtask

  task automatic drive_idle();
    cap_valid = 1'b0;
    cap_first = 1'b0;
  endtask

  task automatic answer_requests();
    bit request_before;
    request_before = 1'b0;
    answer_in_burst = 1'b0;
    while (answering) begin
      @(posedge core_clk);
      #(CORE_DRIVE_NS);
      if (answer_in_burst && !request_before) begin
        answer_in_burst = 1'b0;
        drive_idle();
      end
      if (!answer_in_burst && answering && cap_req === 1'b1 && !request_before) begin
        if (cap_job !== answer_job[0] || cap_req_id !== last_request_id + 4'd1)
          fail($sformatf("capture request of job type %b with number %0d, expected job type %0d with number %0d", cap_job,
                         cap_req_id, answer_job, last_request_id + 4'd1));
        last_request_id = cap_req_id;
        answer_in_burst = 1'b1;
        answer_pairs = 1;
        answers = answers + 1;
        bus_phase = 0;
        cap_id = cap_req_id;
        drive_junk(1'b1);
      end else if (answer_in_burst) begin
        bus_phase = bus_phase + 1;
        if (WORD_SLOTS[bus_phase % 8] && answer_pairs < 1023) begin
          drive_junk(1'b0);
          answer_pairs = answer_pairs + 1;
        end else
          drive_idle();
      end
      request_before = cap_req === 1'b1;
    end
    if (answer_in_burst)
      drive_idle();
    answer_in_burst = 1'b0;
  endtask

  function automatic bit positions_struck(input int kind);
    bit found [POSITIONS];
    found = '{default: 1'b0};
    for (int s = 0; s < strikes; s++)
      if (strike_kind[s] == kind && strike_position[s] >= 0)
        found[strike_position[s]] = 1'b1;
    for (int p = 0; p < POSITIONS; p++)
      if (!found[p])
        return 1'b0;
    return 1'b1;
  endfunction

  // the drive point of the next cycle in which the burst is at the given phase of WORD_SLOTS
  task automatic wait_phase(input int phase, ref bit running);
    do begin
      @(posedge core_clk);
      #(CORE_DRIVE_NS + 0.01);
    end while (running && bus_phase % 8 != phase);
  endtask

  // abort: the capturing type's enable is cleared and the other type's set in one write
  task automatic run_abort_word(output int file);
    int job;
    int trial;
    logic [3:0] id;
    file = PIM_RANDOM_0;
    require_file(file, PIM);
    power_on();
    check_capability();
    program_setup(file);

    answering = 1'b1;
    answer_job = DPD;
    fork
      answer_requests();
    join_none
    strikes_armed = 1'b1;
    reg_write_word(CONTROL, 32'd1);
    job = DPD;
    trial = 0;
    while (trial < 8 || (!positions_struck(STRIKE_ABORT) && trial < TRIALS)) begin
      wait (answer_in_burst && answer_pairs >= 24);
      wait_cycles(next_random() % 96);
      answer_job = 1 - job;
      reg_write_word(CONTROL, job == DPD ? 32'd2 : 32'd1);
      check_model_counters("first access after the abort");
      reg_expect(STATUS, 32'hFFFF_FFFF, 32'h0000_0001, "STATUS after the abort");
      if (answers != trial + 2)
        fail($sformatf("%0d requests answered after %0d aborts", answers, trial + 1));
      job = 1 - job;
      trial = trial + 1;
    end
    strikes_armed = 1'b0;
    answering = 1'b0;
    wait (!answer_in_burst);

    reg_write_word(CONTROL, 32'd0);
    check_model_counters("after the aborts");
    reg_write_word(CONTROL, 32'd2);
    wait_request(PIM, id);
    complete_job(file, id);
  endtask

  // disable: both enables cleared, read back at once, and the next type enabled
  task automatic run_disable_word(output int file);
    int job;
    int trial;
    logic [3:0] id;
    file = DPD_RANDOM_1;
    require_file(file, DPD);
    power_on();
    check_capability();
    program_setup(file);

    answering = 1'b1;
    fork
      answer_requests();
    join_none
    strikes_armed = 1'b1;
    trial = 0;
    while (trial < 8 || (!positions_struck(STRIKE_ABORT) && trial < TRIALS)) begin
      job = trial % 2 == 0 ? DPD : PIM;
      answer_job = job;
      reg_write_word(CONTROL, 32'd1 << job);
      wait (answer_in_burst && answer_pairs >= 24);
      wait_cycles(next_random() % 96);
      reg_write_word(CONTROL, 32'd0);
      if (cap_req !== 1'b0)
        fail("cap_req is still 1 after reg_ack of the disable");
      reg_expect(STATUS, 32'hFFFF_FFFF, 32'd0, "first access after the disable");
      check_model_counters("after the disable");
      trial = trial + 1;
    end
    strikes_armed = 1'b0;
    answering = 1'b0;
    wait (!answer_in_burst);

    reg_write_word(CONTROL, 32'd1);
    wait_request(DPD, id);
    complete_job(file, id);
  endtask

  // Core reset at its minimum length, aimed two cycles ahead of the cycle position because the
  // synchronizer takes two edges. The register access is first sampled at edge 2 after the rise,
  // and eight pairs follow from the first core cycle after it.
  task automatic loose_pairs(input int count);
    for (int n = 0; n < count; n++) begin
      @(posedge core_clk);
      #(CORE_DRIVE_NS);
      drive_junk(1'b0);
    end
    @(posedge core_clk);
    #(CORE_DRIVE_NS);
    drive_idle();
  endtask

  task automatic run_reset_word(output int file);
    int job;
    int trial;
    int reset_phase [4];
    logic [3:0] id;
    logic [31:0] rdata;
    bit error;
    bit ended;
    reset_phase = '{0, 1, 4, 5};
    file = PIM_RANDOM_1;
    require_file(file, PIM);
    power_on();
    check_capability();

    answering = 1'b1;
    fork
      answer_requests();
    join_none
    strikes_armed = 1'b1;
    trial = 0;
    while (trial < 8 || (!positions_struck(STRIKE_RESET) && trial < TRIALS)) begin
      job = trial % 2 == 0 ? DPD : PIM;
      answer_job = job;
      reg_write_word(CONTROL, 32'd1 << job);
      wait (answer_in_burst && answer_pairs >= 24 + trial);
      wait_phase(reset_phase[trial % 4], answer_in_burst);
      core_rst_n = 1'b0;
      last_request_id = 4'd0;
      #(reset_min_ns);
      core_rst_n = 1'b1;

      fork
        loose_pairs(8);
        begin
          @(posedge reg_clk);
          #(REG_DRIVE_NS);
          port_ready_at = $realtime;
          reg_access(1'b1, STALL_LIMIT, 32'h0000_0ACE, rdata, error, ended);
        end
      join
      if (!ended)
        fail("write at edge 2 after the core reset got no reg_ack");
      else if (error && (rdata !== 32'd0 || reg_ack_edges != 1))
        fail($sformatf("write at edge 2 after the core reset: reg_error with data %h after edge %0d, expected data 0 after edge 1",
                       rdata, reg_ack_edges));
      else if (!error && (reg_ack_edges < 4 || reg_ack_edges > 5))
        fail($sformatf("write at edge 2 after the core reset served with reg_ack after edge %0d, expected 4 to 5", reg_ack_edges));
      note($sformatf("write at edge 2 after the core reset: reg_error %b, reg_ack after edge %0d", error, reg_ack_edges));

      check_model_counters("after the core reset");
      reg_expect(STALL_LIMIT, 32'hFFFF_FFFF, error ? STALL_LIMIT_RESET : 32'h0000_0ACE, "STALL_LIMIT after the write at edge 2");
      reg_expect(CONTROL, 32'hFFFF_FFFF, 32'd0, "CONTROL after the core reset");
      reg_expect(STATUS, 32'hFFFF_FFFF, 32'd0, "STATUS after the core reset");
      reg_expect(SEQUENCE, 32'hFFFF_FFFF, 32'd0, "SEQUENCE after the core reset");
      if (!error)
        reg_write_word(STALL_LIMIT, STALL_LIMIT_RESET);
      trial = trial + 1;
    end
    strikes_armed = 1'b0;
    answering = 1'b0;
    wait (!answer_in_burst);

    program_setup(file);
    reg_write_word(CONTROL, 32'd2);
    wait_request(PIM, id);
    complete_job(file, id);
  endtask

  // Register reset at its minimum length in each cycle position of the complete capture. The
  // core must not see it, and a read raised at once after the rise is served normally.
  task automatic run_reg_reset_word(output int file);
    int trial;
    int slot_phase [4];
    logic [3:0] id;
    logic [31:0] rdata;
    bit error;
    bit ended;
    slot_phase = '{2, 3, 6, 7};
    file = DPD_RANDOM_0;
    require_file(file, DPD);
    power_on();
    check_capability();
    program_setup(file);
    reg_write_word(STALL_LIMIT, 32'h0003_0000);
    reg_write_word(CONTROL, 32'd1);
    wait_request(DPD, id);
    core_reset_forbidden = 1'b1;

    buffer_file = file;
    set_file = file;
    first_valid_cycle = '{-1, -1};
    burst_running = 1'b1;
    strikes_armed = 1'b1;
    fork
      begin
        send_burst(file, id, 1024, 1'b1, PACE_WORDS);
        burst_running = 1'b0;
      end
      for (trial = 0; trial < 8; trial++) begin
        wait_cycles(16);

        // in odd trials a read of STATUS is acknowledged and its request still held at the reset
        if (trial % 2 == 1) begin
          port_busy = 1'b1;
          @(posedge reg_clk);
          #(REG_DRIVE_NS);
          reg_addr = STATUS;
          reg_write = 1'b0;
          reg_req = 1'b1;
          ended = 1'b0;
          for (int waited = 0; waited < 20 && !ended; waited++) begin
            @(posedge reg_clk);
            #0.1;
            ended = reg_ack === 1'b1;
          end
          if (!ended)
            fail("no reg_ack for the read held over the register reset");
        end

        wait_phase(slot_phase[trial % 4], burst_running);
        if (!burst_running)
          break;
        reg_rst_n = 1'b0;
        #(reset_min_ns);
        reg_rst_n = 1'b1;
        #0.01;
        if ($realtime < reg_edge_time + REG_DRIVE_NS)
          #(reg_edge_time + REG_DRIVE_NS - $realtime);

        // the held request is served again as a new one
        if (trial % 2 == 1) begin
          ended = 1'b0;
          for (int waited = 1; waited <= 12 && !ended; waited++) begin
            @(posedge reg_clk);
            #0.1;
            if (reg_ack === 1'b1) begin
              ended = 1'b1;
              reg_ack_edges = waited - 1;
              error = reg_error;
              rdata = reg_rdata;
            end
          end
          #(REG_DRIVE_NS - 0.1);
          reg_req = 1'b0;
          @(posedge reg_clk);
          @(posedge reg_clk);
          #(REG_DRIVE_NS);
          port_busy = 1'b0;
          if (!ended || error || rdata !== 32'h0000_0001)
            fail($sformatf("read held over the register reset: ended %b, reg_error %b, data %h, expected STATUS 1", ended, error,
                           rdata));
          else if (reg_ack_edges < 5 || reg_ack_edges > 7)
            fail($sformatf("read held over the register reset with reg_ack after edge %0d of the new request, expected 5 to 7",
                           reg_ack_edges));
          continue;
        end

        port_ready_at = $realtime;
        reg_access(1'b0, trial % 4 == 0 ? STATUS : DROPPED, 32'd0, rdata, error, ended);
        if (!ended || error)
          fail($sformatf("read after the register reset: ended %b, reg_error %b", ended, error));
        else if (reg_ack_edges < 5 || reg_ack_edges > 7)
          fail($sformatf("read after the register reset with reg_ack after edge %0d, expected 5 to 7", reg_ack_edges));
        else if (trial % 4 == 0 && rdata !== 32'h0000_0001)
          fail($sformatf("STATUS reads %h after the register reset in mid-capture, expected 1", rdata));
        else if (trial % 4 == 2 && rdata !== 32'd0)
          fail($sformatf("DROPPED reads %0d after the register reset in mid-capture, expected 0", rdata));
      end
    join
    strikes_armed = 1'b0;
    if (trial < 8)
      fail($sformatf("the complete capture ended after %0d register resets, 8 planned", trial));

    finish_job(file);
    core_reset_forbidden = 1'b0;
    reg_expect(STALL_LIMIT, 32'hFFFF_FFFF, 32'h0003_0000, "STALL_LIMIT after the register resets");
  endtask

  // watchdog
  initial begin : watchdog
    if ($value$plusargs("watchdog_us=%f", watchdog_us))
      ;
    #1;
    #(watchdog_us * 1000.0 * period_ns / 0.909);
    fail($sformatf("watchdog after %0.0f us: %0d and %0d sets, %0d strikes", watchdog_us, sets_seen[GRADE], sets_seen[WIDE], strikes));
    $display("CASE %s: fail, watchdog", case_name);
    $display("CAPTURE CASES FAIL");
    $finish;
  end

  // report
  task automatic report(input int file, input int kind, input int planned, input bit need_first_cycle);
    string counts;
    string distances;
    string distance;
    int kept;
    bit first_cycle;
    counts = "";
    distances = "";
    kept = 0;
    first_cycle = 1'b0;
    for (int s = 0; s < strikes; s++) begin
      if (strike_kind[s] != kind) begin
        fail($sformatf("%s in cycle %0d in the %s case", kind_name(strike_kind[s]), strike_cycle[s], case_name));
        continue;
      end
      kept = kept + 1;
      counts = kept > 1 ? $sformatf("%s %0d", counts, strike_pairs[s]) : $sformatf("%0d", strike_pairs[s]);
      if (strike_access[s] < 0)
        distance = "none";
      else
        distance = $sformatf("%0d", strike_access[s] - strike_cycle[s]);
      distances = kept > 1 ? {distances, " ", distance} : distance;
      if (strike_access[s] - strike_cycle[s] == 1)
        first_cycle = 1'b1;
    end
    if (planned >= 0 && kept != planned)
      fail($sformatf("%0d strikes of kind %s, %0d planned", kept, kind_name(kind), planned));
    if (planned < 0) begin
      string struck;
      string separator;
      int hits;
      struck = "";
      separator = "";
      for (int p = 0; p < POSITIONS; p++) begin
        hits = 0;
        for (int s = 0; s < strikes; s++)
          hits = hits + (strike_position[s] == p);
        if (hits == 0)
          fail($sformatf("no %s struck in the position %s", kind_name(kind), position_name(p)));
        struck = $sformatf("%s%s%s %0d", struck, separator, position_name(p), hits);
        separator = ", ";
      end
      note($sformatf("%0d strikes, by cycle position: %s", kept, struck));
      if (kind == STRIKE_RESET || kind == STRIKE_REG_RESET) begin
        string released;
        released = $sformatf("%0d", strike_access[0] - strike_release[0]);
        for (int s = 1; s < strikes; s++)
          released = $sformatf("%s %0d", released, strike_access[s] - strike_release[s]);
        note($sformatf("first register access after the end of each reset, in core cycles: %s", released));
      end
      if (model_checked == 0)
        fail("no pair count compared against the capture bus");
    end
    if (need_first_cycle && !first_cycle)
      fail("no register access reached the core in the first cycle after a strike");
    if (replays_checked != 1024)
      fail($sformatf("%0d replay reads checked, expected 1024", replays_checked));
    for (int copy = 0; copy < 2; copy++) begin
      if (coefficients_checked[copy] != 20)
        fail($sformatf("%0d coefficients with %s match the vector, expected 20", coefficients_checked[copy], copy_name(copy)));
      if (replay_errors[copy] != 0)
        fail($sformatf("%0d replayed pairs with %s differ from the vector", replay_errors[copy], copy_name(copy)));
    end
    if (core_compared == 0 || reg_compared == 0)
      fail("no cycles compared");
    note($sformatf("first register access after each strike, in core cycles: %s", distances));
    $display("CASE %s: %s, pairs stored at the strike %s, coefficients of %s %0d and %0d of 20 bit-exact, replay %0d and %0d pairs wrong, %0d core and %0d register cycles compared, %0d with a difference",
             case_name, failures == 0 ? "pass" : "fail", counts, file_names[file], coefficients_checked[GRADE],
             coefficients_checked[WIDE], replay_errors[GRADE], replay_errors[WIDE], core_compared, reg_compared, mismatch_cycles);
    if (failures == 0)
      $display("CAPTURE CASES PASS");
    else
      $display("CAPTURE CASES FAIL");
  endtask

  initial begin : main
    int file;
    int seed;
    if ($value$plusargs("case=%s", case_name))
      ;
    if ($value$plusargs("seed=%d", seed))
      random_state = random_state ^ (32'h9E37_79B9 * (seed + 1));
    load_vectors();
    file = 0;
    case (case_name)
      "abort": begin
        run_abort(file);
        report(file, STRIKE_ABORT, 5, 1'b0);
      end
      "disable": begin
        run_disable(file);
        report(file, STRIKE_ABORT, 5, 1'b0);
      end
      "reset": begin
        run_reset(file);
        report(file, STRIKE_RESET, 5, 1'b0);
      end
      "restart": begin
        run_restart(file);
        report(file, STRIKE_RESTART, SWEEP + 4, 1'b1);
      end
      "abort_word": begin
        odd_count_intended = 1'b0;
        run_abort_word(file);
        report(file, STRIKE_ABORT, -1, 1'b0);
      end
      "disable_word": begin
        odd_count_intended = 1'b0;
        run_disable_word(file);
        report(file, STRIKE_ABORT, -1, 1'b0);
      end
      "reset_word": begin
        odd_count_intended = 1'b0;
        run_reset_word(file);
        report(file, STRIKE_RESET, -1, 1'b0);
      end
      "reg_reset_word": begin
        odd_count_intended = 1'b0;
        run_reg_reset_word(file);
        report(file, STRIKE_REG_RESET, -1, 1'b0);
      end
      default: begin
        fail($sformatf("no case named '%s' (abort, disable, reset, restart, abort_word, disable_word, reset_word or reg_reset_word)",
                       case_name));
        $display("CASE %s: fail, unknown", case_name);
        $display("CAPTURE CASES FAIL");
      end
    endcase
    $finish;
  end

endmodule
