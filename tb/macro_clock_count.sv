module macro_clock_count #(
    parameter string PIN = "clk"
) (
    input wire clock,
    input wire enable
);

    wire core_clock = quarto_ace_tb.dut.core_clk;

    longint edges = 0;
    longint enabled = 0;
    longint cycles = 0;
    longint stray = 0;
    longint missed = 0;
    int cycle_edges = 0;
    bit expected = 1'b0;
    bit started = 1'b0;

    always @(posedge clock) begin
        cycle_edges = cycle_edges + 1;
    end

    // cycles run from one falling core edge to the next, so the enable is sampled after it
    // has settled and before the gate latches it at the rising edge
    always @(negedge core_clock) begin
        if (started) begin
            cycles = cycles + 1;
            edges = edges + cycle_edges;
            if (expected) begin
                enabled = enabled + 1;
            end
            if (cycle_edges > (expected ? 1 : 0)) begin
                if (stray == 0 && missed == 0) begin
                    $display("MACRO CLOCK ERROR %s: %0d edges in core cycle %0d with the enable at %b, at %0.3f ns, at %m",
                             PIN, cycle_edges, cycles, expected, $realtime);
                end
                stray = stray + cycle_edges - (expected ? 1 : 0);
            end
            if (expected && cycle_edges == 0) begin
                if (stray == 0 && missed == 0) begin
                    $display("MACRO CLOCK ERROR %s: no edge in enabled core cycle %0d, at %0.3f ns, at %m",
                             PIN, cycles, $realtime);
                end
                missed = missed + 1;
            end
        end
        started = 1'b1;
        cycle_edges = 0;
        expected = (enable === 1'b1);
    end

    final begin
        $display("MACRO CLOCK PIN %s edges %0d enabled %0d cycles %0d stray %0d missed %0d at %m",
                 PIN, edges, enabled, cycles, stray, missed);
    end

endmodule

bind fakeram_256x64 macro_clock_count #(.PIN("clk")) u_clk_count (.clock(clk), .enable(ce_in));
bind fakeram_256x128 macro_clock_count #(.PIN("clk")) u_clk_count (.clock(clk), .enable(ce_in));
bind fakeregfile_128x64 macro_clock_count #(.PIN("rclk")) u_rclk_count (.clock(rclk), .enable(ren_in));
bind fakeregfile_128x64 macro_clock_count #(.PIN("wclk")) u_wclk_count (.clock(wclk), .enable(wen_in));
