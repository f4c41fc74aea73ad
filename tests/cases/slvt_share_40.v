// ============================================================================
// slvt_share_40.v : netlist with 40% SLVT cells, above the limit
// ============================================================================

module slvt_share_40_leaf (a, b, y);
  input a;
  input b;
  output y;
  wire n1;

  NAND2xp5_ASAP7_75t_SL u_nand (.A(a), .B(b), .Y(n1));
  INVx1_ASAP7_75t_R u_inv (.A(n1), .Y(y));
endmodule

module slvt_share_40 (clk, a, b, c, d, q);
  input clk;
  input a;
  input b;
  input c;
  input d;
  output q;
  wire y0;
  wire y1;
  wire n2;
  wire n3;
  wire n4;
  wire n5;
  wire n6;
  wire [127:0] rd_out;

  slvt_share_40_leaf u_leaf_0 (.a(a), .b(b), .y(y0));
  slvt_share_40_leaf u_leaf_1 (.a(c), .b(d), .y(y1));
  AND2x2_ASAP7_75t_SL \u_and/gate  (.A(y0), .B(y1), .Y(n2));
  OR2x2_ASAP7_75t_SL u_or (.A(n2), .B(a), .Y(n3));
  BUFx2_ASAP7_75t_L u_buf (.A(n3), .Y(n4));
  DFFHQNx1_ASAP7_75t_R \q_reg[0]  (.CLK(clk), .D(n4), .QN(q));
  INVx1_ASAP7_75t_R u_inv_c (.A(c), .Y(n5));
  INVx1_ASAP7_75t_R u_inv_d (.A(n5), .Y(n6));
  TAPCELL_ASAP7_75t_R u_tap ();
  fakeram_256x128 u_bank (.clk(clk), .ce_in(a), .we_in(b), .addr_in(8'h00), .wd_in(128'h0), .rd_out(rd_out));
endmodule
