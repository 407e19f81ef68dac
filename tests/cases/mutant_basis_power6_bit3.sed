# rtl/basis_gen.v
215s/^\(        power6_product <= {power6_high, 8'd0} + \)power6_low;$/\1{power6_low[23:4], 1'b0, power6_low[2:0]};/
