module bank_ram (
    input  wire        clk,
    input  wire        reset,
    input  wire        test_mode,
    input  wire        read_enable,
    input  wire [6:0]  read_address,
    input  wire        write_enable,
    input  wire [6:0]  write_address,
    input  wire [63:0] write_data,
    output reg  [63:0] read_data
);

    wire        macro_read_enable;
    wire        macro_write_enable;
    wire        read_clk;
    wire        write_clk;
    wire [63:0] macro_read_data;
    reg         read_pending;

    // shift must never write a RAM
    assign macro_read_enable = read_enable & ~test_mode;
    assign macro_write_enable = write_enable & ~test_mode;

    // each port is clocked only in the cycles that use it, so the macro sees no edge in
    // test mode or while its enables are low after reset
    clock_gate u_read_gate (
        .clk(clk),
        .enable(macro_read_enable),
        .reset(1'b0),
        .test_enable(1'b0),
        .gated_clk(read_clk)
    );

    clock_gate u_write_gate (
        .clk(clk),
        .enable(macro_write_enable),
        .reset(1'b0),
        .test_enable(1'b0),
        .gated_clk(write_clk)
    );

    fakeregfile_128x64 u_macro (
        .rclk(read_clk),
        .ren_in(macro_read_enable),
        .raddr_in(read_address),
        .rdata_out(macro_read_data),
        .wclk(write_clk),
        .wen_in(macro_write_enable),
        .waddr_in(write_address),
        .wdata_in(write_data),
        .wmask_in({64{1'b1}})
    );

    // output register
    always @(posedge clk) begin
        read_pending <= macro_read_enable;
    end

    always @(posedge clk) begin
        if (read_pending) begin
            read_data <= macro_read_data;
        end
    end

    // same-address read and write returns no data
    always @(posedge clk) begin
        if (!reset && !test_mode && read_enable && write_enable) begin
            assert (read_address != write_address);
        end
    end

endmodule
