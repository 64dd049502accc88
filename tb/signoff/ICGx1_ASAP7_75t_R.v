// Clock gate model

// The kit's Liberty gives this cell as a clock-gating group, which Yosys reads without a
// function, so the simulations use this latch and AND instead.
module ICGx1_ASAP7_75t_R (CLK, ENA, SE, GCLK);
  input CLK;
  input ENA;
  input SE;
  output GCLK;

  reg enable_latched;

  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latched = ENA | SE;

  assign GCLK = CLK & enable_latched;
endmodule
