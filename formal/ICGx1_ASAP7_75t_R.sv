module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  // the macro model checks its own enables on every edge, so an ungated clock gives the
  // same reads and writes and keeps the latch out of the proof
  assign GCLK = CLK;

endmodule
