module sram_2clk_64x64 (
  input  logic        wclk,
  input  logic        rclk,
  input  logic        test_mode,
  input  logic        wen,
  input  logic [5:0]  waddr,
  input  logic [63:0] wdata,
  input  logic        ren,
  input  logic [5:0]  raddr,
  output logic [63:0] rdata
);

  logic write_clk;
  logic read_clk;

  // the macro's Liberty view charges clock power on every edge
  clock_gate u_write_gate (
    .clk         (wclk),
    .enable      (wen),
    .test_enable (test_mode),
    .gated_clk   (write_clk)
  );

  clock_gate u_read_gate (
    .clk         (rclk),
    .enable      (ren),
    .test_enable (test_mode),
    .gated_clk   (read_clk)
  );

  fakeregfile_64x64 u_macro (
    .wclk      (write_clk),
    .rclk      (read_clk),
    .wen_in    (wen),
    .ren_in    (ren),
    .waddr_in  (waddr),
    .raddr_in  (raddr),
    .wdata_in  (wdata),
    .wmask_in  ({64{1'b1}}),
    .rdata_out (rdata)
  );

endmodule
