module control_bridge_reply_miter (
    input wire        core_clk,
    input wire        core_reset,
    input wire        reg_reset,
    input wire        test_enable,
    input wire        request,
    input wire        request_write,
    input wire [9:0]  request_address,
    input wire [31:0] request_write_data,

    input wire        capture_active,
    input wire        accumulating,
    input wire        solve_busy,
    input wire        solve_output_started,
    input wire        capture_stalled,
    input wire        output_stalled,
    input wire [1:0]  set_stored,
    input wire        error_event,
    input wire        error_job,
    input wire [4:0]  error_column,
    input wire [1:0]  saturation_event,
    input wire [1:0]  abandon_recorded,
    input wire        restart_pulse,
    input wire        dropped_pulse,
    input wire [31:0] set_sequence,
    input wire        reg_bank_grant,
    input wire        reg_bank_read_valid,
    input wire [63:0] reg_bank_read_data
);

    // bridge outputs of each copy
    wire        reply_ack [0:1];
    wire        reply_error [0:1];
    wire [31:0] reply_read_data [0:1];
    wire        core_in_reset [0:1];
    wire        access_valid [0:1];
    wire        access_write [0:1];
    wire [9:0]  access_address [0:1];
    wire [31:0] access_write_data [0:1];
    wire        access_done [0:1];
    wire        access_error [0:1];
    wire [31:0] access_read_data [0:1];

    // The register clock is tied to the core clock. The bridge only passes core_ack and
    // core_reset through two-stage synchronizers on it, so outputs that are equal here are
    // equal at any register clock.
    reg_bridge original_bridge (
        .reg_clk(core_clk),
        .reg_reset(reg_reset),
        .request(request),
        .request_write(request_write),
        .request_address(request_address),
        .request_write_data(request_write_data),
        .reply_ack(reply_ack[0]),
        .reply_error(reply_error[0]),
        .reply_read_data(reply_read_data[0]),
        .core_in_reset(core_in_reset[0]),
        .core_clk(core_clk),
        .core_reset(core_reset),
        .test_enable(test_enable),
        .access_valid(access_valid[0]),
        .access_write(access_write[0]),
        .access_address(access_address[0]),
        .access_write_data(access_write_data[0]),
        .access_done(access_done[0]),
        .access_error(access_error[0]),
        .access_read_data(access_read_data[0])
    );

    mutant_reg_bridge mutant_bridge (
        .reg_clk(core_clk),
        .reg_reset(reg_reset),
        .request(request),
        .request_write(request_write),
        .request_address(request_address),
        .request_write_data(request_write_data),
        .reply_ack(reply_ack[1]),
        .reply_error(reply_error[1]),
        .reply_read_data(reply_read_data[1]),
        .core_in_reset(core_in_reset[1]),
        .core_clk(core_clk),
        .core_reset(core_reset),
        .test_enable(test_enable),
        .access_valid(access_valid[1]),
        .access_write(access_write[1]),
        .access_address(access_address[1]),
        .access_write_data(access_write_data[1]),
        .access_done(access_done[1]),
        .access_error(access_error[1]),
        .access_read_data(access_read_data[1])
    );

    // Each bridge has its own register file, which keeps the reply data of the last access
    // until the next one. Its core-side inputs are free and shared.
    reg_file original_file (
        .clk(core_clk),
        .reset(core_reset),
        .test_enable(test_enable),
        .access_valid(access_valid[0]),
        .access_write(access_write[0]),
        .access_address(access_address[0]),
        .access_write_data(access_write_data[0]),
        .access_done(access_done[0]),
        .access_error(access_error[0]),
        .access_read_data(access_read_data[0]),
        .enable(),
        .dpd_load(),
        .dpd_scale(),
        .pim_load(),
        .pim_scale(),
        .stall_limit(),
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
        .reg_bank_req(),
        .reg_bank_read_addr(),
        .reg_bank_lane(),
        .reg_bank_grant(reg_bank_grant),
        .reg_bank_read_valid(reg_bank_read_valid),
        .reg_bank_read_data(reg_bank_read_data)
    );

    mutant_reg_file mutant_file (
        .clk(core_clk),
        .reset(core_reset),
        .test_enable(test_enable),
        .access_valid(access_valid[1]),
        .access_write(access_write[1]),
        .access_address(access_address[1]),
        .access_write_data(access_write_data[1]),
        .access_done(access_done[1]),
        .access_error(access_error[1]),
        .access_read_data(access_read_data[1]),
        .enable(),
        .dpd_load(),
        .dpd_scale(),
        .pim_load(),
        .pim_scale(),
        .stall_limit(),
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
        .reg_bank_req(),
        .reg_bank_read_addr(),
        .reg_bank_lane(),
        .reg_bank_grant(reg_bank_grant),
        .reg_bank_read_valid(reg_bank_read_valid),
        .reg_bank_read_data(reg_bank_read_data)
    );

    // The register side loads the reply only after reply_ack has risen through its
    // synchronizer, two register clock periods after the done cycle at the earliest, and
    // never once the next access has been taken. The reply is therefore compared from the
    // second cycle after a done cycle until the next access_valid.
    reg done_before = 1'b0;
    reg answered = 1'b0;

    always @(posedge core_clk) begin
        done_before <= access_done[0];
        if (access_done[0]) begin
            answered <= 1'b1;
        end else if (access_valid[0]) begin
            answered <= 1'b0;
        end
    end

    always @(*) begin
        assert (reply_ack[0] == reply_ack[1]);
        assert (core_in_reset[0] == core_in_reset[1]);
        assert (access_valid[0] == access_valid[1]);
        assert (access_write[0] == access_write[1]);
        assert (access_address[0] == access_address[1]);
        assert (access_write_data[0] == access_write_data[1]);
        if (answered & ~done_before) begin
            assert (reply_error[0] == reply_error[1]);
            assert (reply_read_data[0] == reply_read_data[1]);
        end
    end

endmodule

module ICGx1_ASAP7_75t_L (
    input  wire CLK,
    input  wire ENA,
    input  wire SE,
    output wire GCLK
);

    reg enable_latch;

    always @(*) begin
        if (!CLK) begin
            enable_latch = ENA | SE;
        end
    end

    assign GCLK = CLK & enable_latch;

endmodule
