module reg_file #(
    parameter LANES = 5
) (
    input  wire        clk,
    input  wire        reset,
    input  wire        test_enable,

    input  wire        access_valid,
    input  wire        access_write,
    input  wire [9:0]  access_address,
    input  wire [31:0] access_write_data,
    output reg         access_done,
    output reg         access_error,
    output reg  [31:0] access_read_data,

    output reg  [1:0]  enable,
    output reg  [31:0] dpd_load,
    output reg  [5:0]  dpd_scale,
    output reg  [31:0] pim_load,
    output reg  [5:0]  pim_scale,
    output reg  [31:0] stall_limit,

    input  wire        capture_active,
    input  wire        accumulating,
    input  wire        solve_busy,
    input  wire        solve_output_started,
    input  wire        capture_stalled,
    input  wire        output_stalled,
    input  wire [1:0]  set_stored,
    input  wire        error_event,
    input  wire        error_job,
    input  wire [4:0]  error_column,
    input  wire [1:0]  saturation_event,
    input  wire [1:0]  abandon_recorded,
    input  wire        restart_pulse,
    input  wire        dropped_pulse,
    input  wire [31:0] set_sequence,

    output reg         reg_bank_req,
    output reg  [6:0]  reg_bank_read_addr,
    output reg  [2:0]  reg_bank_lane,
    input  wire        reg_bank_grant,
    input  wire        reg_bank_read_valid,
    input  wire [63:0] reg_bank_read_data
);

    localparam SLOTS = (230 + LANES - 1) / LANES;

    localparam CAPABILITY  = 10'h000;
    localparam CONTROL     = 10'h001;
    localparam STATUS      = 10'h002;
    localparam STALL_LIMIT = 10'h003;
    localparam DPD_LOAD    = 10'h004;
    localparam DPD_SCALE   = 10'h005;
    localparam PIM_LOAD    = 10'h006;
    localparam PIM_SCALE   = 10'h007;
    localparam ERROR       = 10'h008;
    localparam SATURATION  = 10'h009;
    localparam RESTARTS    = 10'h00A;
    localparam DROPPED     = 10'h00B;
    localparam SEQUENCE    = 10'h00C;
    localparam ABANDONED   = 10'h00D;

    reg  [6:0]  error_flags;
    reg  [1:0]  saturation;
    reg  [1:0]  abandoned_held;
    reg  [15:0] restarts;

    // ABANDONED: the coefficient port registers an abandon beside the pins, so it arrives here a
    // cycle after it happened. It joins the held bits on the read path and in their next value, so
    // the register reads 1 from the cycle after the abandon, and a write that acts at the edge
    // ending that cycle clears it, as if the bit had been set at the abandon.
    wire [1:0]  abandoned = abandoned_held | abandon_recorded;
    reg  [31:0] dropped;
    reg         bank_wait;
    reg         upper_half;

    wire        window;
    wire        window_job;
    wire [5:0]  window_offset;
    wire [4:0]  word_index;
    wire        window_word;
    wire        window_reserved;
    wire        bank_read;
    reg  [2:0]  word_lane;
    reg  [5:0]  word_row;
    integer     k;
    integer     lane_number;
    integer     row_number;

    wire        writing;
    wire        setup_write;
    wire        setup_clk;
    wire        error_clear;
    wire        restarts_clear;
    wire        dropped_clear;
    wire [15:0] restarts_base;
    wire [31:0] dropped_base;
    reg         writable;
    reg         readable;
    reg  [31:0] read_value;
    wire [31:0] status;

    // coefficient window at 0x200 + 0x40 J
    assign window = (access_address[9:7] == 3'b100);
    assign window_job = access_address[6];
    assign window_offset = access_address[5:0];
    assign word_index = window_offset[5:1];
    assign window_word = (window_offset <= 6'd40);
    assign window_reserved = (window_offset == 6'd41);
    assign bank_read = ~access_write & window & window_word & set_stored[window_job];

    always @(*) begin
        word_lane = 3'd0;
        word_row = 6'd0;
        for (k = 0; k <= 20; k = k + 1) begin
            lane_number = k % LANES;
            row_number = SLOTS + k / LANES;
            if (word_index == k[4:0]) begin
                word_lane = lane_number[2:0];
                word_row = row_number[5:0];
            end
        end
    end

    assign status = {22'd0, set_stored, 2'b00, output_stalled, capture_stalled,
                     solve_output_started, solve_busy & ~solve_output_started, accumulating, capture_active};

    // decode
    always @(*) begin
        writable = 1'b0;
        readable = 1'b1;
        read_value = 32'd0;
        case (access_address)
            CAPABILITY: read_value = {16'h0ACE, SLOTS[7:0], LANES[7:0]};
            CONTROL: begin
                writable = 1'b1;
                read_value = {30'd0, enable};
            end
            STATUS: read_value = status;
            STALL_LIMIT: begin
                writable = 1'b1;
                read_value = stall_limit;
            end
            DPD_LOAD: begin
                writable = 1'b1;
                read_value = dpd_load;
            end
            DPD_SCALE: begin
                writable = 1'b1;
                read_value = {26'd0, dpd_scale};
            end
            PIM_LOAD: begin
                writable = 1'b1;
                read_value = pim_load;
            end
            PIM_SCALE: begin
                writable = 1'b1;
                read_value = {26'd0, pim_scale};
            end
            ERROR: begin
                writable = 1'b1;
                read_value = {25'd0, error_flags};
            end
            SATURATION: begin
                writable = 1'b1;
                read_value = {30'd0, saturation};
            end
            RESTARTS: begin
                writable = 1'b1;
                read_value = {16'd0, restarts};
            end
            DROPPED: begin
                writable = 1'b1;
                read_value = dropped;
            end
            SEQUENCE: read_value = set_sequence;
            ABANDONED: begin
                writable = 1'b1;
                read_value = {30'd0, abandoned};
            end
            default: readable = window & (window_word | window_reserved);
        endcase
    end

    assign writing = access_valid & access_write & writable;

    // setup registers, clocked only when written
    assign setup_write = writing & (access_address >= STALL_LIMIT) & (access_address <= PIM_SCALE);

    clock_gate u_setup_gate (
        .clk(clk),
        .enable(setup_write),
        .reset(reset),
        .test_enable(test_enable),
        .gated_clk(setup_clk)
    );

    always @(posedge setup_clk) begin
        if (reset) begin
            stall_limit <= 32'h00010000;
            dpd_load <= 32'd0;
            dpd_scale <= 6'd14;
            pim_load <= 32'd0;
            pim_scale <= 6'd14;
        end else begin
            if (access_address == STALL_LIMIT) begin
                stall_limit <= access_write_data;
            end
            if (access_address == DPD_LOAD) begin
                dpd_load <= access_write_data;
            end
            if (access_address == DPD_SCALE) begin
                dpd_scale <= access_write_data[5:0];
            end
            if (access_address == PIM_LOAD) begin
                pim_load <= access_write_data;
            end
            if (access_address == PIM_SCALE) begin
                pim_scale <= access_write_data[5:0];
            end
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            enable <= 2'b00;
        end else if (writing & (access_address == CONTROL)) begin
            enable <= access_write_data[1:0];
        end
    end

    // flags and counters, where an event wins over a clear in the same cycle
    assign error_clear = writing & (access_address == ERROR) & access_write_data[0];
    assign restarts_clear = writing & (access_address == RESTARTS);
    assign dropped_clear = writing & (access_address == DROPPED);
    assign restarts_base = restarts_clear ? 16'd0 : restarts;
    assign dropped_base = dropped_clear ? 32'd0 : dropped;

    always @(posedge clk) begin
        if (reset) begin
            error_flags <= 7'd0;
            saturation <= 2'b00;
            abandoned_held <= 2'b00;
            restarts <= 16'd0;
            dropped <= 32'd0;
        end else begin
            if (error_event) begin
                error_flags <= {error_column, error_job, 1'b1};
            end else if (error_clear) begin
                error_flags <= 7'd0;
            end

            saturation <= saturation_event | (saturation & ~({2{writing & (access_address == SATURATION)}} & access_write_data[1:0]));
            abandoned_held <= abandoned & ~({2{writing & (access_address == ABANDONED)}} & access_write_data[1:0]);

            if (restart_pulse & (restarts_base != 16'hFFFF)) begin
                restarts <= restarts_base + 16'd1;
            end else begin
                restarts <= restarts_base;
            end

            if (dropped_pulse & (dropped_base != 32'hFFFFFFFF)) begin
                dropped <= dropped_base + 32'd1;
            end else begin
                dropped <= dropped_base;
            end
        end
    end

    // replies, window reads of a stored set through the banks
    always @(posedge clk) begin
        if (reset) begin
            access_done <= 1'b0;
            bank_wait <= 1'b0;
            reg_bank_req <= 1'b0;
        end else begin
            access_done <= (access_valid & ~bank_read) | (bank_wait & reg_bank_read_valid);
            if (access_valid & bank_read) begin
                bank_wait <= 1'b1;
                reg_bank_req <= 1'b1;
            end
            if (reg_bank_grant) begin
                reg_bank_req <= 1'b0;
            end
            if (reg_bank_read_valid) begin
                bank_wait <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (access_valid & bank_read) begin
            reg_bank_read_addr <= {window_job, word_row};
            reg_bank_lane <= word_lane;
            upper_half <= ~window_offset[0];
        end

        if (access_valid & access_write) begin
            access_error <= ~writable;
            access_read_data <= 32'd0;
        end else if (access_valid & ~bank_read) begin
            access_error <= ~readable;
            access_read_data <= readable ? read_value : 32'd0;
        end else if (bank_wait & reg_bank_read_valid) begin
            access_error <= 1'b0;
            access_read_data <= upper_half ? reg_bank_read_data[63:32] : reg_bank_read_data[31:0];
        end
    end

endmodule
