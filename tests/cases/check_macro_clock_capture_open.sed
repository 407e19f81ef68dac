/u_macro_gate (/,/);/s/\.enable(macro_enable)/.enable(1'b1)/
