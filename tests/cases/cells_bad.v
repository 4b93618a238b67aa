// Cell check input that must fail: a drive-1 three-input gate and a delay cell
module cells_bad (
  input  wire a,
  input  wire b,
  input  wire c,
  output wire y
);
  wire n1;
  wire n2;

  sg13g2_nand3_1 u_nand (.A(a), .B(b), .C(c), .Y(n1));
  sg13g2_dlygate4sd1_1 u_hold (.A(n1), .X(n2));
  sg13g2_inv_2 u_out (.A(n2), .Y(y));
endmodule
