module capture_ram (
    input  wire        clk,
    input  wire        test_enable,
    input  wire        test_mode,
    input  wire        enable,
    input  wire        write,
    input  wire [7:0]  address,
    input  wire [63:0] write_data,
    output reg  [63:0] read_data
);

    wire        macro_enable;
    wire        macro_clk;
    wire        output_clk;
    wire [63:0] macro_read_data;
    reg         read_pending;

    // shift must never write a RAM
    assign macro_enable = enable & ~test_mode;

    // the macro is clocked only in the cycles that access it, so it sees no edge in
    // test mode or while the enable is low after reset
    clock_gate u_macro_gate (
        .clk(clk),
        .enable(macro_enable),
        .reset(1'b0),
        .test_enable(1'b0),
        .gated_clk(macro_clk)
    );

    fakeram_256x64 u_macro (
        .clk(macro_clk),
        .ce_in(macro_enable),
        .we_in(write),
        .addr_in(address),
        .wd_in(write_data),
        .rd_out(macro_read_data)
    );

    // output register, clocked only in the cycle after a read
    always @(posedge clk) begin
        read_pending <= macro_enable & ~write;
    end

    clock_gate u_output_gate (
        .clk(clk),
        .enable(read_pending),
        .reset(1'b0),
        .test_enable(test_enable),
        .gated_clk(output_clk)
    );

    always @(posedge output_clk) begin
        read_data <= macro_read_data;
    end

endmodule
