// Simulation models of the ASAP7 clock gates ICGx1_ASAP7_75t_R and ICGx4_ASAP7_75t_R
module ICGx1_ASAP7_75t_R (GCLK, CLK, ENA, SE);
  output GCLK;
  input  CLK;
  input  ENA;
  input  SE;

  reg enable_latched;

  // transparent while CLK is low
  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latched <= ENA | SE;

  assign GCLK = CLK & enable_latched;

endmodule

// The top's gates with eight or more registers are sized to ICGx4 before the tree.
module ICGx4_ASAP7_75t_R (GCLK, CLK, ENA, SE);
  output GCLK;
  input  CLK;
  input  ENA;
  input  SE;

  ICGx1_ASAP7_75t_R u_gate (.GCLK(GCLK), .CLK(CLK), .ENA(ENA), .SE(SE));

endmodule
