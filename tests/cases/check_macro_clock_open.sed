/u_write_gate (/,/);/s/\.enable(macro_write_enable)/.enable(1'b1)/
