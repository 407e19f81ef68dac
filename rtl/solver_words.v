module solver_words (
    input  wire        clk,
    input  wire        reset,
    input  wire        test_enable,
    input  wire        write_valid,
    input  wire [5:0]  write_index,
    input  wire [31:0] write_data,
    input  wire        seed_valid,
    input  wire [31:0] seed_data,
    input  wire [5:0]  read_b_index,
    input  wire [5:0]  read_c_index,
    output wire [31:0] read_b_data,
    output wire [31:0] read_c_data,
    output wire [31:0] half_pivot,
    output wire [31:0] estimate
);

    // words 0..41 hold the complex values t(0..20) (real part even, imaginary odd),
    // 42..45 the pivot half, estimate, square and correction of the Newton steps
    localparam WORDS = 46;
    localparam ESTIMATE = 43;

    wire [32*WORDS-1:0] flat;

    genvar index;
    generate
        for (index = 0; index < WORDS; index = index + 1) begin : word
            wire       selected = write_valid & (write_index == index);
            wire       load = (index == ESTIMATE) ? (selected | seed_valid) : selected;
            wire       word_clock;
            reg [31:0] value;

            clock_gate gate (
                .clk(clk),
                .enable(load),
                .reset(reset),
                .test_enable(test_enable),
                .gated_clk(word_clock)
            );

            if (index == ESTIMATE) begin : seeded
                always @(posedge word_clock) begin
                    value <= seed_valid ? seed_data : write_data;
                end
            end else begin : plain
                always @(posedge word_clock) begin
                    value <= write_data;
                end
            end

            assign flat[32 * index +: 32] = value;
        end
    endgenerate

    // read ports; indices above the last word read zero
    wire [32*64-1:0] padded = {{(32 * (64 - WORDS)){1'b0}}, flat};

    assign read_b_data = padded[32 * read_b_index +: 32];
    assign read_c_data = padded[32 * read_c_index +: 32];
    assign half_pivot = flat[32 * 42 +: 32];
    assign estimate = flat[32 * ESTIMATE +: 32];

endmodule
