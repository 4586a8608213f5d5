module lane_capture (
  input  logic        clk,
  input  logic [31:0] lane_data,
  input  logic [3:0]  lane_valid,
  output logic [31:0] data_q,
  output logic [3:0]  valid_q
);

  always_ff @(posedge clk) begin
    data_q <= lane_data;
    valid_q <= lane_valid;
  end

endmodule
