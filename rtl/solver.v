module solver #(
    parameter LANES = 5,
    parameter WRITE_TO_READ = 4
) (
    input  wire                  clk,
    input  wire                  reset,
    input  wire                  test_enable,

    input  wire                  solve_start,
    input  wire                  solve_half,
    input  wire                  solve_job,
    input  wire [31:0]           solve_load,
    input  wire [5:0]            solve_scale,
    input  wire                  solve_abort,
    output wire                  solve_busy,
    output wire                  solve_done,
    output reg                   solve_error,
    output reg  [4:0]            solve_error_column,
    output wire                  solve_output_started,
    output reg                   solve_stored,
    output reg  [31:0]           set_sequence,

    output wire                  bank_req,
    output wire                  bank_req_read,
    output wire [6:0]            bank_req_read_addr,
    output wire [LANES-1:0]      bank_req_write_mask,
    output wire [6:0]            bank_req_write_addr,
    output wire [63:0]           bank_req_write_data,
    input  wire                  bank_grant,
    input  wire                  bank_read_valid,
    input  wire [64*LANES-1:0]   lane_read_data,

    output wire                  coef_valid,
    output wire                  coef_job,
    output wire                  coef_last,
    output wire [4:0]            coef_index,
    output wire [15:0]           coef_i,
    output wire [15:0]           coef_q,
    input  wire                  coef_ready,
    input  wire                  output_abandon,
    output wire                  output_waiting,
    output wire [1:0]            abandon_recorded
);

    // op kinds, operand selects and write modes, as in solver_sequencer
    localparam [1:0] KIND_FMA = 2'd0;
    localparam [1:0] KIND_LOAD = 2'd1;
    localparam [1:0] KIND_SEED = 2'd2;
    localparam [1:0] KIND_WRITE = 2'd3;
    localparam [3:0] A_FACTOR_RE = 4'd0;
    localparam [3:0] A_FACTOR_IM = 4'd1;
    localparam [3:0] A_BUFFER = 4'd2;
    localparam [3:0] A_HIGH = 4'd3;
    localparam [3:0] A_LOW = 4'd4;
    localparam [3:0] A_ESTIMATE = 4'd5;
    localparam [3:0] A_HALF_PIVOT = 4'd6;
    localparam [3:0] A_ONE = 4'd7;
    localparam [3:0] A_HALF = 4'd8;
    localparam [2:0] B_WORD = 3'd0;
    localparam [2:0] B_BUFFER = 3'd1;
    localparam [2:0] B_FACTOR_RE = 3'd2;
    localparam [2:0] B_FACTOR_IM = 3'd3;
    localparam [2:0] B_TWO16 = 3'd4;
    localparam [2:0] C_WORD = 3'd0;
    localparam [2:0] C_LOAD = 3'd1;
    localparam [2:0] C_ZERO = 3'd2;
    localparam [2:0] C_ONE_HALF = 3'd3;
    localparam [2:0] C_CONVERT = 3'd4;
    localparam [1:0] WRITE_RAW = 2'd0;
    localparam [1:0] WRITE_ROUND = 2'd1;
    localparam [1:0] WRITE_HIGH = 2'd2;
    localparam [1:0] WRITE_SEQUENCE = 2'd3;

    localparam [31:0] FLOAT_ONE = 32'h3F800000;
    localparam [31:0] FLOAT_HALF = 32'h3F000000;
    localparam [31:0] FLOAT_ONE_HALF = 32'h3FC00000;
    localparam [31:0] FLOAT_TWO16 = 32'h47800000;
    localparam [31:0] CONVERT_OFFSET = 32'hD3008080;
    localparam [31:0] ROUND_MAGIC = 32'h4B400000;

    localparam [5:0] WORD_HALF_PIVOT = 6'd42;
    localparam [5:0] WORD_ESTIMATE = 6'd43;

    // unit clock, open from solve_start until the solve has ended
    wire unit_clock;
    wire begin_solve = solve_start & ~solve_busy;

    clock_gate unit_gate (
        .clk(clk),
        .enable(solve_busy | solve_start),
        .reset(reset),
        .test_enable(test_enable),
        .gated_clk(unit_clock)
    );

    // sequencer
    wire       stop;
    wire       advance;
    wire       store_settled;
    wire       output_finished;
    wire       drained;
    wire       head_slot;
    wire       head_valid;
    wire [2:0] head_first_lane;
    wire [2:0] head_last_lane;
    wire [4:0] head_first_column;
    wire       head_segment_first;
    wire       head_segment_last;
    wire       op_valid;
    wire [1:0] op_kind;
    wire [3:0] op_a_select;
    wire       op_negate;
    wire [2:0] op_b_select;
    wire [5:0] op_b_word;
    wire [2:0] op_c_select;
    wire [5:0] op_c_word;
    wire [5:0] op_destination;
    wire       op_slot;
    wire [2:0] op_lane;
    wire       op_part;
    wire       op_release;
    wire [1:0] op_write_mode;
    wire [7:0] op_entry;
    wire       op_store;
    wire       op_final;
    wire       op_row_last;
    wire       output_start;
    wire       finish;
    wire       success;

    solver_sequencer #(.LANES(LANES)) sequencer (
        .clk(unit_clock),
        .reset(reset),
        .start(begin_solve),
        .stop(stop),
        .advance(advance),
        .buffer_valid(head_valid),
        .buffer_first_lane(head_first_lane),
        .buffer_last_lane(head_last_lane),
        .buffer_first_column(head_first_column),
        .buffer_segment_first(head_segment_first),
        .buffer_segment_last(head_segment_last),
        .store_settled(store_settled),
        .output_finished(output_finished),
        .abandon(output_abandon),
        .drained(drained),
        .slot(head_slot),
        .op_valid(op_valid),
        .op_kind(op_kind),
        .op_a_select(op_a_select),
        .op_negate(op_negate),
        .op_b_select(op_b_select),
        .op_b_word(op_b_word),
        .op_c_select(op_c_select),
        .op_c_word(op_c_word),
        .op_destination(op_destination),
        .op_slot(op_slot),
        .op_lane(op_lane),
        .op_part(op_part),
        .op_release(op_release),
        .op_write_mode(op_write_mode),
        .op_entry(op_entry),
        .op_store(op_store),
        .op_final(op_final),
        .op_row_last(op_row_last),
        .output_start(output_start),
        .finish(finish),
        .success(success)
    );

    // read requests
    wire       fetch_request;
    wire       fetch_accept;
    wire [5:0] fetch_address;
    wire [2:0] fetch_first_lane;
    wire [2:0] fetch_last_lane;
    wire [4:0] fetch_first_column;
    wire       fetch_segment_first;
    wire       fetch_segment_last;
    wire       row_done;

    solver_fetch #(.LANES(LANES)) fetch (
        .clk(unit_clock),
        .reset(reset),
        .start(begin_solve),
        .stop(stop),
        .row_done(row_done),
        .accept(fetch_accept),
        .request(fetch_request),
        .address(fetch_address),
        .first_lane(fetch_first_lane),
        .last_lane(fetch_last_lane),
        .first_column(fetch_first_column),
        .segment_first(fetch_segment_first),
        .segment_last(fetch_segment_last)
    );

    // word file and its pending bits
    wire        fma_valid;
    wire [5:0]  fma_tag;
    wire [31:0] fma_result;
    wire        fma_busy;
    wire        seed_valid;
    wire [31:0] seed;
    wire [5:0]  read_b_index;
    wire [5:0]  read_c_index;
    wire [31:0] read_b_data;
    wire [31:0] read_c_data;
    wire [31:0] half_pivot;
    wire [31:0] estimate;
    wire [4:0]  coefficient_index;

    assign read_b_index = success ? {coefficient_index, 1'b0} : op_b_word;
    assign read_c_index = success ? {coefficient_index, 1'b1} : op_c_word;

    solver_words words (
        .clk(clk),
        .reset(reset),
        .test_enable(test_enable),
        .write_valid(fma_valid),
        .write_index(fma_tag),
        .write_data(fma_result),
        .seed_valid(seed_valid),
        .seed_data(seed),
        .read_b_index(read_b_index),
        .read_c_index(read_c_index),
        .read_b_data(read_b_data),
        .read_c_data(read_c_data),
        .half_pivot(half_pivot),
        .estimate(estimate)
    );

    reg [45:0] pending;

    // read data buffers, filled in grant order
    reg                 fill_slot;
    reg                 request_slot;
    reg [1:0]           valid;
    reg [1:0]           credits;
    reg [1:0]           reads_in_flight;
    reg [2:0]           first_lane [0:1];
    reg [2:0]           last_lane [0:1];
    reg [4:0]           first_column [0:1];
    reg [1:0]           segment_first;
    reg [1:0]           segment_last;
    reg [64*LANES-1:0]  buffer_0;
    reg [64*LANES-1:0]  buffer_1;
    wire                buffer_clock_0;
    wire                buffer_clock_1;

    clock_gate buffer_gate_0 (
        .clk(clk),
        .enable(bank_read_valid & ~fill_slot),
        .reset(reset),
        .test_enable(test_enable),
        .gated_clk(buffer_clock_0)
    );

    clock_gate buffer_gate_1 (
        .clk(clk),
        .enable(bank_read_valid & fill_slot),
        .reset(reset),
        .test_enable(test_enable),
        .gated_clk(buffer_clock_1)
    );

    always @(posedge buffer_clock_0) begin
        buffer_0 <= lane_read_data;
    end

    always @(posedge buffer_clock_1) begin
        buffer_1 <= lane_read_data;
    end

    assign head_valid = valid[head_slot];
    assign head_first_lane = first_lane[head_slot];
    assign head_last_lane = last_lane[head_slot];
    assign head_first_column = first_column[head_slot];
    assign head_segment_first = segment_first[head_slot];
    assign head_segment_last = segment_last[head_slot];

    // operands of the op in issue
    wire [64*LANES-1:0] op_buffer = op_slot ? buffer_1 : buffer_0;
    wire [511:0]        buffer_lanes = {{(512 - 64 * LANES){1'b0}}, op_buffer};
    wire [63:0]         buffer_word = buffer_lanes[64 * op_lane +: 64];
    wire [31:0]         part_word = op_part ? buffer_word[31:0] : buffer_word[63:32];
    reg  [63:0]         factor;
    wire [7:0]          scale_exponent = 8'd127 + {{2{solve_scale[5]}}, solve_scale};
    reg  [31:0]         operand_a;
    reg  [31:0]         operand_b;
    reg  [31:0]         operand_c;

    always @(*) begin
        case (op_a_select)
            A_FACTOR_RE: operand_a = factor[63:32];
            A_FACTOR_IM: operand_a = factor[31:0];
            A_BUFFER: operand_a = part_word;
            A_HIGH: operand_a = {16'h4B00, ~part_word[31], part_word[30:16]};
            A_LOW: operand_a = {16'h4B00, part_word[15:0]};
            A_ESTIMATE: operand_a = estimate;
            A_HALF_PIVOT: operand_a = half_pivot;
            A_ONE: operand_a = FLOAT_ONE;
            A_HALF: operand_a = FLOAT_HALF;
            default: operand_a = {1'b0, scale_exponent, 23'd0};
        endcase
    end

    always @(*) begin
        case (op_b_select)
            B_WORD: operand_b = read_b_data;
            B_BUFFER: operand_b = part_word;
            B_FACTOR_RE: operand_b = factor[63:32];
            B_FACTOR_IM: operand_b = factor[31:0];
            B_TWO16: operand_b = FLOAT_TWO16;
            default: operand_b = FLOAT_ONE;
        endcase
    end

    always @(*) begin
        case (op_c_select)
            C_WORD: operand_c = read_c_data;
            C_LOAD: operand_c = solve_load;
            C_ZERO: operand_c = 32'd0;
            C_ONE_HALF: operand_c = FLOAT_ONE_HALF;
            C_CONVERT: operand_c = CONVERT_OFFSET;
            default: operand_c = ROUND_MAGIC;
        endcase
    end

    // issue: wait for pending words and for a free request slot
    wire is_fma = (op_kind == KIND_FMA);
    wire is_write = (op_kind == KIND_WRITE);
    wire uses_b = (is_fma & (op_b_select == B_WORD)) | (op_kind == KIND_SEED) | (is_write & (op_write_mode != WRITE_SEQUENCE));
    wire uses_c = (is_fma & (op_c_select == C_WORD)) | (is_write & ~op_write_mode[1]);
    wire uses_estimate = is_fma & (op_a_select == A_ESTIMATE);
    wire uses_half_pivot = is_fma & (op_a_select == A_HALF_PIVOT);
    wire [45:0] wanted = ({46{uses_b}} & (46'd1 << op_b_word))
                       | ({46{uses_c}} & (46'd1 << op_c_word))
                       | ({46{uses_estimate}} & (46'd1 << WORD_ESTIMATE))
                       | ({46{uses_half_pivot}} & (46'd1 << WORD_HALF_PIVOT))
                       | ({46{is_fma}} & (46'd1 << op_destination));
    wire        hazard = ((pending & wanted) != 46'd0);

    reg        request_valid;
    reg        request_read;
    reg [6:0]  request_read_address;
    reg [LANES-1:0] request_mask;
    reg [6:0]  request_write_address;
    reg [63:0] request_data;
    reg        request_final;
    reg [2:0]  settle;
    reg        final_granted;

    wire request_free = ~request_valid | bank_grant;
    wire abort_now = solve_busy & solve_abort & ~solve_output_started;
    wire issue = op_valid & ~hazard & ~(is_write & ~request_free) & ~abort_now;
    wire pivot_fail;

    assign advance = ~op_valid | issue;

    solver_rsqrt rsqrt (
        .pivot(read_b_data),
        .fail(pivot_fail),
        .seed(seed)
    );

    wire pivot_error = issue & (op_kind == KIND_SEED) & pivot_fail;

    assign stop = abort_now | pivot_error;
    assign seed_valid = issue & (op_kind == KIND_SEED) & ~pivot_fail;

    solver_fma fma (
        .clk(clk),
        .reset(reset),
        .test_enable(test_enable),
        .in_valid(issue & is_fma),
        .in_a({operand_a[31] ^ op_negate, operand_a[30:0]}),
        .in_b(operand_b),
        .in_c(operand_c),
        .in_tag(op_destination),
        .busy(fma_busy),
        .out_valid(fma_valid),
        .out_tag(fma_tag),
        .out_result(fma_result)
    );

    wire [45:0] reserve = (issue & is_fma) ? (46'd1 << op_destination) : 46'd0;
    wire [45:0] complete = fma_valid ? (46'd1 << fma_tag) : 46'd0;

    always @(posedge unit_clock) begin
        if (reset) begin
            pending <= 46'd0;
        end else begin
            pending <= (pending & ~complete) | reserve;
        end
    end

    // factor R(m, k) of the update, or D(k) of the back substitution
    wire factor_clock;

    clock_gate factor_gate (
        .clk(clk),
        .enable(issue & (op_kind == KIND_LOAD)),
        .reset(reset),
        .test_enable(test_enable),
        .gated_clk(factor_clock)
    );

    always @(posedge factor_clock) begin
        factor <= buffer_word;
    end

    // write request of the op in issue
    wire [15:0] rounded_b;
    wire [15:0] rounded_c;

    solver_round round_b (
        .value(read_b_data),
        .coefficient(rounded_b)
    );

    solver_round round_c (
        .value(read_c_data),
        .coefficient(rounded_c)
    );

    wire [31:0] next_sequence = (set_sequence == 32'hFFFFFFFF) ? 32'd1 : set_sequence + 32'd1;
    wire [7:0]  write_quotient = op_entry / LANES;
    wire [7:0]  write_remainder = op_entry % LANES;
    wire        write_half = op_store ? solve_job : solve_half;
    reg  [63:0] write_data;

    always @(*) begin
        case (op_write_mode)
            WRITE_RAW: write_data = {read_b_data, read_c_data};
            WRITE_ROUND: write_data = {{16{rounded_b[15]}}, rounded_b, {16{rounded_c[15]}}, rounded_c};
            WRITE_HIGH: write_data = {read_b_data, 32'd0};
            default: write_data = {op_final ? next_sequence : 32'd0, 32'd0};
        endcase
    end

    // bank request slot, one request at a time
    wire write_load = issue & is_write;
    wire write_granted = request_valid & bank_grant & (request_mask != {LANES{1'b0}});
    wire read_granted = request_valid & bank_grant & request_read;
    wire read_load = fetch_request & ~write_load & request_free & ~write_granted
                   & (settle == 3'd0) & (credits != 2'd0) & ~stop;
    wire release_buffer = issue & op_release;

    // reads of the next row queue behind the last write of this one, so the settle count orders them
    assign fetch_accept = read_load;
    assign row_done = write_load & op_row_last;

    always @(posedge unit_clock) begin
        if (reset) begin
            request_valid <= 1'b0;
            request_read <= 1'b0;
            request_mask <= {LANES{1'b0}};
        end else if (write_load) begin
            request_valid <= 1'b1;
            request_read <= 1'b0;
            request_mask <= {{(LANES-1){1'b0}}, 1'b1} << write_remainder[2:0];
        end else if (read_load) begin
            request_valid <= 1'b1;
            request_read <= 1'b1;
            request_mask <= {LANES{1'b0}};
        end else if (bank_grant) begin
            request_valid <= 1'b0;
        end
    end

    always @(posedge unit_clock) begin
        if (write_load) begin
            request_write_address <= {write_half, write_quotient[5:0]};
            request_data <= write_data;
            request_final <= op_final;
        end else if (read_load) begin
            request_read_address <= {solve_half, fetch_address};
            request_final <= 1'b0;
        end
    end

    assign bank_req = request_valid;
    assign bank_req_read = request_read;
    assign bank_req_read_addr = request_read_address;
    assign bank_req_write_mask = request_mask;
    assign bank_req_write_addr = request_write_address;
    assign bank_req_write_data = request_data;

    // a read granted WRITE_TO_READ cycles after a write grant sees that write
    always @(posedge unit_clock) begin
        if (reset | begin_solve) begin
            settle <= 3'd0;
            final_granted <= 1'b0;
        end else begin
            if (write_granted) begin
                settle <= WRITE_TO_READ - 2;
            end else if (settle != 3'd0) begin
                settle <= settle - 3'd1;
            end
            if (write_granted & request_final) begin
                final_granted <= 1'b1;
            end
        end
    end

    assign store_settled = final_granted & (settle == 3'd0);
    assign drained = ~request_valid & (reads_in_flight == 2'd0) & ~fma_busy;

    // slots and credits
    always @(posedge unit_clock) begin
        if (reset | begin_solve) begin
            fill_slot <= 1'b0;
            request_slot <= 1'b0;
            valid <= 2'b00;
            credits <= 2'd2;
            reads_in_flight <= 2'd0;
        end else begin
            if (bank_read_valid) begin
                fill_slot <= ~fill_slot;
                valid[fill_slot] <= 1'b1;
            end
            if (release_buffer) begin
                valid[op_slot] <= 1'b0;
            end
            if (read_load) begin
                request_slot <= ~request_slot;
            end
            credits <= credits - {1'b0, read_load} + {1'b0, release_buffer};
            reads_in_flight <= reads_in_flight + {1'b0, read_granted} - {1'b0, bank_read_valid};
        end
    end

    always @(posedge unit_clock) begin
        if (read_load) begin
            first_lane[request_slot] <= fetch_first_lane;
            last_lane[request_slot] <= fetch_last_lane;
            first_column[request_slot] <= fetch_first_column;
            segment_first[request_slot] <= fetch_segment_first;
            segment_last[request_slot] <= fetch_segment_last;
        end
    end

    // coefficient port
    solver_coef_port coef_port (
        .clk(unit_clock),
        .status_clk(clk),
        .reset(reset),
        .start(output_start),
        .job(solve_job),
        .value_i(rounded_b),
        .value_q(rounded_c),
        .coef_ready(coef_ready),
        .abandon(output_abandon),
        .read_index(coefficient_index),
        .finished(output_finished),
        .waiting(output_waiting),
        .abandon_recorded(abandon_recorded),
        .coef_valid(coef_valid),
        .coef_job(coef_job),
        .coef_last(coef_last),
        .coef_index(coef_index),
        .coef_i(coef_i),
        .coef_q(coef_q)
    );

    // job status towards the arbiter
    // The last transfer of a set reaches the status a cycle late, through output_finished. The
    // set ends in the cycle after the transfer, as when the status registers took it at the
    // transfer: busy and output started fall there and done rises there for one cycle, and the
    // held registers take the values so corrected.
    reg failed;
    reg solve_busy_held;
    reg solve_output_started_held;
    reg output_busy;

    wire set_ended = output_busy & output_finished;
    assign solve_busy = solve_busy_held & ~set_ended;
    assign solve_output_started = solve_output_started_held & ~set_ended;
    assign solve_done = set_ended;

    always @(posedge clk) begin
        if (reset) begin
            solve_busy_held <= 1'b0;
            output_busy <= 1'b0;
            solve_error <= 1'b0;
            solve_error_column <= 5'd0;
            solve_output_started_held <= 1'b0;
            solve_stored <= 1'b0;
            set_sequence <= 32'd0;
            failed <= 1'b0;
        end else begin
            output_busy <= solve_busy & success;
            solve_error <= solve_busy & finish & failed;
            solve_stored <= solve_busy & write_granted & request_final;
            if (begin_solve) begin
                solve_busy_held <= 1'b1;
            end else if (finish) begin
                solve_busy_held <= 1'b0;
            end else begin
                solve_busy_held <= solve_busy;
            end
            if (solve_busy & pivot_error) begin
                solve_error_column <= op_b_word[5:1];
                failed <= 1'b1;
            end else if (finish) begin
                failed <= 1'b0;
            end
            if (solve_busy & write_load & op_store) begin
                solve_output_started_held <= 1'b1;
            end else if (finish) begin
                solve_output_started_held <= 1'b0;
            end else begin
                solve_output_started_held <= solve_output_started;
            end
            if (solve_busy & write_granted & request_final) begin
                set_sequence <= next_sequence;
            end
            if (output_abandon) begin
                solve_busy_held <= 1'b0;
                solve_output_started_held <= 1'b0;
            end
        end
    end

endmodule
