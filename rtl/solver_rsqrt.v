module solver_rsqrt (
    input  wire [31:0] pivot,
    output wire        fail,
    output wire [31:0] seed
);

    wire [7:0] exponent = pivot[30:23];

    // a pivot must be positive and lie in [2^-100, 2^100), where the seed and
    // the three newton steps stay clear of flush and overflow
    assign fail = pivot[31] | (exponent < 8'd27) | (exponent > 8'd226);

    // an even biased exponent is an odd unbiased one
    wire [4:0] index = {~exponent[0], pivot[22:19]};

    reg [7:0] table_value;

    always @(*) begin
        case (index)
            5'd0:  table_value = 8'd248;
            5'd1:  table_value = 8'd234;
            5'd2:  table_value = 8'd220;
            5'd3:  table_value = 8'd208;
            5'd4:  table_value = 8'd196;
            5'd5:  table_value = 8'd186;
            5'd6:  table_value = 8'd176;
            5'd7:  table_value = 8'd166;
            5'd8:  table_value = 8'd158;
            5'd9:  table_value = 8'd150;
            5'd10: table_value = 8'd142;
            5'd11: table_value = 8'd135;
            5'd12: table_value = 8'd128;
            5'd13: table_value = 8'd121;
            5'd14: table_value = 8'd115;
            5'd15: table_value = 8'd109;
            5'd16: table_value = 8'd101;
            5'd17: table_value = 8'd90;
            5'd18: table_value = 8'd81;
            5'd19: table_value = 8'd72;
            5'd20: table_value = 8'd64;
            5'd21: table_value = 8'd56;
            5'd22: table_value = 8'd49;
            5'd23: table_value = 8'd43;
            5'd24: table_value = 8'd37;
            5'd25: table_value = 8'd31;
            5'd26: table_value = 8'd25;
            5'd27: table_value = 8'd20;
            5'd28: table_value = 8'd15;
            5'd29: table_value = 8'd11;
            5'd30: table_value = 8'd6;
            default: table_value = 8'd2;
        endcase
    end

    // seed exponent 126 - (E - odd) / 2 is 190 - (B + 1) / 2 for biased exponent B
    wire [8:0] half_exponent = ({1'b0, exponent} + 9'd1) >> 1;
    wire [7:0] seed_exponent = 8'd190 - half_exponent[7:0];

    assign seed = {1'b0, seed_exponent, table_value, 15'd0};

endmodule
