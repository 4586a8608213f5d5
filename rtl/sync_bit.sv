module sync_bit #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [1:0][WIDTH-1:0] sync_stage;

  always_ff @(posedge clk) begin
    sync_stage[0] <= d;
    sync_stage[1] <= sync_stage[0];
  end

  assign q = sync_stage[1];

endmodule
