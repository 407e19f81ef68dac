module solver_coef_port (
    input  wire        clk,
    input  wire        reset,
    input  wire        start,
    input  wire        job,
    input  wire [15:0] value_i,
    input  wire [15:0] value_q,
    input  wire        coef_ready,
    input  wire        abandon,
    output reg  [4:0]  read_index,
    output wire        finished,
    output reg         coef_valid,
    output reg         coef_job,
    output reg         coef_last,
    output reg  [4:0]  coef_index,
    output reg  [15:0] coef_i,
    output reg  [15:0] coef_q
);

    reg sending;

    // coef_ready comes straight from the pin and only steers the register enables
    wire take = ~coef_valid | coef_ready;

    assign finished = coef_valid & coef_ready & coef_last;

    always @(posedge clk) begin
        if (reset) begin
            sending <= 1'b0;
            read_index <= 5'd0;
            coef_valid <= 1'b0;
            coef_job <= 1'b0;
            coef_last <= 1'b0;
            coef_index <= 5'd0;
        end else begin
            if (start) begin
                sending <= 1'b1;
                read_index <= 5'd0;
            end else if (take) begin
                if (sending) begin
                    coef_valid <= 1'b1;
                    coef_job <= job;
                    coef_last <= (read_index == 5'd19);
                    coef_index <= read_index;
                    read_index <= read_index + 5'd1;
                    if (read_index == 5'd19) begin
                        sending <= 1'b0;
                    end
                end else begin
                    coef_valid <= 1'b0;
                end
            end
        end

        if (abandon) begin
            sending <= 1'b0;
            coef_valid <= 1'b0;
        end
    end

    // offered value
    always @(posedge clk) begin
        if (take & sending & ~start) begin
            coef_i <= value_i;
            coef_q <= value_q;
        end
    end

endmodule
