// The cone from power2 to power6 is compared. The script cuts both copies' power2 register to
// one free input, held as the replay pair holds it for a whole sample, and brings out both
// power6 registers. Every register starts from its own arbitrary state. Six pipeline edges after
// power2 was taken, the copies' power6 must agree for every power2, which covers every sample,
// and the history takes order 7 only after thirteen edges of a held pair.
module basis_power6_bit3_miter (
    input wire        clk,
    input wire        reset,
    input wire        test_enable,
    input wire        basis_enable,
    input wire [63:0] replay_pair,
    input wire        history_clear,
    input wire        history_advance,
    input wire [15:0] power2
);

    // driven by the script after flattening
    (* keep *) wire [15:0] power6_original;
    (* keep *) wire [15:0] power6_mutant;

    wire [503:0] term_bus_original;
    wire [503:0] term_bus_mutant;
    reg  [15:0]  power2_held;
    reg  [2:0]   held_edges = 3'd0;

    basis_gen original (
        .clk(clk),
        .reset(reset),
        .test_enable(test_enable),
        .basis_enable(basis_enable),
        .replay_pair(replay_pair),
        .history_clear(history_clear),
        .history_advance(history_advance),
        .term_bus(term_bus_original)
    );

    mutant_basis_gen mutant (
        .clk(clk),
        .reset(reset),
        .test_enable(test_enable),
        .basis_enable(basis_enable),
        .replay_pair(replay_pair),
        .history_clear(history_clear),
        .history_advance(history_advance),
        .term_bus(term_bus_mutant)
    );

    // power2 is held for a whole sample
    always @(posedge clk) begin
        power2_held <= power2;
        if (held_edges != 3'd0) begin
            assume (power2 == power2_held);
        end
        if (held_edges != 3'd6) begin
            held_edges <= held_edges + 3'd1;
        end
    end

    always @(*) begin
        if (held_edges == 3'd6) begin
            assert (power6_original == power6_mutant);
        end
    end

endmodule

// The gate is modelled open. Every register between power2 and power6 is behind the same
// pipeline gate, so a closed gate only stalls the whole cone.
module ICGx1_ASAP7_75t_L (
    input  wire CLK,
    input  wire ENA,
    input  wire SE,
    output wire GCLK
);

    assign GCLK = CLK;

endmodule
