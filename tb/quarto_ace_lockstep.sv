`ifndef QUARTO_ACE_CAPTURE_WORD
`define QUARTO_ACE_CAPTURE_WORD 64
`endif

module quarto_ace #(
    parameter LANES = 6,
    parameter CAPTURE_WORD = `QUARTO_ACE_CAPTURE_WORD
) (
    input  wire        core_clk,
    input  wire        core_rst_n,
    input  wire        reg_clk,
    input  wire        reg_rst_n,
    input  wire        scan_en,
    input  wire        test_mode,
    input  wire [11:0] scan_in,
    output wire [11:0] scan_out,

    input  wire        cap_valid,
    input  wire        cap_first,
    input  wire [3:0]  cap_id,
    input  wire [15:0] cap_basis_i,
    input  wire [15:0] cap_basis_q,
    input  wire [15:0] cap_target_i,
    input  wire [15:0] cap_target_q,
    output wire        cap_req,
    output wire        cap_job,
    output wire [3:0]  cap_req_id,

    output wire        coef_valid,
    output wire        coef_job,
    output wire        coef_last,
    output wire [4:0]  coef_index,
    output wire [15:0] coef_i,
    output wire [15:0] coef_q,
    input  wire        coef_ready,

    input  wire        reg_req,
    input  wire        reg_write,
    input  wire [9:0]  reg_addr,
    input  wire [31:0] reg_wdata,
    output wire        reg_ack,
    output wire        reg_error,
    output wire [31:0] reg_rdata
);

    // reference outputs
    wire [11:0] reference_scan_out;
    wire        reference_cap_req;
    wire        reference_cap_job;
    wire [3:0]  reference_cap_req_id;
    wire        reference_coef_valid;
    wire        reference_coef_job;
    wire        reference_coef_last;
    wire [4:0]  reference_coef_index;
    wire [15:0] reference_coef_i;
    wire [15:0] reference_coef_q;
    wire        reference_reg_ack;
    wire        reference_reg_error;
    wire [31:0] reference_reg_rdata;

    // current design, which drives the ports
    lockstep_new_quarto_ace #(
        .LANES(LANES),
        .CAPTURE_WORD(CAPTURE_WORD)
    ) current_design (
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

    // reference release
    lockstep_old_quarto_ace #(
        .LANES(LANES)
    ) reference_design (
        .core_clk(core_clk),
        .core_rst_n(core_rst_n),
        .reg_clk(reg_clk),
        .reg_rst_n(reg_rst_n),
        .scan_en(scan_en),
        .test_mode(test_mode),
        .scan_in(scan_in),
        .scan_out(reference_scan_out),
        .cap_valid(cap_valid),
        .cap_first(cap_first),
        .cap_id(cap_id),
        .cap_basis_i(cap_basis_i),
        .cap_basis_q(cap_basis_q),
        .cap_target_i(cap_target_i),
        .cap_target_q(cap_target_q),
        .cap_req(reference_cap_req),
        .cap_job(reference_cap_job),
        .cap_req_id(reference_cap_req_id),
        .coef_valid(reference_coef_valid),
        .coef_job(reference_coef_job),
        .coef_last(reference_coef_last),
        .coef_index(reference_coef_index),
        .coef_i(reference_coef_i),
        .coef_q(reference_coef_q),
        .coef_ready(coef_ready),
        .reg_req(reg_req),
        .reg_write(reg_write),
        .reg_addr(reg_addr),
        .reg_wdata(reg_wdata),
        .reg_ack(reference_reg_ack),
        .reg_error(reference_reg_error),
        .reg_rdata(reference_reg_rdata)
    );

    // mismatch report
    localparam int REPORT_LIMIT = 20;

    longint unsigned core_cycle = 0;
    longint unsigned reg_cycle = 0;
    longint unsigned core_compared = 0;
    longint unsigned reg_compared = 0;
    int unsigned mismatch_cycles = 0;
    int unsigned cycle_mismatches = 0;
    string first_mismatch;

    // The reference's name comes with the run, release 1.2 unless given. With
    // +lockstep_registers every register that the register port reads is compared in every
    // core cycle as well, the coefficient window included while its set is stored.
    string reference_name = "release 1.2";
    bit compare_registers = 1'b0;

    initial begin
        void'($value$plusargs("lockstep_reference=%s", reference_name));
        compare_registers = $test$plusargs("lockstep_registers");
    end

    task automatic compare(input string name, input logic [31:0] reference_value,
                           input logic [31:0] current_value, input string clock_name,
                           input longint unsigned cycle);
        string message;
        if (reference_value !== current_value) begin
            message = $sformatf("%s in %s cycle %0d at %0.3f ns: %s %0h, current %0h",
                                name, clock_name, cycle, $realtime, reference_name, reference_value, current_value);
            if (cycle_mismatches == 0)
                first_mismatch = message;
            cycle_mismatches++;
            $display("LOCKSTEP MISMATCH %s", message);
        end
    endtask

    task automatic close_cycle();
        if (cycle_mismatches != 0) begin
            mismatch_cycles++;
            if (mismatch_cycles <= REPORT_LIMIT)
                $error("lockstep mismatch: %s", first_mismatch);
            else
                $fatal(1, "lockstep mismatch in more than %0d cycles", REPORT_LIMIT);
        end
        cycle_mismatches = 0;
    endtask

    always @(posedge core_clk)
        core_cycle <= core_cycle + 1;

    always @(posedge reg_clk)
        reg_cycle <= reg_cycle + 1;

    // Comparison starts once a reset of the domain has acted in both designs, because the
    // bench may start them from different random states. The reset synchronizers have no reset
    // of their own, so a reset counts only at an edge after the pin has been low at two edges.
    // Both domains are sampled at the falling edge, where every register of the cycle has
    // settled and the bench inputs have changed.
    wire core_in_reset = current_design.reset | reference_design.reset;
    wire reg_in_reset = current_design.reg_reset | reference_design.reg_reset;
    logic [1:0] core_pin_history = 2'b11;
    logic [1:0] reg_pin_history = 2'b11;
    bit core_reset_done = 1'b0;
    bit reg_reset_done = 1'b0;

    always @(posedge core_clk) begin
        core_pin_history <= {core_pin_history[0], core_rst_n};
        if (core_pin_history === 2'b00 && current_design.reset === 1'b1 && reference_design.reset === 1'b1)
            core_reset_done <= 1'b1;
    end

    always @(posedge reg_clk) begin
        reg_pin_history <= {reg_pin_history[0], reg_rst_n};
        if (reg_pin_history === 2'b00 && current_design.reg_reset === 1'b1 && reference_design.reg_reset === 1'b1)
            reg_reset_done <= 1'b1;
    end

    // The offered value has no reset, so it is compared while either design offers it and,
    // once the two have agreed after a reset, in every cycle.
    bit coef_value_agreed = 1'b0;

    always @(negedge core_clk) begin
        if (core_in_reset !== 1'b0) begin
            coef_value_agreed = 1'b0;
        end else if ({reference_coef_i, reference_coef_q} === {coef_i, coef_q}
                     && !$isunknown({coef_i, coef_q})) begin
            coef_value_agreed = 1'b1;
        end
    end

    // Coefficient window: word k of set J is the bank word at row {J, SLOTS + k / LANES} of lane
    // k mod LANES.
    localparam int SLOTS = (230 + LANES - 1) / LANES;
    localparam int WINDOW_WORDS = 21;

    wire [63:0] reference_window [0:1][0:WINDOW_WORDS-1];
    wire [63:0] current_window [0:1][0:WINDOW_WORDS-1];

    for (genvar job = 0; job < 2; job++) begin : window_job
        for (genvar word = 0; word < WINDOW_WORDS; word++) begin : window_word
            localparam int ROW = job * 64 + SLOTS + word / LANES;
            assign reference_window[job][word] =
                reference_design.lanes[word % LANES].u_mac_lane.u_bank.u_macro.memory[ROW];
            assign current_window[job][word] =
                current_design.lanes[word % LANES].u_mac_lane.u_bank.u_macro.memory[ROW];
        end
    end

    task automatic compare_register_values();
        compare("CONTROL", reference_design.u_reg_file.enable, current_design.u_reg_file.enable, "core", core_cycle);
        compare("STATUS", reference_design.u_reg_file.status, current_design.u_reg_file.status, "core", core_cycle);
        compare("STALL_LIMIT", reference_design.u_reg_file.stall_limit,
                current_design.u_reg_file.stall_limit, "core", core_cycle);
        compare("DPD_LOAD", reference_design.u_reg_file.dpd_load, current_design.u_reg_file.dpd_load, "core", core_cycle);
        compare("DPD_SCALE", reference_design.u_reg_file.dpd_scale, current_design.u_reg_file.dpd_scale, "core", core_cycle);
        compare("PIM_LOAD", reference_design.u_reg_file.pim_load, current_design.u_reg_file.pim_load, "core", core_cycle);
        compare("PIM_SCALE", reference_design.u_reg_file.pim_scale, current_design.u_reg_file.pim_scale, "core", core_cycle);
        compare("ERROR", reference_design.u_reg_file.error_flags,
                current_design.u_reg_file.error_flags, "core", core_cycle);
        compare("SATURATION", reference_design.u_reg_file.saturation,
                current_design.u_reg_file.saturation, "core", core_cycle);
        compare("RESTARTS", reference_design.u_reg_file.restarts, current_design.u_reg_file.restarts, "core", core_cycle);
        compare("DROPPED", reference_design.u_reg_file.dropped, current_design.u_reg_file.dropped, "core", core_cycle);
        compare("SEQUENCE", reference_design.u_reg_file.set_sequence,
                current_design.u_reg_file.set_sequence, "core", core_cycle);
        for (int job = 0; job < 2; job++) begin
            if (reference_design.u_reg_file.set_stored[job] === 1'b1) begin
                for (int word = 0; word < WINDOW_WORDS; word++) begin
                    if (reference_window[job][word] !== current_window[job][word]) begin
                        compare($sformatf("window %03h", 'h200 + 64 * job + 2 * word), reference_window[job][word][63:32],
                                current_window[job][word][63:32], "core", core_cycle);
                        compare($sformatf("window %03h", 'h201 + 64 * job + 2 * word), reference_window[job][word][31:0],
                                current_window[job][word][31:0], "core", core_cycle);
                    end
                end
            end
        end
    endtask

    // core clock cycle
    always @(negedge core_clk) begin
        if (core_reset_done) begin
            compare("core reset", reference_design.reset, current_design.reset, "core", core_cycle);
        end
        if (core_reset_done && core_in_reset === 1'b0) begin
            core_compared++;

            compare("scan_out", reference_scan_out, scan_out, "core", core_cycle);
            compare("cap_req", reference_cap_req, cap_req, "core", core_cycle);
            compare("cap_job", reference_cap_job, cap_job, "core", core_cycle);
            compare("cap_req_id", reference_cap_req_id, cap_req_id, "core", core_cycle);
            compare("coef_valid", reference_coef_valid, coef_valid, "core", core_cycle);
            compare("coef_job", reference_coef_job, coef_job, "core", core_cycle);
            compare("coef_last", reference_coef_last, coef_last, "core", core_cycle);
            compare("coef_index", reference_coef_index, coef_index, "core", core_cycle);
            if (coef_value_agreed || reference_coef_valid !== 1'b0 || coef_valid !== 1'b0) begin
                compare("coef_i", reference_coef_i, coef_i, "core", core_cycle);
                compare("coef_q", reference_coef_q, coef_q, "core", core_cycle);
            end

            compare("ABANDONED", reference_design.u_reg_file.abandoned,
                    current_design.u_reg_file.abandoned, "core", core_cycle);
            compare("solver busy", reference_design.u_solver.solve_busy,
                    current_design.u_solver.solve_busy, "core", core_cycle);
            compare("solver done", reference_design.u_solver.solve_done,
                    current_design.u_solver.solve_done, "core", core_cycle);
            compare("solver output started", reference_design.u_solver.solve_output_started,
                    current_design.u_solver.solve_output_started, "core", core_cycle);
            compare("sequencer state", reference_design.u_solver.sequencer.state,
                    current_design.u_solver.sequencer.state, "core", core_cycle);
            compare("arbiter output_waiting", reference_design.u_job_arbiter.output_waiting,
                    current_design.u_job_arbiter.output_waiting, "core", core_cycle);
            compare("arbiter output_count", reference_design.u_job_arbiter.output_count,
                    current_design.u_job_arbiter.output_count, "core", core_cycle);
            compare("arbiter output_stalled", reference_design.u_job_arbiter.output_stalled,
                    current_design.u_job_arbiter.output_stalled, "core", core_cycle);
            compare("arbiter output_abandon", reference_design.u_job_arbiter.output_abandon,
                    current_design.u_job_arbiter.output_abandon, "core", core_cycle);
            if (compare_registers) begin
                compare_register_values();
            end
        end
        close_cycle();
    end

    // register clock cycle
    always @(negedge reg_clk) begin
        if (reg_reset_done) begin
            compare("register reset", reference_design.reg_reset, current_design.reg_reset, "register", reg_cycle);
        end
        if (reg_reset_done && reg_in_reset === 1'b0) begin
            reg_compared++;

            compare("reg_ack", reference_reg_ack, reg_ack, "register", reg_cycle);
            compare("reg_error", reference_reg_error, reg_error, "register", reg_cycle);
            compare("reg_rdata", reference_reg_rdata, reg_rdata, "register", reg_cycle);
        end
        close_cycle();
    end

    // activity of the changed logic, counted on the reference
    longint unsigned sets_ended = 0;
    longint unsigned abandons = 0;
    longint unsigned wait_cycles = 0;

    always @(negedge core_clk) begin
        if (core_reset_done && core_in_reset === 1'b0) begin
            sets_ended += (reference_design.u_solver.solve_done === 1'b1);
            abandons += (reference_design.u_job_arbiter.output_abandon === 1'b1);
            wait_cycles += (reference_coef_valid === 1'b1 && coef_ready === 1'b0);
        end
    end

    // At 128-bit capture words a pair is held while the pair count is odd. These count the
    // aborts, disables, restarts, capture starts and core resets that meet a held pair, a reset
    // in the first cycle in which it has acted. An abort reaches the capture through a cleared
    // enable in both cases, so it counts as a disable when CONTROL holds no enable at all and as
    // an abort when the other type stays enabled.
    bit count_held_pairs = 1'b0;
    longint unsigned held_aborts = 0;
    longint unsigned held_disables = 0;
    longint unsigned held_restarts = 0;
    longint unsigned held_starts = 0;
    longint unsigned held_resets = 0;
    bit pair_held = 1'b0;

    initial begin
        count_held_pairs = $test$plusargs("lockstep_held_pairs") && CAPTURE_WORD == 128;
    end

    always @(negedge core_clk) begin
        if (current_design.reset === 1'b1) begin
            held_resets += pair_held;
            pair_held = 1'b0;
        end else if (core_reset_done) begin
            pair_held = (current_design.u_capture.count[0] === 1'b1);
            if (pair_held && current_design.u_capture.capture_abort === 1'b1
                && current_design.u_capture.cap_req === 1'b1) begin
                if (current_design.u_reg_file.enable === 2'b00)
                    held_disables++;
                else
                    held_aborts++;
            end
            held_restarts += (pair_held && current_design.u_capture.store === 1'b1
                              && current_design.u_capture.match === 1'b1);
            held_starts += (pair_held && current_design.u_capture.capture_start === 1'b1);
        end
    end

    final begin
        $display("LOCKSTEP compared %0d core cycles and %0d register cycles, %0d with a mismatch",
                 core_compared, reg_compared, mismatch_cycles);
        $display("LOCKSTEP activity: sets ended %0d, abandon cycles %0d, wait cycles %0d",
                 sets_ended, abandons, wait_cycles);
        if (count_held_pairs) begin
            $display("LOCKSTEP held pairs: abort %0d, disable %0d, restart %0d, capture start %0d, core reset %0d",
                     held_aborts, held_disables, held_restarts, held_starts, held_resets);
        end
    end

endmodule
