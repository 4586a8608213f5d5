module reg_bridge_core (
  input  logic        clk,
  input  logic        rst,

  input  logic        request,
  input  logic        restart,
  output logic        acknowledge,
  output logic        core_ready,
  output logic        restart_done,
  output logic [31:0] held_rdata,

  output logic        access_valid,
  input  logic        access_done,
  input  logic [31:0] access_rdata
);

  // hclk side levels
  logic request_synced;
  logic restart_synced;

  sync_bit u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_synced)
  );

  sync_bit u_restart_sync (
    .clk (clk),
    .d   (restart),
    .q   (restart_synced)
  );

  // handshake state
  logic busy;
  logic idle;

  assign idle = !busy && !acknowledge && !restart_done;
  assign access_valid = core_ready && idle && request_synced && !restart_synced;

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      acknowledge <= 1'b0;
    end else if (access_valid) begin
      busy <= 1'b1;
    end else if (busy && access_done) begin
      busy <= 1'b0;
      acknowledge <= 1'b1;
    end else if (acknowledge && !request_synced) begin
      acknowledge <= 1'b0;
    end
  end

  // After reset, core_ready rises only when a restart from the hclk side has come and gone,
  // because a request level seen low here may be stale while a new request is in flight.
  always_ff @(posedge clk) begin
    if (rst) begin
      restart_done <= 1'b0;
      core_ready <= 1'b0;
    end else if (idle && restart_synced && !request_synced) begin
      restart_done <= 1'b1;
    end else if (restart_done && !restart_synced) begin
      restart_done <= 1'b0;
      core_ready <= 1'b1;
    end
  end

  // held from acknowledge until the request falls
  always_ff @(posedge clk) begin
    if (busy && access_done) begin
      held_rdata <= access_rdata;
    end
  end

  assert property (@(posedge clk) disable iff (rst) !(access_done && !busy));
  assert property (@(posedge clk) disable iff (rst) !(acknowledge && restart_done));

endmodule
