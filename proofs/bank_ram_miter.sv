module bank_ram_miter #(
    parameter FUNCTIONAL = 0
) (
    input wire        clk,
    input wire        reset,
    input wire        test_mode,
    input wire        read_enable,
    input wire [6:0]  read_address,
    input wire        write_enable,
    input wire [6:0]  write_address,
    input wire [63:0] write_data
);

    wire [63:0] read_data_original;
    wire [63:0] read_data_mutant;
    reg  [1:0]  read_seen = 2'b00;

    bank_ram original (
        .clk(clk),
        .reset(reset),
        .test_mode(test_mode),
        .read_enable(read_enable),
        .read_address(read_address),
        .write_enable(write_enable),
        .write_address(write_address),
        .write_data(write_data),
        .read_data(read_data_original)
    );

    mutant_bank_ram mutant (
        .clk(clk),
        .reset(reset),
        .test_mode(test_mode),
        .read_enable(read_enable),
        .read_address(read_address),
        .write_enable(write_enable),
        .write_address(write_address),
        .write_data(write_data),
        .read_data(read_data_mutant)
    );

    // The registers start from any state, and the outputs are compared from the edge at which
    // the first read loads them. Until then neither holds a word of the bank.
    always @(posedge clk) begin
        if (read_enable & ~test_mode) begin
            read_seen[0] <= 1'b1;
        end
        read_seen[1] <= read_seen[0];
    end

    // with FUNCTIONAL set, test_mode is held at 0 as in the functional mode
    always @(*) begin
        if (FUNCTIONAL)
            assume (!test_mode);
        if (read_seen[1]) begin
            assert (read_data_original == read_data_mutant);
        end
    end

endmodule

module ICGx1_ASAP7_75t_L (
    input  wire CLK,
    input  wire ENA,
    input  wire SE,
    output wire GCLK
);

    reg enable_latch;

    always @(*) begin
        if (!CLK) begin
            enable_latch = ENA | SE;
        end
    end

    assign GCLK = CLK & enable_latch;

endmodule
