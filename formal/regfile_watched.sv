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

  // one address, free at the start and then held, is stored, and every other read returns any
  // value, which allows more than the macro does
  logic [5:0] watched;
  (* anyseq *) logic [63:0] other_data;
  logic [63:0] word;

  always_ff @(posedge wclk) begin
    watched <= watched;
  end

  always_ff @(posedge wclk) begin
    for (int bit_index = 0; bit_index < 64; bit_index++) begin
      if (wen_in && waddr_in == watched && wmask_in[bit_index]) begin
        word[bit_index] <= wdata_in[bit_index];
      end
    end
  end

  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= raddr_in == watched ? word : other_data;
    end
  end

endmodule
