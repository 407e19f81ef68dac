`timescale 1ns/1ps

module xcheck_tb;

    localparam real CORE_PERIOD = 0.909;
    localparam real REG_PERIOD = 5.0;
    localparam int RESET_CORE_CYCLES = 32;
    localparam int RESET_REG_CYCLES = 6;
    localparam int SETTLE_CYCLES = 4;
    localparam int CHECK_CYCLES = 1200;
    localparam int ACK_TIMEOUT = 200;
    localparam int REPORT_LIMIT = 20;

    reg         core_clk = 1'b0;
    reg         reg_clk = 1'b0;
    reg         core_rst_n = 1'b0;
    reg         reg_rst_n = 1'b0;
    reg         scan_en = 1'b0;
    reg         test_mode = 1'b0;
    reg  [11:0] scan_in = 12'd0;
    wire [11:0] scan_out;

    reg         cap_valid = 1'b0;
    reg         cap_first = 1'b0;
    reg  [3:0]  cap_id = 4'd0;
    reg  [15:0] cap_basis_i = 16'd0;
    reg  [15:0] cap_basis_q = 16'd0;
    reg  [15:0] cap_target_i = 16'd0;
    reg  [15:0] cap_target_q = 16'd0;
    wire        cap_req;
    wire        cap_job;
    wire [3:0]  cap_req_id;

    wire        coef_valid;
    wire        coef_job;
    wire        coef_last;
    wire [4:0]  coef_index;
    wire [15:0] coef_i;
    wire [15:0] coef_q;
    reg         coef_ready = 1'b1;

    reg         reg_req = 1'b0;
    reg         reg_write = 1'b0;
    reg  [9:0]  reg_addr = 10'd0;
    reg  [31:0] reg_wdata = 32'd0;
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
        .cap_valid(cap_valid),
        .cap_first(cap_first),
        .cap_id(cap_id),
        .cap_basis_i(cap_basis_i),
        .cap_basis_q(cap_basis_q),
        .cap_target_i(cap_target_i),
        .cap_target_q(cap_target_q),
        .cap_req(cap_req),
        .cap_job(cap_job),
        .cap_req_id(cap_req_id),
        .coef_valid(coef_valid),
        .coef_job(coef_job),
        .coef_last(coef_last),
        .coef_index(coef_index),
        .coef_i(coef_i),
        .coef_q(coef_q),
        .coef_ready(coef_ready),
        .reg_req(reg_req),
        .reg_write(reg_write),
        .reg_addr(reg_addr),
        .reg_wdata(reg_wdata),
        .reg_ack(reg_ack),
        .reg_error(reg_error),
        .reg_rdata(reg_rdata)
    );

    // clocks
    // reg_clk starts at a seeded offset because the two clocks are asynchronous
    real reg_phase;

    initial begin
        $timeformat(-12, 0, " ps", 0);
        reg_phase = 0.1 + ($urandom % 4800) / 1000.0;
        $display("reg_clk phase %0.3f ns", reg_phase);
        #(reg_phase);
        forever #(REG_PERIOD / 2.0) reg_clk = ~reg_clk;
    end

    always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

    // resets at their minimum length
    int core_reset_cycles = 0;
    int reg_reset_cycles = 0;

    always @(posedge core_clk) begin
        if (!core_rst_n) core_reset_cycles <= core_reset_cycles + 1;
    end

    always @(posedge reg_clk) begin
        if (!reg_rst_n) reg_reset_cycles <= reg_reset_cycles + 1;
    end

    initial begin
        wait (core_reset_cycles >= RESET_CORE_CYCLES && reg_reset_cycles >= RESET_REG_CYCLES);
        @(negedge core_clk) core_rst_n = 1'b1;
    end

    initial begin
        wait (core_reset_cycles >= RESET_CORE_CYCLES && reg_reset_cycles >= RESET_REG_CYCLES);
        @(negedge reg_clk) reg_rst_n = 1'b1;
    end

    // sampling window
    bit core_checking = 1'b0;
    bit reg_checking = 1'b0;
    bit finished = 1'b0;
    int core_samples = 0;
    int reg_samples = 0;
    int unknowns = 0;
    int faults = 0;
    bit traffic_done = 1'b0;

    initial begin
        wait (core_rst_n);
        repeat (SETTLE_CYCLES) @(negedge core_clk);
        core_checking = 1'b1;
        repeat (CHECK_CYCLES) @(negedge core_clk);
        core_checking = 1'b0;
    end

    initial begin
        wait (reg_rst_n);
        repeat (SETTLE_CYCLES) @(negedge reg_clk);
        reg_checking = 1'b1;
        wait (finished);
        reg_checking = 1'b0;
    end

    task automatic expect_known(input string name, input logic [31:0] value, input int width);
        logic [31:0] mask;
        mask = (width == 32) ? 32'hffffffff : ((32'd1 << width) - 1);
        if ($isunknown(value & mask)) begin
            unknowns++;
            if (unknowns <= REPORT_LIMIT) begin
                $display("XCHECK unknown %s = %0b at %t", name, value, $realtime);
            end
        end
    endtask

    always @(negedge core_clk) begin
        if (core_checking) begin
            core_samples++;
            expect_known("cap_req", cap_req, 1);
            expect_known("cap_job", cap_job, 1);
            expect_known("cap_req_id", cap_req_id, 4);
            expect_known("coef_valid", coef_valid, 1);
            expect_known("coef_job", coef_job, 1);
            expect_known("coef_last", coef_last, 1);
            expect_known("coef_index", coef_index, 5);
            expect_known("scan_out", scan_out, 12);
        end
    end

    always @(negedge reg_clk) begin
        if (reg_checking) begin
            reg_samples++;
            expect_known("reg_ack", reg_ack, 1);
            expect_known("reg_error", reg_error, 1);
            expect_known("scan_out", scan_out, 12);
        end
    end

    // register traffic
    // a few accesses move the register port and the arbiter out of their idle states
    task automatic access(input bit write, input logic [9:0] address, input logic [31:0] data);
        int waited;
        @(negedge reg_clk);
        reg_write = write;
        reg_addr = address;
        reg_wdata = data;
        reg_req = 1'b1;
        waited = 0;
        while (reg_ack !== 1'b1 && waited < ACK_TIMEOUT) begin
            @(negedge reg_clk);
            waited++;
        end
        if (reg_ack !== 1'b1) begin
            faults++;
            $display("XCHECK no acknowledge for address %h", address);
        end
        $display("XCHECK access %s %h: error %b data %h", write ? "write" : "read", address, reg_error, reg_rdata);
        reg_req = 1'b0;
        waited = 0;
        while (reg_ack !== 1'b0 && waited < ACK_TIMEOUT) begin
            @(negedge reg_clk);
            waited++;
        end
        reg_write = 1'b0;
        reg_addr = 10'd0;
        reg_wdata = 32'd0;
    endtask

    initial begin
        wait (reg_checking);
        access(1'b0, 10'h000, 32'd0);
        access(1'b1, 10'h001, 32'd3);
        access(1'b0, 10'h002, 32'd0);
        access(1'b0, 10'h3ff, 32'd0);
        access(1'b0, 10'h200, 32'd0);
        traffic_done = 1'b1;
    end

    // verdict
    initial begin
        wait (core_checking);
        wait (!core_checking);
        finished = 1'b1;
        #(REG_PERIOD);
        if (!traffic_done) begin
            faults++;
            $display("XCHECK register accesses unfinished");
        end
        if (unknowns > 0 || faults > 0) begin
            $display("XCHECK FAIL %0d unknown samples, %0d failed accesses", unknowns, faults);
            $fatal(1, "control outputs unknown after reset");
        end
        $display("XCHECK PASS %0d core and %0d register cycles without an unknown control output", core_samples, reg_samples);
        $finish;
    end

    initial begin
        #(100000);
        $fatal(1, "XCHECK FAIL watchdog");
    end

endmodule
