module fakeregfile_64x64 (
  input  logic        wclk,
  input  logic        rclk,
  input  logic        wen_in,
  input  logic        ren_in,
  input  logic [5:0]  waddr_in,
  input  logic [5:0]  raddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  output logic [63:0] rdata_out
);

  logic [63:0] memory [0:63];

  always_ff @(posedge wclk) begin
    for (int bit_index = 0; bit_index < 64; bit_index++) begin
      if (wen_in && wmask_in[bit_index]) begin
        memory[waddr_in][bit_index] <= wdata_in[bit_index];
      end
    end
  end

  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= memory[raddr_in];
    end
  end

endmodule
