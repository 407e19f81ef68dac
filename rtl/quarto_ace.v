// The configuration gives the capture RAM word through this macro where it cannot set the
// parameter itself.
`ifndef QUARTO_ACE_CAPTURE_WORD
`define QUARTO_ACE_CAPTURE_WORD 64
`endif

module quarto_ace #(
    parameter LANES = 6,
    // bits a capture RAM word: 64 (four 256x64 RAMs) or 128 (two 256x128 RAMs)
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

    wire        reset;
    wire        reg_reset;

    // register port
    wire        request;
    wire        request_write;
    wire [9:0]  request_address;
    wire [31:0] request_write_data;
    wire        reply_ack;
    wire        reply_error;
    wire [31:0] reply_read_data;
    wire        core_in_reset;
    wire        access_valid;
    wire        access_write;
    wire [9:0]  access_address;
    wire [31:0] access_write_data;
    wire        access_done;
    wire        access_error;
    wire [31:0] access_read_data;

    // setup and status
    wire [1:0]  enable;
    wire [31:0] dpd_load;
    wire [5:0]  dpd_scale;
    wire [31:0] pim_load;
    wire [5:0]  pim_scale;
    wire [31:0] stall_limit;
    wire        accumulating;
    wire        capture_stalled;
    wire        output_stalled;
    wire [1:0]  set_stored;
    wire        error_event;
    wire        error_job;
    wire [4:0]  error_column;
    wire [1:0]  saturation_event;
    wire        output_abandon;
    wire [1:0]  abandon_recorded;
    wire        output_waiting;
    wire        reg_bank_req;
    wire [6:0]  reg_bank_read_addr;
    wire [2:0]  reg_bank_lane;
    wire        reg_bank_grant;
    wire        reg_bank_read_valid;
    wire [63:0] reg_bank_read_data;

    // solver
    wire        solve_start;
    wire        solve_half;
    wire        solve_job;
    wire [31:0] solve_load;
    wire [5:0]  solve_scale;
    wire        solve_abort;
    wire        solve_busy;
    wire        solve_done;
    wire        solve_error;
    wire [4:0]  solve_error_column;
    wire        solve_output_started;
    wire        solve_stored;
    wire [31:0] set_sequence;
    wire        bank_req;
    wire        bank_req_read;
    wire [6:0]  bank_req_read_addr;
    wire [LANES-1:0] bank_req_write_mask;
    wire [6:0]  bank_req_write_addr;
    wire [63:0] bank_req_write_data;
    wire        bank_grant;
    wire        bank_read_valid;

    // capture, sweep and lane bank ports
    wire                  capture_start;
    wire                  capture_job;
    wire [3:0]            capture_id;
    wire                  capture_abort;
    wire                  capture_done;
    wire                  capture_active;
    wire                  buffer_free;
    wire                  restart_pulse;
    wire                  dropped_pulse;

    wire                  sweep_start;
    wire                  sweep_half;
    wire                  sweep_hold;
    wire                  sweep_abort;
    wire                  sweep_active;
    wire                  sweep_done;
    wire                  sweep_saturated;

    wire                  ext_read_en;
    wire [6:0]            ext_read_addr;
    wire [LANES-1:0]      ext_write_en;
    wire [6:0]            ext_write_addr;
    wire [63:0]           ext_write_data;
    wire [64*LANES-1:0]   lane_read_data;

    // accumulation datapath
    wire                  replay_read;
    wire                  replay_first;
    wire [63:0]           replay_pair;
    wire                  history_clear;
    wire                  history_advance;
    wire [503:0]          term_bus;
    wire [LANES-1:0]      lane_valid;
    wire [LANES-1:0]      lane_first;
    wire [7*LANES-1:0]    lane_address;
    wire [24*LANES-1:0]   lane_operand_a;
    wire [24*LANES-1:0]   lane_operand_b;
    wire [LANES-1:0]      lane_saturated;

    capture #(
        .WORD(CAPTURE_WORD)
    ) u_capture (
        .clk(core_clk),
        .reset(reset),
        .test_enable(scan_en),
        .test_mode(test_mode),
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
        .capture_start(capture_start),
        .capture_job(capture_job),
        .capture_id(capture_id),
        .capture_abort(capture_abort),
        .capture_done(capture_done),
        .capture_active(capture_active),
        .buffer_free(buffer_free),
        .restart_pulse(restart_pulse),
        .dropped_pulse(dropped_pulse),
        .replay_read(replay_read),
        .replay_first(replay_first),
        .replay_abort(sweep_abort),
        .replay_pair(replay_pair)
    );

    basis_gen u_basis_gen (
        .clk(core_clk),
        .reset(reset),
        .test_enable(scan_en),
        .basis_enable(sweep_active),
        .replay_pair(replay_pair),
        .history_clear(history_clear),
        .history_advance(history_advance),
        .term_bus(term_bus)
    );

    crossbar #(
        .LANES(LANES)
    ) u_crossbar (
        .clk(core_clk),
        .reset(reset),
        .test_enable(scan_en),
        .sweep_start(sweep_start),
        .sweep_half(sweep_half),
        .sweep_hold(sweep_hold),
        .sweep_abort(sweep_abort),
        .sweep_active(sweep_active),
        .sweep_done(sweep_done),
        .sweep_saturated(sweep_saturated),
        .replay_read(replay_read),
        .replay_first(replay_first),
        .history_clear(history_clear),
        .history_advance(history_advance),
        .term_bus(term_bus),
        .lane_valid(lane_valid),
        .lane_first(lane_first),
        .lane_address(lane_address),
        .lane_operand_a(lane_operand_a),
        .lane_operand_b(lane_operand_b),
        .lane_saturated(lane_saturated)
    );

    genvar lane;
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : lanes
            mac_lane u_mac_lane (
                .clk(core_clk),
                .reset(reset),
                .test_enable(scan_en),
                .test_mode(test_mode),
                .lane_busy(sweep_active),
                .valid(lane_valid[lane]),
                .first(lane_first[lane]),
                .address(lane_address[7*lane+6:7*lane]),
                .operand_a(lane_operand_a[24*lane+23:24*lane]),
                .operand_b(lane_operand_b[24*lane+23:24*lane]),
                .saturated(lane_saturated[lane]),
                .ext_read_en(ext_read_en),
                .ext_read_addr(ext_read_addr),
                .ext_write_en(ext_write_en[lane]),
                .ext_write_addr(ext_write_addr),
                .ext_write_data(ext_write_data),
                .read_data(lane_read_data[64*lane+63:64*lane])
            );
        end
    endgenerate

    // resets
    reset_sync u_core_reset (
        .clk(core_clk),
        .rst_n(core_rst_n),
        .test_mode(test_mode),
        .reset(reset)
    );

    reset_sync u_reg_reset (
        .clk(reg_clk),
        .rst_n(reg_rst_n),
        .test_mode(test_mode),
        .reset(reg_reset)
    );

    // the chains are stitched in the layout
    assign scan_out = 12'd0;

    reg_port u_reg_port (
        .clk(reg_clk),
        .reset(reg_reset),
        .reg_req(reg_req),
        .reg_write(reg_write),
        .reg_addr(reg_addr),
        .reg_wdata(reg_wdata),
        .reg_ack(reg_ack),
        .reg_error(reg_error),
        .reg_rdata(reg_rdata),
        .request(request),
        .request_write(request_write),
        .request_address(request_address),
        .request_write_data(request_write_data),
        .reply_ack(reply_ack),
        .reply_error(reply_error),
        .reply_read_data(reply_read_data),
        .core_in_reset(core_in_reset)
    );

    reg_bridge u_reg_bridge (
        .reg_clk(reg_clk),
        .reg_reset(reg_reset),
        .request(request),
        .request_write(request_write),
        .request_address(request_address),
        .request_write_data(request_write_data),
        .reply_ack(reply_ack),
        .reply_error(reply_error),
        .reply_read_data(reply_read_data),
        .core_in_reset(core_in_reset),
        .core_clk(core_clk),
        .core_reset(reset),
        .test_enable(scan_en),
        .access_valid(access_valid),
        .access_write(access_write),
        .access_address(access_address),
        .access_write_data(access_write_data),
        .access_done(access_done),
        .access_error(access_error),
        .access_read_data(access_read_data)
    );

    reg_file #(
        .LANES(LANES)
    ) u_reg_file (
        .clk(core_clk),
        .reset(reset),
        .test_enable(scan_en),
        .access_valid(access_valid),
        .access_write(access_write),
        .access_address(access_address),
        .access_write_data(access_write_data),
        .access_done(access_done),
        .access_error(access_error),
        .access_read_data(access_read_data),
        .enable(enable),
        .dpd_load(dpd_load),
        .dpd_scale(dpd_scale),
        .pim_load(pim_load),
        .pim_scale(pim_scale),
        .stall_limit(stall_limit),
        .capture_active(capture_active),
        .accumulating(accumulating),
        .solve_busy(solve_busy),
        .solve_output_started(solve_output_started),
        .capture_stalled(capture_stalled),
        .output_stalled(output_stalled),
        .set_stored(set_stored),
        .error_event(error_event),
        .error_job(error_job),
        .error_column(error_column),
        .saturation_event(saturation_event),
        .abandon_recorded(abandon_recorded),
        .restart_pulse(restart_pulse),
        .dropped_pulse(dropped_pulse),
        .set_sequence(set_sequence),
        .reg_bank_req(reg_bank_req),
        .reg_bank_read_addr(reg_bank_read_addr),
        .reg_bank_lane(reg_bank_lane),
        .reg_bank_grant(reg_bank_grant),
        .reg_bank_read_valid(reg_bank_read_valid),
        .reg_bank_read_data(reg_bank_read_data)
    );

    job_arbiter #(
        .LANES(LANES),
        .HOLD_TO_READ(3)
    ) u_job_arbiter (
        .clk(core_clk),
        .reset(reset),
        .test_enable(scan_en),
        .enable(enable),
        .dpd_load(dpd_load),
        .dpd_scale(dpd_scale),
        .pim_load(pim_load),
        .pim_scale(pim_scale),
        .stall_limit(stall_limit),
        .capture_start(capture_start),
        .capture_job(capture_job),
        .capture_id(capture_id),
        .capture_abort(capture_abort),
        .capture_done(capture_done),
        .capture_active(capture_active),
        .buffer_free(buffer_free),
        .sweep_start(sweep_start),
        .sweep_half(sweep_half),
        .sweep_hold(sweep_hold),
        .sweep_abort(sweep_abort),
        .sweep_active(sweep_active),
        .sweep_done(sweep_done),
        .sweep_saturated(sweep_saturated),
        .ext_read_en(ext_read_en),
        .ext_read_addr(ext_read_addr),
        .ext_write_en(ext_write_en),
        .ext_write_addr(ext_write_addr),
        .ext_write_data(ext_write_data),
        .lane_read_data(lane_read_data),
        .bank_req(bank_req),
        .bank_req_read(bank_req_read),
        .bank_req_read_addr(bank_req_read_addr),
        .bank_req_write_mask(bank_req_write_mask),
        .bank_req_write_addr(bank_req_write_addr),
        .bank_req_write_data(bank_req_write_data),
        .bank_grant(bank_grant),
        .bank_read_valid(bank_read_valid),
        .reg_bank_req(reg_bank_req),
        .reg_bank_read_addr(reg_bank_read_addr),
        .reg_bank_lane(reg_bank_lane),
        .reg_bank_grant(reg_bank_grant),
        .reg_bank_read_valid(reg_bank_read_valid),
        .reg_bank_read_data(reg_bank_read_data),
        .solve_start(solve_start),
        .solve_half(solve_half),
        .solve_job(solve_job),
        .solve_load(solve_load),
        .solve_scale(solve_scale),
        .solve_abort(solve_abort),
        .solve_busy(solve_busy),
        .solve_done(solve_done),
        .solve_error(solve_error),
        .solve_error_column(solve_error_column),
        .solve_stored(solve_stored),
        .coef_valid(coef_valid),
        .coef_job(coef_job),
        .output_waiting(output_waiting),
        .output_abandon(output_abandon),
        .accumulating(accumulating),
        .capture_stalled(capture_stalled),
        .output_stalled(output_stalled),
        .set_stored(set_stored),
        .error_event(error_event),
        .error_job(error_job),
        .error_column(error_column),
        .saturation_event(saturation_event)
    );

    solver #(
        .LANES(LANES)
    ) u_solver (
        .clk(core_clk),
        .reset(reset),
        .test_enable(scan_en),
        .solve_start(solve_start),
        .solve_half(solve_half),
        .solve_job(solve_job),
        .solve_load(solve_load),
        .solve_scale(solve_scale),
        .solve_abort(solve_abort),
        .solve_busy(solve_busy),
        .solve_done(solve_done),
        .solve_error(solve_error),
        .solve_error_column(solve_error_column),
        .solve_output_started(solve_output_started),
        .solve_stored(solve_stored),
        .set_sequence(set_sequence),
        .bank_req(bank_req),
        .bank_req_read(bank_req_read),
        .bank_req_read_addr(bank_req_read_addr),
        .bank_req_write_mask(bank_req_write_mask),
        .bank_req_write_addr(bank_req_write_addr),
        .bank_req_write_data(bank_req_write_data),
        .bank_grant(bank_grant),
        .bank_read_valid(bank_read_valid),
        .lane_read_data(lane_read_data),
        .coef_valid(coef_valid),
        .coef_job(coef_job),
        .coef_last(coef_last),
        .coef_index(coef_index),
        .coef_i(coef_i),
        .coef_q(coef_q),
        .coef_ready(coef_ready),
        .output_abandon(output_abandon),
        .output_waiting(output_waiting),
        .abandon_recorded(abandon_recorded)
    );

endmodule
