module crossbar #(
    parameter LANES = 5
) (
    input  wire                clk,
    input  wire                reset,
    input  wire                test_enable,

    input  wire                sweep_start,
    input  wire                sweep_half,
    input  wire                sweep_hold,
    input  wire                sweep_abort,
    output reg                 sweep_active,
    output wire                sweep_done,
    output reg                 sweep_saturated,

    output reg                 replay_read,
    output reg                 replay_first,
    output reg                 history_clear,
    output wire                history_advance,
    input  wire [503:0]        term_bus,

    output wire [LANES-1:0]    lane_valid,
    output wire [LANES-1:0]    lane_first,
    output wire [7*LANES-1:0]  lane_address,
    output wire [24*LANES-1:0] lane_operand_a,
    output wire [24*LANES-1:0] lane_operand_b,
    input  wire [LANES-1:0]    lane_saturated
);

    // a hold in cycle c empties the schedule registers in c+1 and the candidates
    // in c+2, so no lane reads its bank in c+3 and none writes in c+6
    localparam HOLD_TO_READ = 3;

    localparam SLOTS = (230 + LANES - 1) / LANES;

    // the first slot waits for the terms of sample 0, which need the replay read,
    // three cycles of RAM and output register and thirteen basis stages
    localparam PRIME_CYCLES = 17;

    // the last write-back lands three cycles after the last read
    localparam DRAIN_CYCLES = HOLD_TO_READ + 4;

    wire                   pipeline_clk;
    wire                   emit;
    wire                   last_slot;

    reg                    priming;
    reg  [4:0]             prime_count;
    reg                    running;
    reg  [5:0]             slot;
    reg  [9:0]             sample;
    reg  [DRAIN_CYCLES-1:0] drain;
    reg                    aborted;

    // sweep counter
    assign emit = running & ~sweep_hold & ~sweep_abort;
    assign last_slot = ({26'd0, slot} == SLOTS - 1);
    assign history_advance = emit & (slot == 6'd0);

    always @(posedge clk) begin
        if (reset) begin
            sweep_active <= 1'b0;
            priming <= 1'b0;
            prime_count <= 5'd0;
            running <= 1'b0;
            slot <= 6'd0;
            sample <= 10'd0;
            drain <= {DRAIN_CYCLES{1'b0}};
            aborted <= 1'b0;
            replay_read <= 1'b0;
            replay_first <= 1'b0;
            history_clear <= 1'b0;
            sweep_saturated <= 1'b0;
        end else begin
            replay_read <= sweep_start | (history_advance & (sample != 10'd1023));
            replay_first <= sweep_start;
            history_clear <= sweep_start;
            drain <= {drain[DRAIN_CYCLES-2:0], 1'b0};

            if (sweep_start) begin
                sweep_active <= 1'b1;
                priming <= 1'b1;
                prime_count <= PRIME_CYCLES - 1;
                slot <= 6'd0;
                sample <= 10'd0;
                aborted <= 1'b0;
                sweep_saturated <= 1'b0;
            end else begin
                if (sweep_abort & (priming | running)) begin
                    priming <= 1'b0;
                    running <= 1'b0;
                    aborted <= 1'b1;
                    drain[0] <= 1'b1;
                end else if (priming) begin
                    prime_count <= prime_count - 5'd1;
                    if (prime_count == 5'd0) begin
                        priming <= 1'b0;
                        running <= 1'b1;
                    end
                end else if (emit) begin
                    if (last_slot) begin
                        slot <= 6'd0;
                        sample <= sample + 10'd1;
                        if (sample == 10'd1023) begin
                            running <= 1'b0;
                            drain[0] <= 1'b1;
                        end
                    end else begin
                        slot <= slot + 6'd1;
                    end
                end

                if (drain[DRAIN_CYCLES-2]) begin
                    sweep_active <= 1'b0;
                end

                if (|lane_saturated) begin
                    sweep_saturated <= 1'b1;
                end
            end
        end
    end

    assign sweep_done = drain[DRAIN_CYCLES-1] & ~aborted;

    clock_gate u_pipeline_gate (
        .clk(clk),
        .enable(sweep_active),
        .reset(reset),
        .test_enable(test_enable),
        .gated_clk(pipeline_clk)
    );

    // entry slot*LANES + lane, Gram entries in row-major order before the cross entries
    // a select {group, index} names word 7*group + index
    function [4:0] select_code;
        input integer word;
        begin
            select_code[4:3] = word / 7;
            select_code[2:0] = word % 7;
        end
    endfunction

    function [10:0] schedule;
        input integer entry;
        integer row;
        integer column;
        integer base;
        integer k;
        begin
            row = 0;
            column = 20;
            base = 0;
            if (entry < 210) begin
                for (k = 0; k < 20; k = k + 1) begin
                    if (entry >= base && entry < base + 20 - k) begin
                        row = k;
                        column = k + entry - base;
                    end
                    base = base + 20 - k;
                end
            end else if (entry < 230) begin
                row = entry - 210;
            end
            schedule = {entry < 230, select_code(row), select_code(column)};
        end
    endfunction

    function [23:0] pick;
        input [167:0] group;
        input [2:0]   index;
        begin
            case (index)
                3'd0: pick = group[23:0];
                3'd1: pick = group[47:24];
                3'd2: pick = group[71:48];
                3'd3: pick = group[95:72];
                3'd4: pick = group[119:96];
                3'd5: pick = group[143:120];
                default: pick = group[167:144];
            endcase
        end
    endfunction

    genvar lane;
    genvar entry_slot;
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : lane_path
            wire [11*64-1:0] table_row;
            reg              valid1;
            reg              first1;
            reg  [6:0]       address1;
            reg  [4:0]       select_a1;
            reg  [4:0]       select_b1;
            reg              valid2;
            reg              first2;
            reg  [6:0]       address2;
            reg  [1:0]       group_a2;
            reg  [1:0]       group_b2;
            reg  [71:0]      candidates_a2;
            reg  [71:0]      candidates_b2;
            reg  [23:0]      operand_a3;
            reg  [23:0]      operand_b3;
            wire [10:0]      entry_schedule;
            integer          g;

            for (entry_slot = 0; entry_slot < 64; entry_slot = entry_slot + 1) begin : rom
                assign table_row[11*entry_slot+10:11*entry_slot] = schedule(entry_slot * LANES + lane);
            end

            assign entry_schedule = table_row[11*slot +: 11];

            // cycle 1 schedule
            always @(posedge pipeline_clk) begin
                if (reset) begin
                    valid1 <= 1'b0;
                end else begin
                    valid1 <= emit & entry_schedule[10];
                end
                first1 <= (sample == 10'd0);
                address1 <= {sweep_half, slot};
                select_a1 <= entry_schedule[9:5];
                select_b1 <= entry_schedule[4:0];
            end

            // cycle 2 one candidate per group
            always @(posedge pipeline_clk) begin
                if (reset) begin
                    valid2 <= 1'b0;
                end else begin
                    valid2 <= valid1;
                end
                first2 <= first1;
                address2 <= address1;
                group_a2 <= select_a1[4:3];
                group_b2 <= select_b1[4:3];
                for (g = 0; g < 3; g = g + 1) begin
                    candidates_a2[24*g +: 24] <= pick(term_bus[168*g +: 168], select_a1[2:0]);
                    candidates_b2[24*g +: 24] <= pick(term_bus[168*g +: 168], select_b1[2:0]);
                end
            end

            // cycle 3 multiplier inputs
            always @(posedge pipeline_clk) begin
                operand_a3 <= group_a2[1] ? candidates_a2[71:48] : (group_a2[0] ? candidates_a2[47:24] : candidates_a2[23:0]);
                operand_b3 <= group_b2[1] ? candidates_b2[71:48] : (group_b2[0] ? candidates_b2[47:24] : candidates_b2[23:0]);
            end

            assign lane_valid[lane] = valid2;
            assign lane_first[lane] = first2;
            assign lane_address[7*lane+6:7*lane] = address2;
            assign lane_operand_a[24*lane+23:24*lane] = operand_a3;
            assign lane_operand_b[24*lane+23:24*lane] = operand_b3;
        end
    endgenerate

endmodule
