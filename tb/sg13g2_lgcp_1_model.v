// Behavioural stand-in for the kit's integrated clock gate, for local simulation only
module sg13g2_lgcp_1 (
  input  CLK,
  input  GATE,
  output GCLK
);

  reg enable_latched;

  always @(CLK or GATE) begin
    if (!CLK) begin
      enable_latched = GATE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
