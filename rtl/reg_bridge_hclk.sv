module reg_bridge_hclk (
  input  logic        clk,
  input  logic        rst,

  input  logic        command_valid,
  input  logic        command_write,
  input  logic [11:2] command_addr,
  input  logic [31:0] command_wdata,
  output logic        command_done,
  output logic        command_error,
  output logic [31:0] command_rdata,

  output logic        request,
  output logic        restart,
  output logic        held_write,
  output logic [11:2] held_addr,
  output logic [31:0] held_wdata,
  input  logic        acknowledge,
  input  logic        core_ready,
  input  logic        restart_done,
  input  logic [31:0] held_rdata
);

  // core side levels
  logic acknowledge_synced;
  logic ready_synced;
  logic restart_done_synced;

  sync_bit u_acknowledge_sync (
    .clk (clk),
    .d   (acknowledge),
    .q   (acknowledge_synced)
  );

  sync_bit u_ready_sync (
    .clk (clk),
    .d   (core_ready),
    .q   (ready_synced)
  );

  sync_bit u_restart_done_sync (
    .clk (clk),
    .d   (restart_done),
    .q   (restart_done_synced)
  );

  // handshake state
  logic settling;
  logic releasing;
  logic idle;
  logic launch;

  assign idle = !restart && !settling && !request && !releasing;
  assign launch = idle && command_valid && ready_synced && !acknowledge_synced;

  assign command_done = command_valid && (!ready_synced || (request && acknowledge_synced));
  assign command_error = !ready_synced;
  assign command_rdata = held_rdata;

  // A request cut by a reset of either side may still be under way in the core, or may yet
  // reach it, so after this side's reset and whenever core_ready is seen low, no request
  // starts before the core has answered the restart level and dropped its answer.
  always_ff @(posedge clk) begin
    if (rst) begin
      restart <= 1'b1;
      settling <= 1'b0;
    end else if (restart && restart_done_synced) begin
      restart <= 1'b0;
      settling <= 1'b1;
    end else if (settling && !restart_done_synced) begin
      settling <= 1'b0;
    end else if ((idle || request) && !ready_synced) begin
      restart <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      request <= 1'b0;
      releasing <= 1'b0;
    end else if (launch) begin
      request <= 1'b1;
    end else if (request && command_done) begin
      request <= 1'b0;
      releasing <= ready_synced;
    end else if (releasing && !acknowledge_synced) begin
      releasing <= 1'b0;
    end
  end

  // held from request to acknowledge
  always_ff @(posedge clk) begin
    if (launch) begin
      held_addr <= command_addr;
      held_write <= command_write;
    end
  end

  always_ff @(posedge clk) begin
    if (launch && command_write) begin
      held_wdata <= command_wdata;
    end
  end

  assert property (@(posedge clk) disable iff (rst) !(request && !command_valid));
  assert property (@(posedge clk) disable iff (rst) !(restart && request));

endmodule
