module reset_sync (
    input  wire clk,
    input  wire rst_n,
    input  wire test_mode,
    output wire reset
);

    reg  [1:0] stage;
    wire       functional;
    wire       reset_n;

    always @(posedge clk) begin
        stage <= {stage[0], rst_n};
    end

    // scan controls the reset straight from the port
    // the select is a kit cell, because synthesis folds a plain mux into one complex gate
    // through which case analysis on test_mode no longer cuts the port path
    assign functional = ~test_mode;

    AO22x1_ASAP7_75t_L u_select (
        .A1(test_mode),
        .A2(rst_n),
        .B1(functional),
        .B2(stage[1]),
        .Y(reset_n)
    );

    assign reset = ~reset_n;

endmodule
