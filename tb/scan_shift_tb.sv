`timescale 1ns/1ps

module scan_shift_tb;

    import scan_chains::*;

    localparam real SHIFT_PERIOD = 10.0;
    localparam int PATTERN_BITS = 96;
    localparam int REG_CHAIN = 11;
    localparam int REPORT_LIMIT = 20;

    reg         core_clk = 1'b0;
    reg         reg_clk = 1'b0;
    reg         core_rst_n = 1'b1;
    reg         reg_rst_n = 1'b1;
    reg         scan_en = 1'b1;
    reg         test_mode = 1'b1;
    reg  [11:0] scan_in = 12'd0;
    wire [11:0] scan_out;

    wire        cap_req;
    wire        cap_job;
    wire [3:0]  cap_req_id;
    wire        coef_valid;
    wire        coef_job;
    wire        coef_last;
    wire [4:0]  coef_index;
    wire [15:0] coef_i;
    wire [15:0] coef_q;
    wire        reg_ack;
    wire        reg_error;
    wire [31:0] reg_rdata;

    quarto_ace dut (
        .core_clk(core_clk),
        .core_rst_n(core_rst_n),
        .reg_clk(reg_clk),
        .reg_rst_n(reg_rst_n),
        .scan_en(scan_en),
        .test_mode(test_mode),
        .scan_in(scan_in),
        .scan_out(scan_out),
        .cap_valid(1'b0),
        .cap_first(1'b0),
        .cap_id(4'd0),
        .cap_basis_i(16'd0),
        .cap_basis_q(16'd0),
        .cap_target_i(16'd0),
        .cap_target_q(16'd0),
        .cap_req(cap_req),
        .cap_job(cap_job),
        .cap_req_id(cap_req_id),
        .coef_valid(coef_valid),
        .coef_job(coef_job),
        .coef_last(coef_last),
        .coef_index(coef_index),
        .coef_i(coef_i),
        .coef_q(coef_q),
        .coef_ready(1'b0),
        .reg_req(1'b0),
        .reg_write(1'b0),
        .reg_addr(10'd0),
        .reg_wdata(32'd0),
        .reg_ack(reg_ack),
        .reg_error(reg_error),
        .reg_rdata(reg_rdata)
    );

    bit pattern [0:CHAINS-1][0:PATTERN_BITS-1];
    int mismatches [0:CHAINS-1];
    int checked [0:CHAINS-1];
    int reports = 0;

    // shift every chain of one clock with the other clock stopped,
    // so that a flop clocked from the wrong domain breaks its chain
    task automatic shift(input bit reg_domain);
        int cycles;
        bit expected;
        cycles = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if ((chain == REG_CHAIN) == reg_domain && LENGTH[chain] + PATTERN_BITS > cycles) begin
                cycles = LENGTH[chain] + PATTERN_BITS;
            end
        end

        for (int cycle = 0; cycle < cycles; cycle++) begin
            for (int chain = 0; chain < CHAINS; chain++) begin
                if ((chain == REG_CHAIN) != reg_domain) continue;
                if (cycle >= LENGTH[chain] && cycle < LENGTH[chain] + PATTERN_BITS) begin
                    expected = pattern[chain][cycle - LENGTH[chain]] ^ INVERT[chain];
                    checked[chain]++;
                    if (scan_out[chain] !== expected) begin
                        mismatches[chain]++;
                        reports++;
                        if (reports <= REPORT_LIMIT) begin
                            $display("SCAN chain %0d bit %0d: scan_out %b, expected %b at %t",
                                     chain, cycle - LENGTH[chain], scan_out[chain], expected, $realtime);
                        end
                    end
                end
                scan_in[chain] = cycle < PATTERN_BITS ? pattern[chain][cycle] : 1'b0;
            end
            #(SHIFT_PERIOD / 2.0);
            if (reg_domain) reg_clk = 1'b1;
            else core_clk = 1'b1;
            #(SHIFT_PERIOD / 2.0);
            reg_clk = 1'b0;
            core_clk = 1'b0;
        end
    endtask

    initial begin
        int failed;
        $timeformat(-9, 1, " ns", 0);
        for (int chain = 0; chain < CHAINS; chain++) begin
            for (int k = 0; k < PATTERN_BITS; k++) begin
                pattern[chain][k] = (k < 4) ? k[1] : $urandom_range(1);
            end
            mismatches[chain] = 0;
            checked[chain] = 0;
        end

        #(SHIFT_PERIOD);
        shift(1'b0);
        shift(1'b1);

        failed = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            $display("SCAN chain %0d: %0d flops, %s, %0d of %0d bits wrong", chain, LENGTH[chain],
                     INVERT[chain] ? "inverted" : "true", mismatches[chain], checked[chain]);
            if (mismatches[chain] > 0 || checked[chain] != PATTERN_BITS) failed++;
        end
        if (failed > 0) begin
            $display("SCAN FAIL %0d of %0d chains", failed, CHAINS);
            $fatal(1, "scan shift failed");
        end
        $display("SCAN PASS %0d chains", CHAINS);
        $finish;
    end

endmodule
