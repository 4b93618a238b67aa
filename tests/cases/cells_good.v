// Cell check input that must pass: approved cells, a macro and fill
module cells_good (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        a,
  input  wire        b,
  input  wire        c,
  output wire        y,
  output wire [63:0] dout
);
  wire n1;
  wire n2;
  wire one;
  wire zero;

  sg13g2_nand2_2 u_nand (.A(a), .B(b), .Y(n1));
  sg13g2_dfrbp_2 \u_reg.q_reg (.CLK(clk), .D(n2), .RESET_B(rst_n), .Q(y), .Q_N());
  sg13g2_xor2_1 u_xor (.A(n1), .B(c), .X(n2));
  sg13g2_tiehi u_one (.L_HI(one));
  sg13g2_tielo u_zero (.L_LO(zero));
  sg13g2_fill_2 FILLER_0 ();
  RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
    .A_CLK(clk), .A_MEN(one), .A_WEN(zero), .A_REN(one), .A_ADDR({8{zero}}),
    .A_DIN({64{zero}}), .A_DLY(one), .A_DOUT(dout), .A_BM({64{one}}),
    .A_BIST_CLK(zero), .A_BIST_EN(zero), .A_BIST_MEN(zero), .A_BIST_WEN(zero),
    .A_BIST_REN(zero), .A_BIST_ADDR({8{zero}}), .A_BIST_DIN({64{zero}}), .A_BIST_BM({64{zero}})
  );
endmodule
