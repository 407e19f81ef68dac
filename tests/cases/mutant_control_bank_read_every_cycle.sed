# rtl/bank_ram.v
s/^        if (read_pending) begin$/        if (1'b1) begin/
