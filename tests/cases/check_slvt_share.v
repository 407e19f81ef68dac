module lane (clk, a, b, y);
 input clk;
 input a;
 input b;
 output y;
 wire n1;
 wire n2;
 NAND2xp5_ASAP7_75t_SL _1_ (.A(a), .B(b), .Y(n1));
 XOR2xp5_ASAP7_75t_SL _2_ (.A(n1), .B(a), .Y(n2));
 DFFHQNx1_ASAP7_75t_L y_reg (.CLK(clk), .D(n2), .QN(y));
endmodule

module quarto_ace (core_clk, cap_valid, cap_first, cap_req);
 input core_clk;
 input cap_valid;
 input cap_first;
 output cap_req;
 wire y0;
 wire y1;
 wire n3;
 wire [63:0] read_data;
 lane u_lane_0 (.clk(core_clk), .a(cap_valid), .b(cap_first), .y(y0));
 lane u_lane_1 (.clk(core_clk), .a(cap_first), .b(cap_valid), .y(y1));
 AND2x2_ASAP7_75t_L _3_ (.A(y0), .B(y1), .Y(n3));
 BUFx2_ASAP7_75t_L _4_ (.A(n3), .Y(cap_req));
 INVx1_ASAP7_75t_L _5_ (.A(cap_first), .Y());
 TIELOx1_ASAP7_75t_L _6_ (.L());
 TAPCELL_ASAP7_75t_R TAP_0 ();
 fakeram_256x64 u_ram (.clk(core_clk), .ce_in(1'b0), .we_in(1'b0), .addr_in(8'd0), .wd_in(64'd0), .rd_out(read_data));
endmodule
