module reg_port (
    input  wire        clk,
    input  wire        reset,

    input  wire        reg_req,
    input  wire        reg_write,
    input  wire [9:0]  reg_addr,
    input  wire [31:0] reg_wdata,
    output reg         reg_ack,
    output reg         reg_error,
    output reg  [31:0] reg_rdata,

    output reg         request,
    output reg         request_write,
    output reg  [9:0]  request_address,
    output reg  [31:0] request_write_data,
    input  wire        reply_ack,
    input  wire        reply_error,
    input  wire [31:0] reply_read_data,
    input  wire        core_in_reset
);

    localparam IDLE  = 2'd0;
    localparam WAIT  = 2'd1;
    localparam REPLY = 2'd2;

    reg        request_in;
    reg  [1:0] state;

    // port registers, held by the master until reg_ack
    always @(posedge clk) begin
        request_in <= reg_req;
        request_write <= reg_write;
        request_address <= reg_addr;
        request_write_data <= reg_wdata;
    end

    // four-phase handshake, reg side
    always @(posedge clk) begin
        if (reset) begin
            state <= IDLE;
            request <= 1'b0;
            reg_ack <= 1'b0;
            reg_error <= 1'b0;
            reg_rdata <= 32'd0;
        end else begin
            case (state)
                IDLE: begin
                    if (request_in & core_in_reset) begin
                        reg_ack <= 1'b1;
                        reg_error <= 1'b1;
                        state <= REPLY;
                    end else if (request_in) begin
                        request <= 1'b1;
                        state <= WAIT;
                    end
                end
                WAIT: begin
                    if (core_in_reset) begin
                        request <= 1'b0;
                        reg_ack <= 1'b1;
                        reg_error <= 1'b1;
                        state <= REPLY;
                    end else if (reply_ack) begin
                        request <= 1'b0;
                        reg_ack <= 1'b1;
                        reg_error <= reply_error;
                        reg_rdata <= reply_read_data;
                        state <= REPLY;
                    end
                end
                REPLY: begin
                    if (~request_in) begin
                        reg_ack <= 1'b0;
                        reg_error <= 1'b0;
                        reg_rdata <= 32'd0;
                        state <= IDLE;
                    end
                end
            endcase
        end
    end

endmodule
