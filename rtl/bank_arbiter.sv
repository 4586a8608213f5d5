module bank_arbiter
  import csi_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,

  input  logic [PORTS-1:0]         write_request,
  input  logic [PORTS-1:0][7:0]    write_row,
  input  logic [PORTS-1:0][127:0]  write_data,
  output logic [PORTS-1:0]         write_grant,

  input  logic                     read_request,
  input  logic [7:0]               read_row,
  output logic                     read_grant,

  output logic                     sram_ce,
  output logic                     sram_we,
  output logic [7:0]               sram_addr,
  output logic [127:0]             sram_wdata
);

  localparam int PORT_BITS = $clog2(PORTS);

  // round-robin write grant
  logic [PORT_BITS-1:0] first_port;
  logic [PORT_BITS-1:0] granted_port;

  always_comb begin
    write_grant = '0;
    granted_port = first_port;
    for (int offset = PORTS - 1; offset >= 0; offset--) begin
      if (write_request[first_port + PORT_BITS'(offset)]) begin
        write_grant = '0;
        write_grant[first_port + PORT_BITS'(offset)] = 1'b1;
        granted_port = first_port + PORT_BITS'(offset);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      first_port <= '0;
    end else if (|write_request) begin
      first_port <= granted_port + 1'b1;
    end
  end

  // a read only when no write waits
  assign read_grant = read_request && !(|write_request);

  // pins
  assign sram_ce = |write_request || read_request;
  assign sram_we = |write_request;

  always_comb begin
    sram_addr = {8{read_grant}} & read_row;
    sram_wdata = '0;
    for (int port = 0; port < PORTS; port++) begin
      sram_addr |= {8{write_grant[port]}} & write_row[port];
      sram_wdata |= {128{write_grant[port]}} & write_data[port];
    end
  end

  // one access per cycle
  assert property (@(posedge clk) disable iff (rst) $countones({write_grant, read_grant}) <= 1);
  assert property (@(posedge clk) disable iff (rst) sram_ce == (|write_grant || read_grant));

endmodule
