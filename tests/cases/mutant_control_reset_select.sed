# rtl/reset_sync.v
s/\.A2(rst_n)/.A2(1'b1)/
