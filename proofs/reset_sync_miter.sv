module reset_sync_miter (
    input wire clk,
    input wire rst_n,
    input wire test_mode
);

    wire reset_original;
    wire reset_mutant;
    reg  [1:0] edges = 2'd0;

    reset_sync original (
        .clk(clk),
        .rst_n(rst_n),
        .test_mode(test_mode),
        .reset(reset_original)
    );

    mutant_reset_sync mutant (
        .clk(clk),
        .rst_n(rst_n),
        .test_mode(test_mode),
        .reset(reset_mutant)
    );

    // Each copy starts from its own arbitrary state, and the output counts once two edges
    // have filled both synchronizer stages from rst_n.
    always @(posedge clk) begin
        if (edges != 2'd2) begin
            edges <= edges + 2'd1;
        end
    end

    always @(*) begin
        assume (!test_mode);
        if (edges == 2'd2) begin
            assert (reset_original == reset_mutant);
        end
    end

endmodule

module AO22x1_ASAP7_75t_L (
    input  wire A1,
    input  wire A2,
    input  wire B1,
    input  wire B2,
    output wire Y
);

    assign Y = (A1 & A2) | (B1 & B2);

endmodule
