// Yosys builds no model from a clock gate's Liberty view, and the kit's Verilog model cannot be read beside the
// models built from Liberty, since its file defines the flops again. This one is a latch open while CLK is low,
// then an AND.
module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic enable;

  always_latch
    if (!CLK)
      enable = ENA | SE;

  assign GCLK = CLK & enable;

endmodule
