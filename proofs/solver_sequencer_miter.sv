module solver_sequencer_miter (
    input wire       clk,
    input wire       reset,
    input wire       start,
    input wire       stop,
    input wire       advance,
    input wire       buffer_valid,
    input wire [2:0] buffer_first_lane,
    input wire [2:0] buffer_last_lane,
    input wire [4:0] buffer_first_column,
    input wire       buffer_segment_first,
    input wire       buffer_segment_last,
    input wire       store_settled,
    input wire       output_finished,
    input wire       abandon,
    input wire       drained
);

    localparam [1:0] KIND_FMA = 2'd0;
    localparam [1:0] KIND_LOAD = 2'd1;
    localparam [1:0] KIND_SEED = 2'd2;
    localparam [1:0] KIND_WRITE = 2'd3;
    localparam [3:0] A_BUFFER = 4'd2;
    localparam [3:0] A_HIGH = 4'd3;
    localparam [3:0] A_LOW = 4'd4;
    localparam [2:0] B_WORD = 3'd0;
    localparam [2:0] B_BUFFER = 3'd1;
    localparam [2:0] C_WORD = 3'd0;
    localparam [1:0] WRITE_SEQUENCE = 2'd3;

    wire       slot [0:1];
    wire       op_valid [0:1];
    wire [1:0] op_kind [0:1];
    wire [3:0] op_a_select [0:1];
    wire       op_negate [0:1];
    wire [2:0] op_b_select [0:1];
    wire [5:0] op_b_word [0:1];
    wire [2:0] op_c_select [0:1];
    wire [5:0] op_c_word [0:1];
    wire [5:0] op_destination [0:1];
    wire       op_slot [0:1];
    wire [2:0] op_lane [0:1];
    wire       op_part [0:1];
    wire       op_release [0:1];
    wire [1:0] op_write_mode [0:1];
    wire [7:0] op_entry [0:1];
    wire       op_store [0:1];
    wire       op_final [0:1];
    wire       op_row_last [0:1];
    wire       output_start [0:1];
    wire       finish [0:1];
    wire       success [0:1];

    solver_sequencer #(.LANES(6)) original (
        .clk(clk), .reset(reset), .start(start), .stop(stop), .advance(advance),
        .buffer_valid(buffer_valid), .buffer_first_lane(buffer_first_lane),
        .buffer_last_lane(buffer_last_lane), .buffer_first_column(buffer_first_column),
        .buffer_segment_first(buffer_segment_first), .buffer_segment_last(buffer_segment_last),
        .store_settled(store_settled), .output_finished(output_finished), .abandon(abandon),
        .drained(drained),
        .slot(slot[0]), .op_valid(op_valid[0]), .op_kind(op_kind[0]), .op_a_select(op_a_select[0]),
        .op_negate(op_negate[0]), .op_b_select(op_b_select[0]), .op_b_word(op_b_word[0]),
        .op_c_select(op_c_select[0]), .op_c_word(op_c_word[0]), .op_destination(op_destination[0]),
        .op_slot(op_slot[0]), .op_lane(op_lane[0]), .op_part(op_part[0]), .op_release(op_release[0]),
        .op_write_mode(op_write_mode[0]), .op_entry(op_entry[0]), .op_store(op_store[0]),
        .op_final(op_final[0]), .op_row_last(op_row_last[0]), .output_start(output_start[0]),
        .finish(finish[0]), .success(success[0])
    );

    mutant_solver_sequencer #(.LANES(6)) mutant (
        .clk(clk), .reset(reset), .start(start), .stop(stop), .advance(advance),
        .buffer_valid(buffer_valid), .buffer_first_lane(buffer_first_lane),
        .buffer_last_lane(buffer_last_lane), .buffer_first_column(buffer_first_column),
        .buffer_segment_first(buffer_segment_first), .buffer_segment_last(buffer_segment_last),
        .store_settled(store_settled), .output_finished(output_finished), .abandon(abandon),
        .drained(drained),
        .slot(slot[1]), .op_valid(op_valid[1]), .op_kind(op_kind[1]), .op_a_select(op_a_select[1]),
        .op_negate(op_negate[1]), .op_b_select(op_b_select[1]), .op_b_word(op_b_word[1]),
        .op_c_select(op_c_select[1]), .op_c_word(op_c_word[1]), .op_destination(op_destination[1]),
        .op_slot(op_slot[1]), .op_lane(op_lane[1]), .op_part(op_part[1]), .op_release(op_release[1]),
        .op_write_mode(op_write_mode[1]), .op_entry(op_entry[1]), .op_store(op_store[1]),
        .op_final(op_final[1]), .op_row_last(op_row_last[1]), .output_start(output_start[1]),
        .finish(finish[1]), .success(success[1])
    );

    // what solver.v reads of the op in issue
    wire is_fma = op_valid[0] & (op_kind[0] == KIND_FMA);
    wire is_write = op_valid[0] & (op_kind[0] == KIND_WRITE);
    wire reads_b = (is_fma & (op_b_select[0] == B_WORD)) | (op_valid[0] & (op_kind[0] == KIND_SEED))
                 | (is_write & (op_write_mode[0] != WRITE_SEQUENCE));
    wire reads_c = (is_fma & (op_c_select[0] == C_WORD)) | (is_write & ~op_write_mode[0][1]);
    wire reads_part = is_fma & ((op_a_select[0] == A_BUFFER) | (op_a_select[0] == A_HIGH)
                    | (op_a_select[0] == A_LOW) | (op_b_select[0] == B_BUFFER));
    wire reads_lane = reads_part | (op_valid[0] & (op_kind[0] == KIND_LOAD));
    wire reads_slot = reads_lane | (op_valid[0] & op_release[0]);

    // The inputs that solver.v drives are free, except that advance is 1 whenever no op is
    // valid, as solver.v makes it. Free inputs only add behaviours, and both copies get the same
    // ones, which holds in the solver for as long as the compared fields agree. Each copy starts
    // from its own arbitrary state and is reset in the first cycle. An op field is compared only
    // in the cycles in which solver.v reads it.
    reg started = 1'b0;

    always @(posedge clk) begin
        started <= 1'b1;
    end

    always @(*) begin
        if (!started) begin
            assume(reset);
        end

        // the solver advances whenever no op waits
        if (!op_valid[0]) begin
            assume(advance);
        end

        if (started) begin
            assert(slot[0] == slot[1]);
            assert(op_valid[0] == op_valid[1]);
            assert(output_start[0] == output_start[1]);
            assert(finish[0] == finish[1]);
            assert(success[0] == success[1]);
            if (op_valid[0]) begin
                assert(op_kind[0] == op_kind[1]);
                assert(op_release[0] == op_release[1]);
            end
            if (is_fma) begin
                assert(op_a_select[0] == op_a_select[1]);
                assert(op_negate[0] == op_negate[1]);
                assert(op_b_select[0] == op_b_select[1]);
                assert(op_c_select[0] == op_c_select[1]);
                assert(op_destination[0] == op_destination[1]);
            end
            if (reads_b) begin
                assert(op_b_word[0] == op_b_word[1]);
            end
            if (reads_c) begin
                assert(op_c_word[0] == op_c_word[1]);
            end
            if (reads_part) begin
                assert(op_part[0] == op_part[1]);
            end
            if (reads_lane) begin
                assert(op_lane[0] == op_lane[1]);
            end
            if (reads_slot) begin
                assert(op_slot[0] == op_slot[1]);
            end
            if (is_write) begin
                assert(op_write_mode[0] == op_write_mode[1]);
                assert(op_entry[0] == op_entry[1]);
                assert(op_store[0] == op_store[1]);
                assert(op_final[0] == op_final[1]);
                assert(op_row_last[0] == op_row_last[1]);
            end
        end
    end

endmodule
