/^module solver_coef_port\b/,/^endmodule/s/^\( *\)always @(posedge status_clk) begin$/\1always @(posedge clk) begin/
