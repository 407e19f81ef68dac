module capture_ram_miter (
    input wire        clk,
    input wire        test_enable,
    input wire        test_mode,
    input wire        enable,
    input wire        write,
    input wire [7:0]  address,
    input wire [63:0] write_data
);

    wire [63:0] read_data_original;
    wire [63:0] read_data_mutant;
    reg  [1:0]  read_seen = 2'b00;

    capture_ram original (
        .clk(clk),
        .test_enable(test_enable),
        .test_mode(test_mode),
        .enable(enable),
        .write(write),
        .address(address),
        .write_data(write_data),
        .read_data(read_data_original)
    );

    mutant_capture_ram mutant (
        .clk(clk),
        .test_enable(test_enable),
        .test_mode(test_mode),
        .enable(enable),
        .write(write),
        .address(address),
        .write_data(write_data),
        .read_data(read_data_mutant)
    );

    // The registers start from any state, and the outputs are compared from the edge at which
    // the first read loads them. Until then neither holds a word of the RAM.
    always @(posedge clk) begin
        if (enable & ~write & ~test_mode) begin
            read_seen[0] <= 1'b1;
        end
        read_seen[1] <= read_seen[0];
    end

    always @(*) begin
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
