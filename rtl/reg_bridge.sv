module reg_bridge (
  input  logic        hclk,
  input  logic        hrst,
  input  logic        command_valid,
  input  logic        command_write,
  input  logic [11:2] command_addr,
  input  logic [31:0] command_wdata,
  output logic        command_done,
  output logic        command_error,
  output logic [31:0] command_rdata,

  input  logic        clk,
  input  logic        rst,
  output logic        access_valid,
  output logic        access_write,
  output logic [11:2] access_addr,
  output logic [31:0] access_wdata,
  input  logic        access_done,
  input  logic [31:0] access_rdata
);

  logic        request;
  logic        restart;
  logic        acknowledge;
  logic        core_ready;
  logic        restart_done;
  logic [31:0] held_rdata;

  // The direction, address and write data cross without synchronizers because they hold
  // from the request until the acknowledge, and the read data holds from the acknowledge
  // until the request falls.
  reg_bridge_hclk u_hclk_side (
    .clk           (hclk),
    .rst           (hrst),
    .command_valid (command_valid),
    .command_write (command_write),
    .command_addr  (command_addr),
    .command_wdata (command_wdata),
    .command_done  (command_done),
    .command_error (command_error),
    .command_rdata (command_rdata),
    .request       (request),
    .restart       (restart),
    .held_write    (access_write),
    .held_addr     (access_addr),
    .held_wdata    (access_wdata),
    .acknowledge   (acknowledge),
    .core_ready    (core_ready),
    .restart_done  (restart_done),
    .held_rdata    (held_rdata)
  );

  reg_bridge_core u_core_side (
    .clk          (clk),
    .rst          (rst),
    .request      (request),
    .restart      (restart),
    .acknowledge  (acknowledge),
    .core_ready   (core_ready),
    .restart_done (restart_done),
    .held_rdata   (held_rdata),
    .access_valid (access_valid),
    .access_done  (access_done),
    .access_rdata (access_rdata)
  );

endmodule
