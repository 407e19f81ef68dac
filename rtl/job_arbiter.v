module job_arbiter #(
    parameter LANES = 5,
    parameter HOLD_TO_READ = 3
) (
    input  wire                clk,
    input  wire                reset,
    input  wire                test_enable,

    input  wire [1:0]          enable,
    input  wire [31:0]         dpd_load,
    input  wire [5:0]          dpd_scale,
    input  wire [31:0]         pim_load,
    input  wire [5:0]          pim_scale,
    input  wire [31:0]         stall_limit,

    output reg                 capture_start,
    output reg                 capture_job,
    output reg  [3:0]          capture_id,
    output reg                 capture_abort,
    input  wire                capture_done,
    input  wire                capture_active,
    input  wire                buffer_free,

    output reg                 sweep_start,
    output reg                 sweep_half,
    output reg                 sweep_hold,
    output reg                 sweep_abort,
    input  wire                sweep_active,
    input  wire                sweep_done,
    input  wire                sweep_saturated,

    output reg                 ext_read_en,
    output reg  [6:0]          ext_read_addr,
    output reg  [LANES-1:0]    ext_write_en,
    output reg  [6:0]          ext_write_addr,
    output reg  [63:0]         ext_write_data,
    input  wire [64*LANES-1:0] lane_read_data,

    input  wire                bank_req,
    input  wire                bank_req_read,
    input  wire [6:0]          bank_req_read_addr,
    input  wire [LANES-1:0]    bank_req_write_mask,
    input  wire [6:0]          bank_req_write_addr,
    input  wire [63:0]         bank_req_write_data,
    output wire                bank_grant,
    output reg                 bank_read_valid,

    input  wire                reg_bank_req,
    input  wire [6:0]          reg_bank_read_addr,
    input  wire [2:0]          reg_bank_lane,
    output wire                reg_bank_grant,
    output reg                 reg_bank_read_valid,
    output wire [63:0]         reg_bank_read_data,

    output reg                 solve_start,
    output reg                 solve_half,
    output reg                 solve_job,
    output wire [31:0]         solve_load,
    output wire [5:0]          solve_scale,
    output reg                 solve_abort,
    input  wire                solve_busy,
    input  wire                solve_done,
    input  wire                solve_error,
    input  wire [4:0]          solve_error_column,
    input  wire                solve_stored,

    input  wire                coef_valid,
    input  wire                coef_job,
    input  wire                output_waiting,
    output wire                output_abandon,

    output wire                accumulating,
    output reg                 capture_stalled,
    output reg                 output_stalled,
    output reg  [1:0]          set_stored,
    output reg                 error_event,
    output reg                 error_job,
    output reg  [4:0]          error_column,
    output reg  [1:0]          saturation_event
);

    localparam FREE       = 3'd0;
    localparam CAPTURE    = 3'd1;
    localparam FILLED     = 3'd2;
    localparam ACCUMULATE = 3'd3;
    localparam SOLVE_WAIT = 3'd4;
    localparam SOLVE      = 3'd5;

    wire [1:0]  half_job;
    wire [31:0] half_load [0:1];
    wire [5:0]  half_scale [0:1];

    reg         last_job;

    reg         op_pending;
    reg         op_owner;
    reg  [2:0]  op_wait;
    reg         reg_turn;
    reg  [1:0]  write_wait;
    reg  [LANES-1:0] write_mask;
    reg  [2:0]  solver_return;
    reg  [2:0]  register_return;
    reg  [2:0]  return_lane;
    wire        write_clk;

    reg  [31:0] capture_count;
    reg  [31:0] output_count;

    wire [1:0]  is_free;
    wire [1:0]  in_capture;
    wire [1:0]  is_filled;
    wire [1:0]  in_accumulation;
    wire [1:0]  is_waiting;
    wire [1:0]  in_solve;
    wire [1:0]  aborted;
    wire [1:0]  type_busy;

    wire        next_job;
    wire        capture_go;
    wire        capture_half;
    wire        sweep_wanted;
    wire        sweep_go;
    wire        sweep_next_half;
    wire        solver_idle;
    wire        solve_go;
    wire        solve_next_half;
    wire        solve_end;

    wire        sweeping;
    wire        pick_register;
    wire        commit;
    wire        owner_read;
    wire        owner_write;
    wire [6:0]  owner_read_addr;
    wire        next_owner;
    wire        next_read;
    wire        next_write;
    wire [6:0]  next_read_addr;
    wire [1:0]  next_write_wait;
    wire        next_at_grant;
    wire        next_write_ready;
    wire        next_read_ready;
    reg         grant_ready;
    wire        grant;

    genvar h;

    assign type_busy[0] = |((in_capture | is_filled | in_accumulation) & ~half_job);
    assign type_busy[1] = |((in_capture | is_filled | in_accumulation) & half_job);
    assign accumulating = |in_accumulation;

    // capture order
    assign next_job = enable[~last_job] ? ~last_job : last_job;
    assign capture_half = ~is_free[0];

    // buffer_free falls only a cycle after capture_start, so no start follows a start
    assign capture_go = enable[next_job] & buffer_free & (|is_free) & ~type_busy[next_job] & ~capture_start;

    // sweep start
    assign sweep_next_half = is_filled[1];
    assign sweeping = sweep_start | sweep_active;
    assign sweep_wanted = (|(is_filled & ~aborted)) & ~sweeping;
    assign sweep_go = sweep_wanted & ~op_pending & (write_wait == 2'd0);

    // solve start
    assign solver_idle = ~solve_busy & ~solve_start;
    assign solve_next_half = ~is_waiting[0];
    assign solve_go = solver_idle & is_waiting[solve_next_half] & ~aborted[solve_next_half];
    assign solve_end = solve_done | solve_error;

    // half states and job contexts
    generate
        for (h = 0; h < 2; h = h + 1) begin : half
            reg  [2:0]  state;
            reg         job;
            reg  [31:0] load;
            reg  [5:0]  scale;
            wire        context_clk;

            assign is_free[h] = (state == FREE);
            assign in_capture[h] = (state == CAPTURE);
            assign is_filled[h] = (state == FILLED);
            assign in_accumulation[h] = (state == ACCUMULATE);
            assign is_waiting[h] = (state == SOLVE_WAIT);
            assign in_solve[h] = (state == SOLVE);
            assign aborted[h] = ~is_free[h] & ~enable[job];
            assign half_job[h] = job;
            assign half_load[h] = load;
            assign half_scale[h] = scale;

            always @(posedge clk) begin
                if (reset) begin
                    state <= FREE;
                end else if (aborted[h]) begin
                    state <= FREE;
                end else begin
                    case (state)
                        FREE: begin
                            if (capture_go & (capture_half == h)) begin
                                state <= CAPTURE;
                            end
                        end
                        CAPTURE: begin
                            if (capture_done) begin
                                state <= FILLED;
                            end
                        end
                        FILLED: begin
                            if (sweep_go & (sweep_next_half == h)) begin
                                state <= ACCUMULATE;
                            end
                        end
                        ACCUMULATE: begin
                            if (sweep_done) begin
                                state <= SOLVE_WAIT;
                            end
                        end
                        SOLVE_WAIT: begin
                            if (solve_go & (solve_next_half == h)) begin
                                state <= SOLVE;
                            end
                        end
                        SOLVE: begin
                            if (solve_end) begin
                                state <= FREE;
                            end
                        end
                    endcase
                end
            end

            // setup copied when the capture is requested
            clock_gate u_context_gate (
                .clk(clk),
                .enable(capture_go & (capture_half == h)),
                .reset(reset),
                .test_enable(test_enable),
                .gated_clk(context_clk)
            );

            always @(posedge context_clk) begin
                if (reset) begin
                    job <= 1'b0;
                end else begin
                    job <= next_job;
                end
                load <= next_job ? pim_load : dpd_load;
                scale <= next_job ? pim_scale : dpd_scale;
            end
        end
    endgenerate

    // job control outputs
    always @(posedge clk) begin
        if (reset) begin
            capture_start <= 1'b0;
            capture_job <= 1'b0;
            capture_id <= 4'd0;
            capture_abort <= 1'b0;
            last_job <= 1'b1;
            sweep_start <= 1'b0;
            sweep_half <= 1'b0;
            sweep_abort <= 1'b0;
            solve_start <= 1'b0;
            solve_half <= 1'b0;
            solve_job <= 1'b0;
            solve_abort <= 1'b0;
        end else begin
            capture_start <= capture_go;
            if (capture_go) begin
                capture_job <= next_job;
                capture_id <= capture_id + 4'd1;
                last_job <= next_job;
            end
            capture_abort <= |((in_capture | is_filled) & aborted);

            sweep_start <= sweep_go;
            if (sweep_go) begin
                sweep_half <= sweep_next_half;
            end
            sweep_abort <= |(in_accumulation & aborted);

            solve_start <= solve_go;
            if (solve_go) begin
                solve_half <= solve_next_half;
                solve_job <= half_job[solve_next_half];
            end
            solve_abort <= |(in_solve & aborted);
        end
    end

    assign solve_load = half_load[solve_half];
    assign solve_scale = half_scale[solve_half];

    // events for the register file
    always @(posedge clk) begin
        if (reset) begin
            set_stored <= 2'b00;
            error_event <= 1'b0;
            error_job <= 1'b0;
            error_column <= 5'd0;
            saturation_event <= 2'b00;
        end else begin
            if (solve_stored) begin
                set_stored[solve_job] <= 1'b1;
            end
            error_event <= solve_error;
            if (solve_error) begin
                error_job <= solve_job;
                error_column <= solve_error_column;
            end
            saturation_event[0] <= sweep_done & sweep_saturated & in_accumulation[sweep_half] & ~aborted[sweep_half] & ~half_job[sweep_half];
            saturation_event[1] <= sweep_done & sweep_saturated & in_accumulation[sweep_half] & ~aborted[sweep_half] & half_job[sweep_half];
        end
    end

    // bank requests, one op at a time from commit to grant
    assign pick_register = reg_bank_req & (~bank_req | reg_turn);

    // in a sweep the grant comes late, so commit only when the last write data
    // will have left by then
    assign commit = ~op_pending & (bank_req | reg_bank_req) & ~sweep_wanted & (~sweeping | (write_wait <= HOLD_TO_READ - 1));

    assign owner_read = op_owner | bank_req_read;
    assign owner_write = ~op_owner & (|bank_req_write_mask);
    assign owner_read_addr = op_owner ? reg_bank_read_addr : bank_req_read_addr;

    // grant decided a cycle ahead so that bank_grant comes from a register
    assign next_owner = commit ? pick_register : op_owner;
    assign next_read = next_owner | bank_req_read;
    assign next_write = ~next_owner & (|bank_req_write_mask);
    assign next_read_addr = next_owner ? reg_bank_read_addr : bank_req_read_addr;
    assign next_write_wait = (write_wait == 2'd0) ? 2'd0 : write_wait - 2'd1;
    assign next_at_grant = commit ? (~sweeping | (HOLD_TO_READ == 2)) : (op_pending & (op_wait <= 3'd2) & ~grant);

    // a read waits while a granted write of its address is pending, so it returns the new
    // word and never meets that write at the bank
    assign next_write_ready = ~next_write | (next_write_wait == 2'd0);
    assign next_read_ready = ~next_read | (next_write_wait == 2'd0) | (next_read_addr != ext_write_addr);

    assign grant = op_pending & (op_wait == 3'd1) & grant_ready;

    assign bank_grant = grant & ~op_owner;
    assign reg_bank_grant = grant & op_owner;

    always @(posedge clk) begin
        if (reset) begin
            op_pending <= 1'b0;
            op_owner <= 1'b0;
            op_wait <= 3'd0;
            reg_turn <= 1'b0;
            sweep_hold <= 1'b0;
            grant_ready <= 1'b0;
        end else begin
            sweep_hold <= commit & sweeping;
            grant_ready <= next_at_grant & next_write_ready & next_read_ready;
            if (commit) begin
                op_pending <= 1'b1;
                op_owner <= pick_register;
                op_wait <= sweeping ? HOLD_TO_READ - 1 : 3'd1;
            end else if (grant) begin
                op_pending <= 1'b0;
                reg_turn <= ~op_owner;
            end else if (op_pending & (op_wait != 3'd1)) begin
                op_wait <= op_wait - 3'd1;
            end
        end
    end

    // ext read
    always @(posedge clk) begin
        if (reset) begin
            ext_read_en <= 1'b0;
        end else begin
            ext_read_en <= grant & owner_read;
        end
        if (grant & owner_read) begin
            ext_read_addr <= owner_read_addr;
        end
    end

    // ext write, three cycles after the read
    clock_gate u_write_gate (
        .clk(clk),
        .enable(grant & owner_write),
        .reset(reset),
        .test_enable(test_enable),
        .gated_clk(write_clk)
    );

    always @(posedge write_clk) begin
        ext_write_addr <= bank_req_write_addr;
        ext_write_data <= bank_req_write_data;
    end

    always @(posedge clk) begin
        if (reset) begin
            write_wait <= 2'd0;
            write_mask <= {LANES{1'b0}};
            ext_write_en <= {LANES{1'b0}};
        end else begin
            ext_write_en <= (write_wait == 2'd1) ? write_mask : {LANES{1'b0}};
            if (grant & owner_write) begin
                write_wait <= 2'd3;
                write_mask <= bank_req_write_mask;
            end else if (write_wait != 2'd0) begin
                write_wait <= write_wait - 2'd1;
            end
        end
    end

    // read data, four cycles after the grant
    always @(posedge clk) begin
        if (reset) begin
            solver_return <= 3'd0;
            register_return <= 3'd0;
            return_lane <= 3'd0;
            bank_read_valid <= 1'b0;
            reg_bank_read_valid <= 1'b0;
        end else begin
            solver_return <= {solver_return[1:0], bank_grant & bank_req_read};
            register_return <= {register_return[1:0], reg_bank_grant};
            if (reg_bank_grant) begin
                return_lane <= reg_bank_lane;
            end
            bank_read_valid <= solver_return[2];
            reg_bank_read_valid <= register_return[2];
        end
    end

    assign reg_bank_read_data = lane_read_data[64*return_lane +: 64];

    // stall timers
    always @(posedge clk) begin
        if (reset) begin
            capture_count <= 32'd0;
            capture_stalled <= 1'b0;
        end else if (~capture_active) begin
            capture_count <= 32'd0;
            capture_stalled <= 1'b0;
        end else if (capture_count >= stall_limit) begin
            capture_stalled <= 1'b1;
        end else begin
            capture_count <= capture_count + 32'd1;
        end
    end

    // output_waiting: the previous cycle was a wait cycle, registered by the coefficient port
    always @(posedge clk) begin
        if (reset) begin
            output_count <= 32'd0;
            output_stalled <= 1'b0;
        end else if (~output_waiting) begin
            output_count <= 32'd0;
            output_stalled <= 1'b0;
        end else if (output_count >= stall_limit) begin
            output_stalled <= 1'b1;
        end else begin
            output_count <= output_count + 32'd1;
        end
    end

    // a stalled set of a disabled job type is abandoned; a last coefficient taken in that
    // cycle completes the set instead, which the coefficient port tells apart when it records
    // the abandon
    assign output_abandon = output_stalled & output_waiting & coef_valid & ~enable[coef_job];

    always @(posedge clk) begin
        if (!reset && op_pending && op_wait == 3'd1 && sweeping) begin
            assert (grant_ready);
        end
    end

endmodule
