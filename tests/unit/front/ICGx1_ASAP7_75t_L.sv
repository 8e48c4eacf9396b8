// Bench model of the kit clock gate

module ICGx1_ASAP7_75t_L (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic latched;

  // pass the enable while the clock is low
  always_latch
    if (!CLK)
      latched = ENA || SE;

  assign GCLK = CLK && latched;

endmodule
