module mac_lane (
    input  wire        clk,
    input  wire        reset,
    input  wire        test_enable,
    input  wire        test_mode,
    input  wire        lane_busy,

    input  wire        valid,
    input  wire        first,
    input  wire [6:0]  address,
    input  wire [23:0] operand_a,
    input  wire [23:0] operand_b,
    output reg         saturated,

    input  wire        ext_read_en,
    input  wire [6:0]  ext_read_addr,
    input  wire        ext_write_en,
    input  wire [6:0]  ext_write_addr,
    input  wire [63:0] ext_write_data,
    output wire [63:0] read_data
);

    wire        pipeline_clk;
    wire        port_clk;

    reg         valid3;
    reg         first3;
    reg  [6:0]  address3;
    reg         valid4;
    reg         first4;
    reg  [6:0]  address4;
    reg         valid5;
    reg         first5;
    reg  [6:0]  address5;

    reg  [17:0] product_ii_high;
    reg  [17:0] product_ii_low;
    reg  [17:0] product_qq_high;
    reg  [17:0] product_qq_low;
    reg  [17:0] product_iq_high;
    reg  [17:0] product_iq_low;
    reg  [17:0] product_qi_high;
    reg  [17:0] product_qi_low;
    reg  [24:0] product_re;
    reg  [24:0] product_im;

    reg         bank_read_enable;
    reg  [6:0]  bank_read_address;
    reg         bank_write_enable;
    reg  [6:0]  bank_write_address;
    reg  [63:0] bank_write_data;

    wire [32:0] sum_re;
    wire [32:0] sum_im;
    wire        clip_re;
    wire        clip_im;
    wire [31:0] total_re;
    wire [31:0] total_im;
    wire [63:0] accumulated;
    wire        sweep_read;

    clock_gate u_pipeline_gate (
        .clk(clk),
        .enable(lane_busy),
        .reset(reset),
        .test_enable(test_enable),
        .gated_clk(pipeline_clk)
    );

    // the port registers also run for one cycle after each op so that the
    // enables fall again while the lane is idle
    clock_gate u_port_gate (
        .clk(clk),
        .enable(lane_busy | ext_read_en | ext_write_en | bank_read_enable | bank_write_enable),
        .reset(reset),
        .test_enable(test_enable),
        .gated_clk(port_clk)
    );

    // entry control
    always @(posedge pipeline_clk) begin
        if (reset) begin
            valid3 <= 1'b0;
            valid4 <= 1'b0;
            valid5 <= 1'b0;
        end else begin
            valid3 <= valid;
            valid4 <= valid3;
            valid5 <= valid4;
        end
        first3 <= first;
        first4 <= first3;
        first5 <= first4;
        address3 <= address;
        address4 <= address3;
        address5 <= address4;
    end

    // conj(a) * b
    // each 12x12 product is split on the six-bit halves of b and summed in the
    // next cycle together with the complex sum, which keeps the bank read in place
    always @(posedge pipeline_clk) begin
        product_ii_high <= $signed(operand_a[23:12]) * $signed(operand_b[23:18]);
        product_ii_low <= $signed(operand_a[23:12]) * $signed({1'b0, operand_b[17:12]});
        product_qq_high <= $signed(operand_a[11:0]) * $signed(operand_b[11:6]);
        product_qq_low <= $signed(operand_a[11:0]) * $signed({1'b0, operand_b[5:0]});
        product_iq_high <= $signed(operand_a[23:12]) * $signed(operand_b[11:6]);
        product_iq_low <= $signed(operand_a[23:12]) * $signed({1'b0, operand_b[5:0]});
        product_qi_high <= $signed(operand_a[11:0]) * $signed(operand_b[23:18]);
        product_qi_low <= $signed(operand_a[11:0]) * $signed({1'b0, operand_b[17:12]});
    end

    always @(posedge pipeline_clk) begin
        product_re <= ($signed(product_ii_high) <<< 6) + ($signed(product_qq_high) <<< 6) + $signed(product_ii_low) + $signed(product_qq_low);
        product_im <= ($signed(product_iq_high) <<< 6) - ($signed(product_qi_high) <<< 6) + $signed(product_iq_low) - $signed(product_qi_low);
    end

    // saturating accumulate
    assign sum_re = {read_data[63], read_data[63:32]} + {{8{product_re[24]}}, product_re};
    assign sum_im = {read_data[31], read_data[31:0]} + {{8{product_im[24]}}, product_im};
    assign clip_re = sum_re[32] ^ sum_re[31];
    assign clip_im = sum_im[32] ^ sum_im[31];
    assign total_re = clip_re ? {sum_re[32], {31{~sum_re[32]}}} : sum_re[31:0];
    assign total_im = clip_im ? {sum_im[32], {31{~sum_im[32]}}} : sum_im[31:0];

    // the first sample of a job writes the product without a read
    assign accumulated = first5 ? {{7{product_re[24]}}, product_re, {7{product_im[24]}}, product_im} : {total_re, total_im};

    always @(posedge pipeline_clk) begin
        if (reset) begin
            saturated <= 1'b0;
        end else begin
            saturated <= valid5 & ~first5 & (clip_re | clip_im);
        end
    end

    // bank port
    assign sweep_read = valid & ~first;

    always @(posedge port_clk) begin
        if (reset) begin
            bank_read_enable <= 1'b0;
            bank_write_enable <= 1'b0;
        end else begin
            bank_read_enable <= sweep_read | ext_read_en;
            bank_write_enable <= valid5 | ext_write_en;
        end
        bank_read_address <= sweep_read ? address : ext_read_addr;
        bank_write_address <= valid5 ? address5 : ext_write_addr;
        bank_write_data <= valid5 ? accumulated : ext_write_data;
    end

    bank_ram u_bank (
        .clk(clk),
        .reset(reset),
        .test_mode(test_mode),
        .read_enable(bank_read_enable),
        .read_address(bank_read_address),
        .write_enable(bank_write_enable),
        .write_address(bank_write_address),
        .write_data(bank_write_data),
        .read_data(read_data)
    );

endmodule
