module solver_sequencer #(
    parameter LANES = 5
) (
    input  wire       clk,
    input  wire       reset,
    input  wire       start,
    input  wire       stop,
    input  wire       advance,
    input  wire       buffer_valid,
    input  wire [2:0] buffer_first_lane,
    input  wire [2:0] buffer_last_lane,
    input  wire [4:0] buffer_first_column,
    input  wire       buffer_segment_first,
    input  wire       buffer_segment_last,
    input  wire       store_settled,
    input  wire       output_finished,
    input  wire       abandon,
    input  wire       drained,
    output reg        slot,
    output reg        op_valid,
    output reg  [1:0] op_kind,
    output reg  [3:0] op_a_select,
    output reg        op_negate,
    output reg  [2:0] op_b_select,
    output reg  [5:0] op_b_word,
    output reg  [2:0] op_c_select,
    output reg  [5:0] op_c_word,
    output reg  [5:0] op_destination,
    output reg        op_slot,
    output reg  [2:0] op_lane,
    output reg        op_part,
    output reg        op_release,
    output reg  [1:0] op_write_mode,
    output reg  [7:0] op_entry,
    output reg        op_store,
    output reg        op_final,
    output reg        op_row_last,
    output reg        output_start,
    output wire       finish,
    output wire       success
);

    localparam SLOTS = (230 + LANES - 1) / LANES;
    localparam [7:0] STORE_BASE = SLOTS * LANES;

    // op kinds
    localparam [1:0] KIND_FMA = 2'd0;
    localparam [1:0] KIND_LOAD = 2'd1;
    localparam [1:0] KIND_SEED = 2'd2;
    localparam [1:0] KIND_WRITE = 2'd3;

    // operand selects
    localparam [3:0] A_FACTOR_RE = 4'd0;
    localparam [3:0] A_FACTOR_IM = 4'd1;
    localparam [3:0] A_BUFFER = 4'd2;
    localparam [3:0] A_HIGH = 4'd3;
    localparam [3:0] A_LOW = 4'd4;
    localparam [3:0] A_ESTIMATE = 4'd5;
    localparam [3:0] A_HALF_PIVOT = 4'd6;
    localparam [3:0] A_ONE = 4'd7;
    localparam [3:0] A_HALF = 4'd8;
    localparam [3:0] A_SCALE = 4'd9;
    localparam [2:0] B_WORD = 3'd0;
    localparam [2:0] B_BUFFER = 3'd1;
    localparam [2:0] B_FACTOR_RE = 3'd2;
    localparam [2:0] B_FACTOR_IM = 3'd3;
    localparam [2:0] B_TWO16 = 3'd4;
    localparam [2:0] B_ONE = 3'd5;
    localparam [2:0] C_WORD = 3'd0;
    localparam [2:0] C_LOAD = 3'd1;
    localparam [2:0] C_ZERO = 3'd2;
    localparam [2:0] C_ONE_HALF = 3'd3;
    localparam [2:0] C_CONVERT = 3'd4;
    localparam [2:0] C_MAGIC = 3'd5;

    // write data modes
    localparam [1:0] WRITE_RAW = 2'd0;
    localparam [1:0] WRITE_ROUND = 2'd1;
    localparam [1:0] WRITE_HIGH = 2'd2;
    localparam [1:0] WRITE_SEQUENCE = 2'd3;

    // newton step words
    localparam [5:0] WORD_HALF_PIVOT = 6'd42;
    localparam [5:0] WORD_ESTIMATE = 6'd43;
    localparam [5:0] WORD_SQUARE = 6'd44;
    localparam [5:0] WORD_CORRECTION = 6'd45;

    localparam [3:0] IDLE = 4'd0;
    localparam [3:0] CONVERT = 4'd1;
    localparam [3:0] LOAD = 4'd2;
    localparam [3:0] UPDATE = 4'd3;
    localparam [3:0] SEED = 4'd4;
    localparam [3:0] NEWTON = 4'd5;
    localparam [3:0] SCALE = 4'd6;
    localparam [3:0] WRITE = 4'd7;
    localparam [3:0] BACK = 4'd8;
    localparam [3:0] FINAL = 4'd9;
    localparam [3:0] QUANTIZE = 4'd10;
    localparam [3:0] STORE = 4'd11;
    localparam [3:0] STORE_WAIT = 4'd12;
    localparam [3:0] OUTPUT = 4'd13;
    localparam [3:0] DRAIN = 4'd14;

    reg [3:0] state_held;
    reg [4:0] row;
    reg [4:0] update_row;
    reg [7:0] row_base;
    reg [2:0] offset;
    reg       pass;
    reg       part;
    reg       forward;
    reg       factor_loaded;
    reg [3:0] step;
    reg [4:0] column;
    reg [7:0] entry;
    reg [5:0] word;
    reg [4:0] store_index;

    // current lane of the head buffer
    wire [2:0] lane = buffer_first_lane + offset;
    wire [4:0] lane_column = buffer_first_column + {2'd0, offset};
    wire       lane_last = (lane == buffer_last_lane);
    wire       diagonal = (lane_column == row);

    // output_finished is the last transfer of a set, registered beside the east pins, so it
    // comes a cycle after that transfer. The output state ends on it here as if it had been left
    // at the transfer: state is the value that the held register would have had then. The solver
    // takes the end of the set from the same register (solver.v).
    wire [3:0] state = ((state_held == OUTPUT) & output_finished) ? IDLE : state_held;

    assign finish = (state == DRAIN) & drained;
    assign success = (state == OUTPUT);

    always @(posedge clk) begin
        if (reset) begin
            state_held <= IDLE;
            op_valid <= 1'b0;
            output_start <= 1'b0;
            slot <= 1'b0;
        end else if (stop & (state != DRAIN)) begin
            state_held <= DRAIN;
            op_valid <= 1'b0;
            output_start <= 1'b0;
        end else begin
            state_held <= state;
            output_start <= 1'b0;
            if (advance) begin
                op_valid <= 1'b0;
                op_kind <= KIND_FMA;
                op_negate <= 1'b0;
                op_release <= 1'b0;
                op_store <= 1'b0;
                op_final <= 1'b0;
                op_row_last <= 1'b0;
                op_slot <= slot;
                op_lane <= lane;
                op_part <= part;

                case (state)
                    IDLE: begin
                        if (start) begin
                            state_held <= CONVERT;
                            row <= 5'd0;
                            row_base <= 8'd0;
                            offset <= 3'd0;
                            pass <= 1'b0;
                            part <= 1'b0;
                            slot <= 1'b0;
                        end
                    end

                    // entries of the row and its cross entry, int32 to binary32 in two fma:
                    // (2^23 + hi + 2^15) * 2^16 - 2^39 - 2^31 - 2^23, then + (2^23 + lo)
                    CONVERT: begin
                        if (buffer_valid) begin
                            op_valid <= 1'b1;
                            op_a_select <= pass ? A_LOW : A_HIGH;
                            op_b_select <= pass ? B_ONE : B_TWO16;
                            op_c_select <= pass ? C_WORD : C_CONVERT;
                            op_c_word <= {lane_column, part};
                            op_destination <= {lane_column, part};
                            if (~part & ~diagonal) begin
                                part <= 1'b1;
                            end else begin
                                part <= 1'b0;
                                if (lane_last) begin
                                    offset <= 3'd0;
                                    pass <= ~pass;
                                    if (pass) begin
                                        op_release <= 1'b1;
                                        slot <= ~slot;
                                        if (buffer_first_column == 5'd20) begin
                                            state_held <= LOAD;
                                        end
                                    end
                                end else begin
                                    offset <= offset + 3'd1;
                                end
                            end
                        end
                    end

                    // diagonal load
                    LOAD: begin
                        op_valid <= 1'b1;
                        op_a_select <= A_ONE;
                        op_b_select <= B_WORD;
                        op_b_word <= {row, 1'b0};
                        op_c_select <= C_LOAD;
                        op_destination <= {row, 1'b0};
                        update_row <= 5'd0;
                        factor_loaded <= 1'b0;
                        forward <= 1'b0;
                        state_held <= (row == 5'd0) ? SEED : UPDATE;
                    end

                    // t(k, j) -= conj(R(m, k)) R(m, j) for the columns of one buffer, then y(m)
                    UPDATE: begin
                        if (buffer_valid) begin
                            op_valid <= 1'b1;
                            op_a_select <= pass ? A_FACTOR_IM : A_FACTOR_RE;
                            op_negate <= ~(pass & part);
                            op_c_select <= C_WORD;
                            if (buffer_segment_first & ~factor_loaded) begin
                                op_kind <= KIND_LOAD;
                                op_lane <= buffer_first_lane;
                                factor_loaded <= 1'b1;
                            end else if (forward) begin
                                // forward substitution as column 20, with y(m) kept in t(m)
                                op_b_select <= B_WORD;
                                op_b_word <= {update_row, part ^ pass};
                                op_c_word <= {5'd20, part};
                                op_destination <= {5'd20, part};
                                part <= ~part;
                                if (part) begin
                                    forward <= 1'b0;
                                    offset <= 3'd0;
                                    pass <= ~pass;
                                    if (pass) begin
                                        op_release <= 1'b1;
                                        slot <= ~slot;
                                        factor_loaded <= 1'b0;
                                        update_row <= update_row + 5'd1;
                                        if (update_row + 5'd1 == row) begin
                                            state_held <= SEED;
                                        end
                                    end
                                end
                            end else begin
                                if (diagonal) begin
                                    op_negate <= 1'b1;
                                    op_b_select <= pass ? B_FACTOR_IM : B_FACTOR_RE;
                                    op_c_word <= {row, 1'b0};
                                    op_destination <= {row, 1'b0};
                                end else begin
                                    op_b_select <= B_BUFFER;
                                    op_part <= part ^ pass;
                                    op_c_word <= {lane_column, part};
                                    op_destination <= {lane_column, part};
                                end
                                if (~part & ~diagonal) begin
                                    part <= 1'b1;
                                end else begin
                                    part <= 1'b0;
                                    if (lane_last) begin
                                        if (buffer_segment_last) begin
                                            forward <= 1'b1;
                                        end else begin
                                            offset <= 3'd0;
                                            pass <= ~pass;
                                            if (pass) begin
                                                op_release <= 1'b1;
                                                slot <= ~slot;
                                            end
                                        end
                                    end else begin
                                        offset <= offset + 3'd1;
                                    end
                                end
                            end
                        end
                    end

                    // pivot check and rsqrt seed
                    SEED: begin
                        op_valid <= 1'b1;
                        op_kind <= KIND_SEED;
                        op_b_word <= {row, 1'b0};
                        step <= 4'd0;
                        state_held <= NEWTON;
                    end

                    // h = s / 2, then three times p = y y, q = 1.5 - h p, y = y q
                    NEWTON: begin
                        op_valid <= 1'b1;
                        op_b_select <= B_WORD;
                        op_c_select <= C_ZERO;
                        step <= step + 4'd1;
                        case (step)
                            4'd0: begin
                                op_a_select <= A_HALF;
                                op_b_word <= {row, 1'b0};
                                op_destination <= WORD_HALF_PIVOT;
                            end
                            4'd1, 4'd4, 4'd7: begin
                                op_a_select <= A_ESTIMATE;
                                op_b_word <= WORD_ESTIMATE;
                                op_destination <= WORD_SQUARE;
                            end
                            4'd2, 4'd5, 4'd8: begin
                                op_a_select <= A_HALF_PIVOT;
                                op_negate <= 1'b1;
                                op_b_word <= WORD_SQUARE;
                                op_c_select <= C_ONE_HALF;
                                op_destination <= WORD_CORRECTION;
                            end
                            default: begin
                                op_a_select <= A_ESTIMATE;
                                op_b_word <= WORD_CORRECTION;
                                op_destination <= WORD_ESTIMATE;
                            end
                        endcase
                        if (step == 4'd9) begin
                            state_held <= SCALE;
                            column <= row + 5'd1;
                            part <= 1'b0;
                        end
                    end

                    // R(k, j) = t r, and y(k) = t(20) r into t(k)
                    SCALE: begin
                        op_valid <= 1'b1;
                        op_a_select <= A_ESTIMATE;
                        op_b_select <= B_WORD;
                        op_b_word <= {column, part};
                        op_c_select <= C_ZERO;
                        op_destination <= (column == 5'd20) ? {row, part} : {column, part};
                        part <= ~part;
                        if (part) begin
                            if (column == 5'd20) begin
                                state_held <= WRITE;
                                column <= row;
                                entry <= row_base;
                            end else begin
                                column <= column + 5'd1;
                            end
                        end
                    end

                    // D(k) and R(k, k+1..19) into the bank
                    WRITE: begin
                        op_valid <= 1'b1;
                        op_kind <= KIND_WRITE;
                        op_entry <= entry;
                        op_write_mode <= (column == row) ? WRITE_HIGH : WRITE_RAW;
                        op_b_word <= (column == row) ? WORD_ESTIMATE : {column, 1'b0};
                        op_c_word <= {column, 1'b1};
                        op_row_last <= (column == 5'd19);
                        entry <= entry + 8'd1;
                        column <= column + 5'd1;
                        if (column == 5'd19) begin
                            offset <= 3'd0;
                            pass <= 1'b0;
                            part <= 1'b0;
                            if (row == 5'd19) begin
                                state_held <= BACK;
                            end else begin
                                state_held <= CONVERT;
                                row <= row + 5'd1;
                                row_base <= row_base + 8'd20 - {3'd0, row};
                            end
                        end
                    end

                    // t(k) -= R(k, m) w(m), D(k) taken from the diagonal entry
                    BACK: begin
                        if (buffer_valid) begin
                            op_valid <= 1'b1;
                            op_a_select <= A_BUFFER;
                            op_part <= pass;
                            op_negate <= ~(pass & ~part);
                            op_b_select <= B_WORD;
                            op_b_word <= {lane_column, part ^ pass};
                            op_c_select <= C_WORD;
                            op_c_word <= {row, part};
                            op_destination <= {row, part};
                            if (diagonal) begin
                                op_kind <= KIND_LOAD;
                            end else begin
                                part <= ~part;
                                if (part) begin
                                    pass <= ~pass;
                                end
                            end
                            if (diagonal | (part & pass)) begin
                                if (lane_last) begin
                                    offset <= 3'd0;
                                    op_release <= 1'b1;
                                    slot <= ~slot;
                                    if (buffer_segment_last) begin
                                        state_held <= FINAL;
                                    end
                                end else begin
                                    offset <= offset + 3'd1;
                                end
                            end
                        end
                    end

                    // w(k) = t D(k)
                    FINAL: begin
                        op_valid <= 1'b1;
                        op_a_select <= A_FACTOR_RE;
                        op_b_select <= B_WORD;
                        op_b_word <= {row, part};
                        op_c_select <= C_ZERO;
                        op_destination <= {row, part};
                        part <= ~part;
                        if (part) begin
                            if (row == 5'd0) begin
                                state_held <= QUANTIZE;
                                word <= 6'd0;
                            end else begin
                                row <= row - 5'd1;
                                state_held <= BACK;
                            end
                        end
                    end

                    // w 2^scale + 1.5 * 2^23 leaves the rounded coefficient in the fraction
                    QUANTIZE: begin
                        op_valid <= 1'b1;
                        op_a_select <= A_SCALE;
                        op_b_select <= B_WORD;
                        op_b_word <= word;
                        op_c_select <= C_MAGIC;
                        op_destination <= word;
                        word <= word + 6'd1;
                        if (word == 6'd39) begin
                            state_held <= STORE;
                            store_index <= 5'd0;
                        end
                    end

                    // sequence word 0, the 20 coefficients, then the new sequence number
                    STORE: begin
                        op_valid <= 1'b1;
                        op_kind <= KIND_WRITE;
                        op_store <= 1'b1;
                        op_b_word <= {store_index - 5'd1, 1'b0};
                        op_c_word <= {store_index - 5'd1, 1'b1};
                        store_index <= store_index + 5'd1;
                        if ((store_index == 5'd0) | (store_index == 5'd21)) begin
                            op_write_mode <= WRITE_SEQUENCE;
                            op_entry <= STORE_BASE + 8'd20;
                            op_final <= (store_index == 5'd21);
                        end else begin
                            op_write_mode <= WRITE_ROUND;
                            op_entry <= STORE_BASE + {3'd0, store_index} - 8'd1;
                        end
                        if (store_index == 5'd21) begin
                            state_held <= STORE_WAIT;
                        end
                    end

                    STORE_WAIT: begin
                        if (store_settled) begin
                            state_held <= OUTPUT;
                            output_start <= 1'b1;
                        end
                    end

                    OUTPUT: begin
                        // left at the registered last transfer, above
                    end

                    DRAIN: begin
                        if (drained) begin
                            state_held <= IDLE;
                        end
                    end

                    default: begin
                        state_held <= IDLE;
                    end
                endcase
            end
        end

        if (abandon) begin
            state_held <= IDLE;
        end
    end

endmodule
