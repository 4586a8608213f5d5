module bank_pair
  import csi_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,

  input  logic [PORTS-1:0]         write_valid,
  input  logic [PORTS-1:0]         write_bank,
  input  logic [PORTS-1:0][7:0]    write_row,
  input  logic [PORTS-1:0][127:0]  write_data,
  input  logic [PORTS-1:0][7:0]    write_check,
  output logic [PORTS-1:0]         write_done,

  input  logic                     read_valid,
  input  logic                     read_bank,
  input  logic [7:0]               read_row,
  input  logic                     read_turn,
  output logic [1:0]               read_grant,
  output logic                     return_valid,
  output logic [127:0]             return_data,

  output logic [1:0]               sram_ce,
  output logic [1:0]               sram_we,
  output logic [1:0][7:0]          sram_addr,
  output logic [1:0][127:0]        sram_wdata,
  input  logic [1:0][127:0]        sram_rdata
);

  localparam int QUEUE_DEPTH = OUTPUT_DEPTH;

  typedef struct packed {
    logic       bank;
    logic [7:0] row;
  } queued_read_t;

  function automatic logic [7:0] check_byte(logic [127:0] data);
    check_byte = '0;
    for (int i = 0; i < 16; i++) begin
      check_byte ^= data[8*i +: 8];
    end
  endfunction

  // write holding registers
  logic [PORTS-1:0]         hold_valid;
  logic [PORTS-1:0]         hold_bank;
  logic [PORTS-1:0][7:0]    hold_row;
  logic [PORTS-1:0][127:0]  hold_data;
  logic [PORTS-1:0][7:0]    hold_check;
  logic [1:0][PORTS-1:0]    write_grant;
  logic [PORTS-1:0]         write_granted;

  assign write_granted = write_grant[0] | write_grant[1];

  always_ff @(posedge clk) begin
    if (rst) begin
      hold_valid <= '0;
      write_done <= '0;
    end else begin
      hold_valid <= (hold_valid & ~write_granted) | write_valid;
      write_done <= write_granted;
    end
  end

  for (genvar port = 0; port < PORTS; port++) begin : gen_hold
    always_ff @(posedge clk) begin
      if (write_valid[port]) begin
        hold_bank[port] <= write_bank[port];
        hold_row[port] <= write_row[port];
        hold_data[port] <= write_data[port];
        hold_check[port] <= write_check[port];
      end
    end
  end

  // read queue, head at entry 0
  logic [QUEUE_DEPTH-1:0]          queue_valid;
  queued_read_t [QUEUE_DEPTH-1:0]  queue;
  queued_read_t                    incoming;
  logic                            queue_pop;
  logic [QUEUE_DEPTH-1:0]          queue_valid_above;
  logic [QUEUE_DEPTH-2:0]          queue_shift;
  logic [QUEUE_DEPTH-1:0]          queue_load;

  assign incoming.bank = read_bank;
  assign incoming.row = read_row;
  assign queue_pop = |read_grant;
  assign queue_valid_above = {1'b0, queue_valid[QUEUE_DEPTH-1:1]};
  assign queue_shift = {(QUEUE_DEPTH - 1){queue_pop}} & queue_valid[QUEUE_DEPTH-1:1];

  always_comb begin
    if (queue_pop) begin
      queue_load = {QUEUE_DEPTH{read_valid}} & queue_valid & ~queue_valid_above;
    end else begin
      queue_load = {QUEUE_DEPTH{read_valid}} & ~queue_valid & {queue_valid[QUEUE_DEPTH-2:0], 1'b1};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_valid <= '0;
    end else if (queue_pop && !read_valid) begin
      queue_valid <= queue_valid_above;
    end else if (read_valid && !queue_pop) begin
      queue_valid <= {queue_valid[QUEUE_DEPTH-2:0], 1'b1};
    end
  end

  for (genvar entry = 0; entry < QUEUE_DEPTH - 1; entry++) begin : gen_queue
    always_ff @(posedge clk) begin
      if (queue_shift[entry]) begin
        queue[entry] <= queue[entry + 1];
      end else if (queue_load[entry]) begin
        queue[entry] <= incoming;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (queue_load[QUEUE_DEPTH-1]) begin
      queue[QUEUE_DEPTH-1] <= incoming;
    end
  end

  // bank arbiters
  for (genvar bank = 0; bank < 2; bank++) begin : gen_arbiter
    logic [PORTS-1:0] write_request;
    logic             read_request;

    assign write_request = hold_valid & (bank == 1 ? hold_bank : ~hold_bank);
    assign read_request = read_turn && queue_valid[0] && queue[0].bank == 1'(bank);

    bank_arbiter u_arbiter (
      .clk           (clk),
      .rst           (rst),
      .write_request (write_request),
      .write_row     (hold_row),
      .write_data    (hold_data),
      .write_grant   (write_grant[bank]),
      .read_request  (read_request),
      .read_row      (queue[0].row),
      .read_grant    (read_grant[bank]),
      .sram_ce       (sram_ce[bank]),
      .sram_we       (sram_we[bank]),
      .sram_addr     (sram_addr[bank]),
      .sram_wdata    (sram_wdata[bank])
    );

    // Each request carries a check byte of its data from the crossbar input, so a data register that
    // slips a stage against its request shows here. Only assertions read it, and synthesis drops it.
    for (genvar port = 0; port < PORTS; port++) begin : gen_check
      assert property (@(posedge clk) disable iff (rst)
        !write_grant[bank][port] || check_byte(sram_wdata[bank]) == hold_check[port]);
    end
  end

  // read capture, the cycle after the access
  logic read_pending;
  logic read_pending_bank;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending <= 1'b0;
      return_valid <= 1'b0;
    end else begin
      read_pending <= queue_pop;
      return_valid <= read_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      read_pending_bank <= read_grant[1];
    end
  end

  always_ff @(posedge clk) begin
    if (read_pending) begin
      return_data <= sram_rdata[read_pending_bank];
    end
  end

  // one write per port until its grant, granted within 4 cycles
  logic [PORTS-1:0] hold_waiting;

  assign hold_waiting = hold_valid & ~write_granted;

  for (genvar port = 0; port < PORTS; port++) begin : gen_hold_check
    assert property (@(posedge clk) disable iff (rst) !(write_valid[port] && hold_valid[port]));

    assert property (@(posedge clk) disable iff (rst)
      !(hold_waiting[port] && $past(hold_waiting[port]) && $past(hold_waiting[port], 2) && $past(hold_waiting[port], 3)));
  end

  // no read queue overflow
  assert property (@(posedge clk) disable iff (rst) !(read_valid && !queue_pop && queue_valid[QUEUE_DEPTH-1]));

endmodule
