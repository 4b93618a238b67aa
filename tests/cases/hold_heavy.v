// Hold buffers take 13% of the cell area: hold_area.py must report a miss.
module hold_heavy (clk, d, q);
  input clk;
  input d;
  output q;
  wire n1, n2, n3, n4;
  sg13g2_sdfrbpq_2 first (.CLK(clk), .D(d), .Q(n1), .RESET_B(1'b1), .SCD(1'b0), .SCE(1'b0));
  sg13g2_buf_1 hold1 (.A(n1), .X(n2));
  sg13g2_buf_1 hold2 (.A(n2), .X(n3));
  sg13g2_buf_1 hold3 (.A(n3), .X(n4));
  sg13g2_sdfrbpq_2 second (.CLK(clk), .D(n4), .Q(q), .RESET_B(1'b1), .SCD(1'b0), .SCE(1'b0));
  sg13g2_fill_2 filler_1 ();
endmodule
