// Scorpius-CE's own behavioural model of the kit cell sg13g2_slgcp_1, for the project's own simulations, written from the statetable in the kit's Liberty.
module sg13g2_slgcp_1 (
  input  CLK,
  input  GATE,
  input  SCE,
  output GCLK
);

  reg latched;

  // latch transparent while CLK is low
  /* verilator lint_off LATCH */
  always @(CLK or GATE or SCE) begin
    if (!CLK) begin
      latched = GATE | SCE;
    end
  end
  /* verilator lint_on LATCH */

  assign GCLK = CLK & latched;

endmodule
