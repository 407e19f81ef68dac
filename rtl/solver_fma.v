module solver_fma (
    input  wire        clk,
    input  wire        reset,
    input  wire        test_enable,
    input  wire        in_valid,
    input  wire [31:0] in_a,
    input  wire [31:0] in_b,
    input  wire [31:0] in_c,
    input  wire [5:0]  in_tag,
    output wire        busy,
    output wire        out_valid,
    output wire [5:0]  out_tag,
    output reg  [31:0] out_result
);

    localparam [31:0] CANONICAL_NAN = 32'h7FC00000;

    // stage valid bits
    reg valid_0;
    reg valid_1;
    reg valid_2;
    reg valid_3;

    always @(posedge clk) begin
        if (reset) begin
            valid_0 <= 1'b0;
            valid_1 <= 1'b0;
            valid_2 <= 1'b0;
            valid_3 <= 1'b0;
        end else begin
            valid_0 <= in_valid;
            valid_1 <= valid_0;
            valid_2 <= valid_1;
            valid_3 <= valid_2;
        end
    end

    assign busy = valid_0 | valid_1 | valid_2 | valid_3;
    assign out_valid = valid_3;

    wire clock_0;
    wire clock_1;
    wire clock_2;
    wire clock_3;

    clock_gate gate_0 (.clk(clk), .enable(in_valid), .reset(reset), .test_enable(test_enable), .gated_clk(clock_0));
    clock_gate gate_1 (.clk(clk), .enable(valid_0), .reset(reset), .test_enable(test_enable), .gated_clk(clock_1));
    clock_gate gate_2 (.clk(clk), .enable(valid_1), .reset(reset), .test_enable(test_enable), .gated_clk(clock_2));
    clock_gate gate_3 (.clk(clk), .enable(valid_2), .reset(reset), .test_enable(test_enable), .gated_clk(clock_3));

    // operand registers
    reg [31:0] a_0;
    reg [31:0] b_0;
    reg [31:0] c_0;
    reg [5:0]  tag_0;

    always @(posedge clock_0) begin
        a_0 <= in_a;
        b_0 <= in_b;
        c_0 <= in_c;
        tag_0 <= in_tag;
    end

    // stage 1: unpack, classify, partial products, addend alignment
    wire       sign_a = a_0[31];
    wire       sign_b = b_0[31];
    wire       sign_c = c_0[31];
    wire [7:0] exponent_a = a_0[30:23];
    wire [7:0] exponent_b = b_0[30:23];
    wire [7:0] exponent_c = c_0[30:23];

    wire zero_a = (exponent_a == 8'd0);
    wire zero_b = (exponent_b == 8'd0);
    wire zero_c = (exponent_c == 8'd0);
    wire top_a = (exponent_a == 8'd255);
    wire top_b = (exponent_b == 8'd255);
    wire top_c = (exponent_c == 8'd255);
    wire nan_a = top_a & (a_0[22:0] != 23'd0);
    wire nan_b = top_b & (b_0[22:0] != 23'd0);
    wire nan_c = top_c & (c_0[22:0] != 23'd0);
    wire infinite_a = top_a & (a_0[22:0] == 23'd0);
    wire infinite_b = top_b & (b_0[22:0] == 23'd0);
    wire infinite_c = top_c & (c_0[22:0] == 23'd0);

    wire sign_product = sign_a ^ sign_b;
    wire product_zero = zero_a | zero_b;
    wire product_infinite = infinite_a | infinite_b;

    wire result_nan_1 = nan_a | nan_b | nan_c
                      | (product_infinite & product_zero)
                      | (product_infinite & infinite_c & (sign_c != sign_product));
    wire result_infinite_1 = product_infinite | infinite_c;
    wire infinite_sign_1 = product_infinite ? sign_product : sign_c;
    wire zero_sign_1 = product_zero & zero_c & sign_product & sign_c;

    // shift of the addend below its leftmost place, a_exp + b_exp - c_exp - 101
    wire signed [9:0] distance = $signed({2'b00, exponent_a}) + $signed({2'b00, exponent_b})
                               - $signed({2'b00, exponent_c}) - 10'sd101;
    wire addend_dominant = ~product_zero & ~zero_c & distance[9];
    wire bypass = product_zero | addend_dominant;
    wire addend_below = ~bypass & (distance > 10'sd72);

    // the product has its unit place at bit 46, and an addend at shift 0 its leading one at bit 72
    wire signed [9:0] exponent_base_1 = bypass ? ($signed({2'b00, exponent_c}) - 10'sd26)
                                               : ($signed({2'b00, exponent_a}) + $signed({2'b00, exponent_b}) - 10'sd127);

    wire [23:0] mantissa_a = {1'b1, a_0[22:0]};
    wire [23:0] mantissa_b = {1'b1, b_0[22:0]};
    wire [23:0] mantissa_c = {~zero_c, c_0[22:0] & {23{~zero_c}}};

    // two half products, summed with the addend in stage 2
    wire [35:0] product_low = mantissa_a * mantissa_b[11:0];
    wire [35:0] product_high = mantissa_a * mantissa_b[23:12];
    wire        clear_product = bypass;

    wire [6:0]  shift = bypass ? 7'd0 : distance[6:0];
    wire [72:0] addend_shifted = {mantissa_c, 49'd0} >> shift;
    wire [72:0] addend_window = addend_below ? 73'd0 : addend_shifted;

    // addend bits that fall below bit 0 only set the sticky bit
    reg [4:0] trailing_c;
    integer bit_index;
    always @(*) begin
        trailing_c = 5'd23;
        for (bit_index = 22; bit_index >= 0; bit_index = bit_index - 1) begin
            if (mantissa_c[bit_index]) begin
                trailing_c = bit_index[4:0];
            end
        end
    end

    wire [6:0] lost_bits = addend_below ? 7'd73 : shift;
    wire       sticky_1 = ~zero_c & ~bypass & ({2'b00, trailing_c} + 7'd49 < lost_bits);

    reg [35:0] product_low_1;
    reg [35:0] product_high_1;
    reg [72:0] addend_1;
    reg        sticky_1_q;
    reg        subtract_1;
    reg        sign_product_1;
    reg        sign_addend_1;
    reg signed [9:0] exponent_1;
    reg        nan_1;
    reg        infinite_1;
    reg        infinite_sign_1_q;
    reg        zero_sign_1_q;
    reg [5:0]  tag_1;

    always @(posedge clock_1) begin
        product_low_1 <= clear_product ? 36'd0 : product_low;
        product_high_1 <= clear_product ? 36'd0 : product_high;
        addend_1 <= addend_window;
        sticky_1_q <= sticky_1;
        subtract_1 <= sign_product ^ sign_c;
        sign_product_1 <= sign_product;
        sign_addend_1 <= sign_c;
        exponent_1 <= exponent_base_1;
        nan_1 <= result_nan_1;
        infinite_1 <= result_infinite_1;
        infinite_sign_1_q <= infinite_sign_1;
        zero_sign_1_q <= zero_sign_1;
        tag_1 <= tag_0;
    end

    // stage 2: product plus or minus addend, both orders of subtraction
    wire [73:0] low_term = {38'd0, product_low_1};
    wire [73:0] high_term = {26'd0, product_high_1, 12'd0};
    wire [73:0] addend_term = {1'b0, addend_1};
    wire [73:0] addend_signed = subtract_1 ? ~addend_term : addend_term;

    // product - addend, or product + addend, where a lost addend bit borrows one
    wire [73:0] forward_sum = low_term ^ high_term ^ addend_signed;
    wire [73:0] forward_carry = (low_term & high_term) | (low_term & addend_signed) | (high_term & addend_signed);
    wire        forward_in = subtract_1 & ~sticky_1_q;
    wire [73:0] forward_total = forward_sum + {forward_carry[72:0], 1'b0} + {73'd0, forward_in};

    // addend - product, used when the first difference is negative
    wire [73:0] reverse_sum = addend_term ^ ~low_term ^ ~high_term;
    wire [73:0] reverse_carry = (addend_term & ~low_term) | (addend_term & ~high_term) | (~low_term & ~high_term);
    wire [73:0] reverse_total = reverse_sum + {reverse_carry[72:0], 1'b1} + 74'd1;

    wire        negative = subtract_1 & forward_total[73];
    wire [73:0] magnitude = negative ? reverse_total : forward_total;
    wire        sign_2 = negative ? sign_addend_1 : sign_product_1;

    reg [73:0] magnitude_2;
    reg        sign_2_q;
    reg        sticky_2;
    reg signed [9:0] exponent_2;
    reg        nan_2;
    reg        infinite_2;
    reg        infinite_sign_2;
    reg        zero_sign_2;
    reg [5:0]  tag_2;

    always @(posedge clock_2) begin
        magnitude_2 <= magnitude;
        sign_2_q <= sign_2;
        sticky_2 <= sticky_1_q;
        exponent_2 <= exponent_1;
        nan_2 <= nan_1;
        infinite_2 <= infinite_1;
        infinite_sign_2 <= infinite_sign_1_q;
        zero_sign_2 <= zero_sign_1_q;
        tag_2 <= tag_1;
    end

    // stage 3: leading zero count and normalization
    wire [127:0] padded = {magnitude_2, 54'd0};
    wire [63:0]  any_1;
    wire [63:0]  count_1;
    wire [31:0]  any_2;
    wire [63:0]  count_2;
    wire [15:0]  any_3;
    wire [47:0]  count_3;
    wire [7:0]   any_4;
    wire [31:0]  count_4;
    wire [3:0]   any_5;
    wire [19:0]  count_5;
    wire [1:0]   any_6;
    wire [11:0]  count_6;

    genvar group;
    generate
        for (group = 0; group < 64; group = group + 1) begin : pairs
            assign any_1[group] = padded[2 * group + 1] | padded[2 * group];
            assign count_1[group] = ~padded[2 * group + 1];
        end
        for (group = 0; group < 32; group = group + 1) begin : quads
            assign any_2[group] = any_1[2 * group + 1] | any_1[2 * group];
            assign count_2[2 * group +: 2] = any_1[2 * group + 1] ? {1'b0, count_1[2 * group + 1]}
                                                                 : {1'b1, count_1[2 * group]};
        end
        for (group = 0; group < 16; group = group + 1) begin : octets
            assign any_3[group] = any_2[2 * group + 1] | any_2[2 * group];
            assign count_3[3 * group +: 3] = any_2[2 * group + 1] ? {1'b0, count_2[2 * (2 * group + 1) +: 2]}
                                                                 : {1'b1, count_2[2 * (2 * group) +: 2]};
        end
        for (group = 0; group < 8; group = group + 1) begin : sixteens
            assign any_4[group] = any_3[2 * group + 1] | any_3[2 * group];
            assign count_4[4 * group +: 4] = any_3[2 * group + 1] ? {1'b0, count_3[3 * (2 * group + 1) +: 3]}
                                                                 : {1'b1, count_3[3 * (2 * group) +: 3]};
        end
        for (group = 0; group < 4; group = group + 1) begin : thirtytwos
            assign any_5[group] = any_4[2 * group + 1] | any_4[2 * group];
            assign count_5[5 * group +: 5] = any_4[2 * group + 1] ? {1'b0, count_4[4 * (2 * group + 1) +: 4]}
                                                                 : {1'b1, count_4[4 * (2 * group) +: 4]};
        end
        for (group = 0; group < 2; group = group + 1) begin : sixtyfours
            assign any_6[group] = any_5[2 * group + 1] | any_5[2 * group];
            assign count_6[6 * group +: 6] = any_5[2 * group + 1] ? {1'b0, count_5[5 * (2 * group + 1) +: 5]}
                                                                 : {1'b1, count_5[5 * (2 * group) +: 5]};
        end
    endgenerate

    wire       nonzero = any_6[1] | any_6[0];
    wire [6:0] leading = any_6[1] ? {1'b0, count_6[11:6]} : {1'b1, count_6[5:0]};

    wire [73:0] normalized = magnitude_2 << leading;
    wire signed [9:0] exponent_3 = exponent_2 + 10'sd27 - $signed({3'b000, leading});

    reg [73:0] normalized_3;
    reg signed [9:0] exponent_3_q;
    reg        overflow_plain;
    reg        overflow_carry;
    reg        underflow_plain;
    reg        underflow_carry;
    reg        exact_zero_3;
    reg        sign_3;
    reg        sticky_3;
    reg        nan_3;
    reg        infinite_3;
    reg        infinite_sign_3;
    reg        zero_sign_3;
    reg [5:0]  tag_3;

    always @(posedge clock_3) begin
        normalized_3 <= normalized;
        exponent_3_q <= exponent_3;
        overflow_plain <= (exponent_3 > 10'sd254);
        overflow_carry <= (exponent_3 > 10'sd253);
        underflow_plain <= (exponent_3 < 10'sd1);
        underflow_carry <= (exponent_3 < 10'sd0);
        exact_zero_3 <= ~nonzero;
        sign_3 <= sign_2_q;
        sticky_3 <= sticky_2;
        nan_3 <= nan_2;
        infinite_3 <= infinite_2;
        infinite_sign_3 <= infinite_sign_2;
        zero_sign_3 <= zero_sign_2;
        tag_3 <= tag_2;
    end

    // stage 4: round to nearest even, range checks, special results
    wire [23:0] significand = normalized_3[73:50];
    wire        round_bit = normalized_3[49];
    wire        sticky_4 = (normalized_3[48:0] != 49'd0) | sticky_3;
    wire        round_up = round_bit & (sticky_4 | significand[0]);
    wire [24:0] rounded = {1'b0, significand} + {24'd0, round_up};
    wire        carry = rounded[24];
    wire [7:0]  exponent_field = exponent_3_q[7:0] + {7'd0, carry};
    wire        overflow = carry ? overflow_carry : overflow_plain;
    wire        underflow = carry ? underflow_carry : underflow_plain;

    always @(*) begin
        if (nan_3) begin
            out_result = CANONICAL_NAN;
        end else if (infinite_3) begin
            out_result = {infinite_sign_3, 8'hFF, 23'd0};
        end else if (exact_zero_3) begin
            out_result = {zero_sign_3, 31'd0};
        end else if (overflow) begin
            out_result = {sign_3, 8'hFF, 23'd0};
        end else if (underflow) begin
            out_result = {sign_3, 31'd0};
        end else begin
            out_result = {sign_3, exponent_field, rounded[22:0]};
        end
    end

    assign out_tag = tag_3;

endmodule
