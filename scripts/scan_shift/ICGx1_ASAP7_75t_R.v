// Model of the ASAP7 integrated clock gate, whose Liberty statetable yosys cannot read
module ICGx1_ASAP7_75t_R (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  // The enable latch is open while the clock is low.
  reg enable;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable = ENA | SE;

  assign GCLK = CLK & enable;

endmodule
