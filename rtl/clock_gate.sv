// Integrated clock gate, enable forced on during scan shift
module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gated_clk
);

  logic gate_enable;

  assign gate_enable = enable | scan_en;

  sg13g2_lgcp_1 u_cell (
    .CLK  (clk),
    .GATE (gate_enable),
    .GCLK (gated_clk)
  );

endmodule
