module reg_bridge (
    input  wire        reg_clk,
    input  wire        reg_reset,
    input  wire        request,
    input  wire        request_write,
    input  wire [9:0]  request_address,
    input  wire [31:0] request_write_data,
    output wire        reply_ack,
    output reg         reply_error,
    output reg  [31:0] reply_read_data,
    output wire        core_in_reset,

    input  wire        core_clk,
    input  wire        core_reset,
    input  wire        test_enable,
    output reg         access_valid,
    output reg         access_write,
    output reg  [9:0]  access_address,
    output reg  [31:0] access_write_data,
    input  wire        access_done,
    input  wire        access_error,
    input  wire [31:0] access_read_data
);

    localparam IDLE   = 2'd0;
    localparam ACCESS = 2'd1;
    localparam REPLY  = 2'd2;

    wire       request_seen;
    wire       reg_in_reset;
    wire       take;
    wire       request_clk;
    reg  [1:0] state;
    reg        core_ack;
    reg        abandoned;

    // into the core
    sync_cell u_request_sync (
        .clk(core_clk),
        .d(request),
        .q(request_seen)
    );

    sync_cell u_reg_reset_sync (
        .clk(core_clk),
        .d(reg_reset),
        .q(reg_in_reset)
    );

    // back to the register port
    sync_cell u_ack_sync (
        .clk(reg_clk),
        .d(core_ack),
        .q(reply_ack)
    );

    sync_cell u_core_reset_sync (
        .clk(reg_clk),
        .d(core_reset),
        .q(core_in_reset)
    );

    assign take = (state == IDLE) & request_seen & ~reg_in_reset;

    // the address and data are taken within three core cycles of the request edge and
    // stay valid for a reg_clk period even when a reg reset drops the request
    clock_gate u_request_gate (
        .clk(core_clk),
        .enable(take),
        .reset(core_reset),
        .test_enable(test_enable),
        .gated_clk(request_clk)
    );

    always @(posedge request_clk) begin
        access_write <= request_write;
        access_address <= request_address;
        access_write_data <= request_write_data;
    end

    // after a core reset the request must fall first, so one raised before the reset is
    // never served twice
    always @(posedge core_clk) begin
        if (core_reset) begin
            state <= REPLY;
            core_ack <= 1'b0;
            access_valid <= 1'b0;
            abandoned <= 1'b0;
        end else begin
            access_valid <= take;
            case (state)
                IDLE: begin
                    abandoned <= 1'b0;
                    if (take) begin
                        state <= ACCESS;
                    end
                end
                // a request that falls before its reply was given up by a reg reset, and its
                // reply is dropped so that it cannot answer a later request
                ACCESS: begin
                    if (~request_seen) begin
                        abandoned <= 1'b1;
                    end
                    if (access_done & (abandoned | ~request_seen)) begin
                        state <= IDLE;
                    end else if (access_done) begin
                        core_ack <= 1'b1;
                        state <= REPLY;
                    end
                end
                REPLY: begin
                    if (~request_seen) begin
                        core_ack <= 1'b0;
                        state <= IDLE;
                    end
                end
            endcase
        end
    end

    // reply held while the acknowledge is up, with no reset so that a core reset never
    // changes it under a reg-side sample
    always @(posedge core_clk) begin
        if ((state == ACCESS) & access_done) begin
            reply_error <= access_error;
            reply_read_data <= access_read_data;
        end
    end

endmodule
