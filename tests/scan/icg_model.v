// ASAP7 clock gate ICGx1_ASAP7_75t_R, which read_liberty leaves out
module ICGx1_ASAP7_75t_R (GCLK, CLK, ENA, SE);
  output GCLK;
  input  CLK;
  input  ENA;
  input  SE;

  reg enable;

  // latch, open while CLK is low
  always @(CLK or ENA or SE)
    if (!CLK)
      enable <= ENA | SE;

  assign GCLK = CLK & enable;

endmodule
