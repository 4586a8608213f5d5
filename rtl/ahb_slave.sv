module ahb_slave (
  input  logic        clk,
  input  logic        rst,

  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,

  input  logic        irq_synced,
  output logic        irq,

  output logic        command_valid,
  output logic        command_write,
  output logic [11:2] command_addr,
  output logic [31:0] command_wdata,
  input  logic        command_done,
  input  logic        command_error,
  input  logic [31:0] command_rdata
);

  logic transfer;
  logic supported;

  assign transfer = hsel && hready && htrans[1];
  assign supported = hsize == 3'd2 && haddr[1:0] == 2'd0;

  // address phase
  always_ff @(posedge clk) begin
    if (transfer) begin
      command_addr <= haddr[11:2];
      command_write <= hwrite;
    end
  end

  // The master holds hwdata through the wait states, and the bridge registers it when it
  // starts the request.
  assign command_wdata = hwdata;

  // The reset synchronizer releases this side two cycles after hresetn, when the master may
  // already have started a transfer, so a transfer sampled in reset gets the ERROR response.
  always_ff @(posedge clk) begin
    if (rst) begin
      command_valid <= 1'b0;
      hreadyout <= !transfer;
      hresp <= transfer || (hresp && !hreadyout);
    end else if (transfer) begin
      command_valid <= supported;
      hreadyout <= 1'b0;
      hresp <= !supported;
    end else if (command_done) begin
      command_valid <= 1'b0;
      hreadyout <= !command_error;
      hresp <= command_error;
    end else if (hresp) begin
      hreadyout <= 1'b1;
      hresp <= !hreadyout;
    end
  end

  always_ff @(posedge clk) begin
    if (command_done && !command_write) begin
      hrdata <= command_rdata;
    end
  end

  // interrupt pin
  always_ff @(posedge clk) begin
    if (rst) begin
      irq <= 1'b0;
    end else begin
      irq <= irq_synced;
    end
  end

  assert property (@(posedge clk) disable iff (rst) !(transfer && command_valid));
  assert property (@(posedge clk) disable iff (rst) !(command_done && !command_valid));

endmodule
