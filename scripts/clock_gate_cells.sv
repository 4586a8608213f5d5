// Yosys builds no model from a clock gate's Liberty view, and the kit's Verilog model cannot be read beside the
// models built from Liberty, since its file defines the flops again. This one is a latch open while CLK is low,
// then an AND.
`define CLOCK_GATE_CELL(name) \
module name ( \
  output logic GCLK, \
  input  logic ENA, \
  input  logic SE, \
  input  logic CLK \
); \
  logic enable; \
  always_latch \
    if (!CLK) \
      enable = ENA | SE; \
  assign GCLK = CLK & enable; \
endmodule

`CLOCK_GATE_CELL(ICGx1_ASAP7_75t_R)
`CLOCK_GATE_CELL(ICGx1_ASAP7_75t_L)
`CLOCK_GATE_CELL(ICGx1_ASAP7_75t_SL)
`CLOCK_GATE_CELL(ICGx2_ASAP7_75t_R)
`CLOCK_GATE_CELL(ICGx2_ASAP7_75t_L)
`CLOCK_GATE_CELL(ICGx2_ASAP7_75t_SL)
`CLOCK_GATE_CELL(ICGx3_ASAP7_75t_R)
`CLOCK_GATE_CELL(ICGx3_ASAP7_75t_L)
`CLOCK_GATE_CELL(ICGx3_ASAP7_75t_SL)
`CLOCK_GATE_CELL(ICGx4_ASAP7_75t_R)
`CLOCK_GATE_CELL(ICGx4_ASAP7_75t_L)
`CLOCK_GATE_CELL(ICGx4_ASAP7_75t_SL)
`CLOCK_GATE_CELL(ICGx5_ASAP7_75t_R)
`CLOCK_GATE_CELL(ICGx5_ASAP7_75t_L)
`CLOCK_GATE_CELL(ICGx5_ASAP7_75t_SL)
`CLOCK_GATE_CELL(ICGx8DC_ASAP7_75t_R)
`CLOCK_GATE_CELL(ICGx8DC_ASAP7_75t_L)
`CLOCK_GATE_CELL(ICGx8DC_ASAP7_75t_SL)
