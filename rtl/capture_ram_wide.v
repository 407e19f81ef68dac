// capture RAM of 128-bit words: a word is written whole, and a read returns the 64-bit half
// that it addressed
module capture_ram_wide (
    input  wire         clk,
    input  wire         test_enable,
    input  wire         test_mode,
    input  wire         enable,
    input  wire         write,
    input  wire [7:0]   address,
    input  wire         half,
    input  wire [127:0] write_data,
    output reg  [63:0]  read_data
);

    wire         macro_enable;
    wire         macro_clk;
    wire         half_clk;
    wire [127:0] macro_read_data;
    reg          read_pending;
    reg          read_half;

    // shift must never write a RAM, and the macro sees an edge only in an access
    assign macro_enable = enable & ~test_mode;

    clock_gate u_macro_gate (
        .clk(clk),
        .enable(macro_enable),
        .reset(1'b0),
        .test_enable(1'b0),
        .gated_clk(macro_clk)
    );

    fakeram_256x128 u_macro (
        .clk(macro_clk),
        .ce_in(macro_enable),
        .we_in(write),
        .addr_in(address),
        .wd_in(write_data),
        .rd_out(macro_read_data)
    );

    // the half goes with the read, and only that half is registered, in the cycle after it
    always @(posedge clk) begin
        read_pending <= macro_enable & ~write;
        read_half <= half;
    end

    clock_gate u_half_gate (
        .clk(clk),
        .enable(read_pending),
        .reset(1'b0),
        .test_enable(test_enable),
        .gated_clk(half_clk)
    );

    always @(posedge half_clk) begin
        read_data <= read_half ? macro_read_data[127:64] : macro_read_data[63:0];
    end

endmodule
