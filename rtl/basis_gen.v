module basis_gen (
    input  wire         clk,
    input  wire         reset,
    input  wire         test_enable,
    input  wire         basis_enable,
    input  wire [63:0]  replay_pair,
    input  wire         history_clear,
    input  wire         history_advance,
    output wire [503:0] term_bus
);

    wire         pipeline_clk;
    wire         history_clk;

    reg  [11:0]  basis_i;
    reg  [11:0]  basis_q;
    reg  [11:0]  target_i;
    reg  [11:0]  target_q;
    reg  [17:0]  square_i_high;
    reg  [17:0]  square_i_low;
    reg  [17:0]  square_q_high;
    reg  [17:0]  square_q_low;
    reg  [23:0]  energy;
    reg  [15:0]  power2;
    reg  [23:0]  power4_high;
    reg  [23:0]  power4_low;
    reg  [19:0]  order3_high_i;
    reg  [19:0]  order3_low_i;
    reg  [19:0]  order3_high_q;
    reg  [19:0]  order3_low_q;
    reg  [31:0]  power4_product;
    reg  [28:0]  order3_product_i;
    reg  [28:0]  order3_product_q;
    reg  [15:0]  power4;
    reg  [11:0]  order3_i;
    reg  [11:0]  order3_q;
    reg  [23:0]  power6_high;
    reg  [23:0]  power6_low;
    reg  [19:0]  order5_high_i;
    reg  [19:0]  order5_low_i;
    reg  [19:0]  order5_high_q;
    reg  [19:0]  order5_low_q;
    reg  [31:0]  power6_product;
    reg  [28:0]  order5_product_i;
    reg  [28:0]  order5_product_q;
    reg  [15:0]  power6;
    reg  [11:0]  order5_i;
    reg  [11:0]  order5_q;
    reg  [19:0]  order7_high_i;
    reg  [19:0]  order7_low_i;
    reg  [19:0]  order7_high_q;
    reg  [19:0]  order7_low_q;
    reg  [28:0]  order7_product_i;
    reg  [28:0]  order7_product_q;
    reg  [11:0]  order7_i;
    reg  [11:0]  order7_q;

    reg  [479:0] taps;
    reg  [23:0]  target;

    wire [95:0]  newest;

    // rounding to nearest even with saturation
    function [11:0] round_sample;
        input [15:0] value;
        reg   [16:0] sum;
        begin
            sum = {value[15], value} + 17'd7 + value[4];
            if (!sum[16] && sum[15]) begin
                round_sample = 12'h7ff;
            end else begin
                round_sample = sum[15:4];
            end
        end
    endfunction

    function [15:0] round_energy;
        input [23:0] value;
        reg   [24:0] sum;
        begin
            sum = {1'b0, value} + 25'd63 + value[7];
            if (sum[23]) begin
                round_energy = 16'hffff;
            end else begin
                round_energy = sum[22:7];
            end
        end
    endfunction

    function [15:0] round_power;
        input [31:0] value;
        reg   [32:0] sum;
        begin
            sum = {1'b0, value} + 33'h7fff + value[16];
            if (sum[32]) begin
                round_power = 16'hffff;
            end else begin
                round_power = sum[31:16];
            end
        end
    endfunction

    function [11:0] round_term;
        input [28:0] value;
        reg   [29:0] sum;
        begin
            sum = {value[28], value} + 30'h7fff + value[16];
            if (!sum[29] && sum[28:27] != 2'b00) begin
                round_term = 12'h7ff;
            end else if (sum[29] && sum[28:27] != 2'b11) begin
                round_term = 12'h800;
            end else begin
                round_term = sum[27:16];
            end
        end
    endfunction

    // the caller adds the zero top bit of the factor, because the simulator drops a zero bit
    // added inside a function when it inlines the function, and then sign-extends the byte
    function [19:0] scale_sample;
        input [11:0] sample;
        input [8:0]  factor;
        begin
            scale_sample = $signed(sample) * $signed(factor);
        end
    endfunction

    function [28:0] join_sample;
        input [19:0] high;
        input [19:0] low;
        begin
            join_sample = ($signed(high) <<< 8) + $signed(low);
        end
    endfunction

    clock_gate u_pipeline_gate (
        .clk(clk),
        .enable(basis_enable),
        .reset(reset),
        .test_enable(test_enable),
        .gated_clk(pipeline_clk)
    );

    clock_gate u_history_gate (
        .clk(clk),
        .enable(history_clear | history_advance),
        .reset(reset),
        .test_enable(test_enable),
        .gated_clk(history_clk)
    );

    // the replay pair holds for a whole sample, so the stages below run free
    // and settle within thirteen cycles without valid bits
    // every product is split on the bytes (or six-bit halves) of its second
    // factor, and the parts are added in the next stage

    // 12-bit samples
    always @(posedge pipeline_clk) begin
        basis_i <= round_sample(replay_pair[63:48]);
        basis_q <= round_sample(replay_pair[47:32]);
        target_i <= round_sample(replay_pair[31:16]);
        target_q <= round_sample(replay_pair[15:0]);
    end

    // |x|^2
    always @(posedge pipeline_clk) begin
        square_i_high <= $signed(basis_i) * $signed(basis_i[11:6]);
        square_i_low <= $signed(basis_i) * $signed({1'b0, basis_i[5:0]});
        square_q_high <= $signed(basis_q) * $signed(basis_q[11:6]);
        square_q_low <= $signed(basis_q) * $signed({1'b0, basis_q[5:0]});
    end

    always @(posedge pipeline_clk) begin
        energy <= ($signed(square_i_high) <<< 6) + ($signed(square_q_high) <<< 6) + $signed(square_i_low) + $signed(square_q_low);
    end

    // |x|^2 / 2
    always @(posedge pipeline_clk) begin
        power2 <= round_energy(energy);
    end

    // |x|^4 / 4 and order 3
    always @(posedge pipeline_clk) begin
        power4_high <= power2 * power2[15:8];
        power4_low <= power2 * power2[7:0];
        order3_high_i <= scale_sample(basis_i, {1'b0, power2[15:8]});
        order3_low_i <= scale_sample(basis_i, {1'b0, power2[7:0]});
        order3_high_q <= scale_sample(basis_q, {1'b0, power2[15:8]});
        order3_low_q <= scale_sample(basis_q, {1'b0, power2[7:0]});
    end

    always @(posedge pipeline_clk) begin
        power4_product <= {power4_high, 8'd0} + power4_low;
        order3_product_i <= join_sample(order3_high_i, order3_low_i);
        order3_product_q <= join_sample(order3_high_q, order3_low_q);
    end

    always @(posedge pipeline_clk) begin
        power4 <= round_power(power4_product);
        order3_i <= round_term(order3_product_i);
        order3_q <= round_term(order3_product_q);
    end

    // |x|^6 / 8 and order 5
    always @(posedge pipeline_clk) begin
        power6_high <= power2 * power4[15:8];
        power6_low <= power2 * power4[7:0];
        order5_high_i <= scale_sample(basis_i, {1'b0, power4[15:8]});
        order5_low_i <= scale_sample(basis_i, {1'b0, power4[7:0]});
        order5_high_q <= scale_sample(basis_q, {1'b0, power4[15:8]});
        order5_low_q <= scale_sample(basis_q, {1'b0, power4[7:0]});
    end

    always @(posedge pipeline_clk) begin
        power6_product <= {power6_high, 8'd0} + power6_low;
        order5_product_i <= join_sample(order5_high_i, order5_low_i);
        order5_product_q <= join_sample(order5_high_q, order5_low_q);
    end

    always @(posedge pipeline_clk) begin
        power6 <= round_power(power6_product);
        order5_i <= round_term(order5_product_i);
        order5_q <= round_term(order5_product_q);
    end

    // order 7
    always @(posedge pipeline_clk) begin
        order7_high_i <= scale_sample(basis_i, {1'b0, power6[15:8]});
        order7_low_i <= scale_sample(basis_i, {1'b0, power6[7:0]});
        order7_high_q <= scale_sample(basis_q, {1'b0, power6[15:8]});
        order7_low_q <= scale_sample(basis_q, {1'b0, power6[7:0]});
    end

    always @(posedge pipeline_clk) begin
        order7_product_i <= join_sample(order7_high_i, order7_low_i);
        order7_product_q <= join_sample(order7_high_q, order7_low_q);
    end

    always @(posedge pipeline_clk) begin
        order7_i <= round_term(order7_product_i);
        order7_q <= round_term(order7_product_q);
    end

    // five-tap history
    assign newest = {order7_i, order7_q, order5_i, order5_q, order3_i, order3_q, basis_i, basis_q};

    // tap 4 needs no clear because it is loaded from tap 3 before it is used
    always @(posedge history_clk) begin
        if (history_clear) begin
            taps[383:0] <= 384'd0;
        end else begin
            taps[383:0] <= {taps[287:0], newest};
        end
        taps[479:384] <= taps[383:288];
    end

    always @(posedge history_clk) begin
        target <= {target_i, target_q};
    end

    assign term_bus = {target, taps};

endmodule
