module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_out
);

  logic [1:0] sync_stage;

  always_ff @(posedge clk) begin
    sync_stage[0] <= rst_n_in;
    sync_stage[1] <= sync_stage[0];
  end

  assign rst_out = !sync_stage[1] && !test_mode;

endmodule
