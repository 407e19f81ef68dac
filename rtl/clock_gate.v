module clock_gate (
    input  wire clk,
    input  wire enable,
    input  wire reset,
    input  wire test_enable,
    output wire gated_clk
);

    // reset opens the gate so that the registers behind it see the synchronous reset
    ICGx1_ASAP7_75t_L u_icg (
        .CLK(clk),
        .ENA(enable | reset),
        .SE(test_enable),
        .GCLK(gated_clk)
    );

endmodule
