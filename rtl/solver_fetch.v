module solver_fetch #(
    parameter LANES = 5
) (
    input  wire       clk,
    input  wire       reset,
    input  wire       start,
    input  wire       stop,
    input  wire       row_done,
    input  wire       accept,
    output wire       request,
    output wire [5:0] address,
    output wire [2:0] first_lane,
    output wire [2:0] last_lane,
    output wire [4:0] first_column,
    output wire       segment_first,
    output wire       segment_last
);

    localparam [2:0] IDLE = 3'd0;
    localparam [2:0] ROW = 3'd1;
    localparam [2:0] CROSS = 3'd2;
    localparam [2:0] UPDATE = 3'd3;
    localparam [2:0] WAIT = 3'd4;
    localparam [2:0] BACK = 3'd5;

    reg [2:0] phase;
    reg [4:0] row;
    reg [4:0] update_row;
    reg [7:0] entry;
    reg [7:0] segment_start;
    reg [7:0] row_base;
    reg [4:0] remaining;
    reg [4:0] column;
    reg       first;

    // place of the current entry in the banks
    wire [7:0] quotient = entry / LANES;
    wire [7:0] remainder = entry % LANES;
    wire [2:0] lane = remainder[2:0];
    wire [3:0] room = LANES - {1'b0, lane};
    wire [4:0] count = ({1'b0, room} < remaining) ? {1'b0, room} : remaining;
    wire       last = (count == remaining);

    assign request = (phase == ROW) | (phase == CROSS) | (phase == UPDATE) | (phase == BACK);
    assign address = quotient[5:0];
    assign first_lane = lane;
    assign last_lane = lane + count[2:0] - 3'd1;
    assign first_column = column;
    assign segment_first = first;
    assign segment_last = last;

    // row k starts at entry 20k - k(k-1)/2, the next row 20 - k entries later
    wire [7:0] next_base = row_base + 8'd20 - {3'd0, row};
    wire [7:0] back_base = row_base - 8'd21 + {3'd0, row};
    wire [7:0] next_segment = segment_start + 8'd19 - {3'd0, update_row};

    always @(posedge clk) begin
        if (reset | stop) begin
            phase <= IDLE;
            row <= 5'd0;
            update_row <= 5'd0;
            entry <= 8'd0;
            segment_start <= 8'd0;
            row_base <= 8'd0;
            remaining <= 5'd0;
            column <= 5'd0;
            first <= 1'b0;
        end else if (start) begin
            phase <= ROW;
            row <= 5'd0;
            row_base <= 8'd0;
            entry <= 8'd0;
            remaining <= 5'd20;
            column <= 5'd0;
            first <= 1'b1;
        end else if (phase == WAIT) begin
            if (row_done) begin
                first <= 1'b1;
                if (row == 5'd19) begin
                    phase <= BACK;
                    entry <= row_base;
                    remaining <= 5'd1;
                    column <= 5'd19;
                end else begin
                    phase <= ROW;
                    row <= row + 5'd1;
                    row_base <= next_base;
                    entry <= next_base;
                    remaining <= 5'd19 - row;
                    column <= row + 5'd1;
                end
            end
        end else if (accept) begin
            first <= 1'b0;
            entry <= entry + {3'd0, count};
            column <= column + count;
            remaining <= remaining - count;

            // segment finished
            if (last) begin
                first <= 1'b1;
                case (phase)
                    ROW: begin
                        phase <= CROSS;
                        entry <= 8'd210 + {3'd0, row};
                        remaining <= 5'd1;
                        column <= 5'd20;
                    end
                    CROSS: begin
                        if (row == 5'd0) begin
                            phase <= WAIT;
                        end else begin
                            phase <= UPDATE;
                            update_row <= 5'd0;
                            segment_start <= {3'd0, row};
                            entry <= {3'd0, row};
                            remaining <= 5'd20 - row;
                            column <= row;
                        end
                    end
                    UPDATE: begin
                        if (update_row + 5'd1 == row) begin
                            phase <= WAIT;
                        end else begin
                            update_row <= update_row + 5'd1;
                            segment_start <= next_segment;
                            entry <= next_segment;
                            remaining <= 5'd20 - row;
                            column <= row;
                        end
                    end
                    BACK: begin
                        if (row == 5'd0) begin
                            phase <= IDLE;
                        end else begin
                            row <= row - 5'd1;
                            row_base <= back_base;
                            entry <= back_base;
                            remaining <= 5'd21 - row;
                            column <= row - 5'd1;
                        end
                    end
                    default: begin
                        phase <= IDLE;
                    end
                endcase
            end
        end
    end

endmodule
