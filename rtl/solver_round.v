module solver_round (
    input  wire [31:0] value,
    output reg  [15:0] coefficient
);

    // value is fma(2^scale, w, 1.5 * 2^23), so a result with biased exponent 150
    // carries the rounded coefficient in its fraction, offset by 2^22
    wire        sign = value[31];
    wire [7:0]  exponent = value[30:23];
    wire [22:0] fraction = value[22:0];
    wire        not_number = (exponent == 8'hFF) & (fraction != 23'd0);
    wire [22:0] rounded = {~fraction[22], fraction[21:0]};
    wire        fits = (rounded[22:15] == 8'h00) | (rounded[22:15] == 8'hFF);

    always @(*) begin
        if (not_number) begin
            coefficient = 16'h0000;
        end else if (~sign & (exponent == 8'd150)) begin
            if (fits) begin
                coefficient = rounded[15:0];
            end else if (rounded[22]) begin
                coefficient = 16'h8000;
            end else begin
                coefficient = 16'h7FFF;
            end
        end else if (~sign & (exponent > 8'd150)) begin
            coefficient = 16'h7FFF;
        end else begin
            coefficient = 16'h8000;
        end
    end

endmodule
