module bank_crossbar
  import csi_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     test_mode,

  input  logic [PORTS-1:0]         write_valid,
  input  logic [PORTS-1:0][2:0]    write_bank,
  input  logic [PORTS-1:0][7:0]    write_row,
  input  logic [PORTS-1:0][127:0]  write_data,
  output logic [PORTS-1:0]         write_ack,

  input  logic                     read_valid,
  input  logic [2:0]               read_bank,
  input  logic [7:0]               read_row,
  output logic                     read_return_valid,
  output logic [127:0]             read_return_data
);

  localparam int PAIRS = BANKS / 2;

  function automatic logic [7:0] check_byte(logic [127:0] data);
    check_byte = '0;
    for (int i = 0; i < 16; i++) begin
      check_byte ^= data[8*i +: 8];
    end
  endfunction

  // Every request passes two registers on its way to a bank, this corner stage and the holding
  // register at the pair. The wire of up to 200 um fits one cycle, and grant and select take the next.

  // corner stage, write requests
  logic [PAIRS-1:0][PORTS-1:0]  corner_write_valid;
  logic [PORTS-1:0]             corner_write_bank;
  logic [PORTS-1:0][7:0]        corner_write_row;
  logic [PORTS-1:0][127:0]      corner_write_data;
  logic [PORTS-1:0][7:0]        corner_write_check;
  logic [PAIRS-1:0][PORTS-1:0]  write_pair;

  for (genvar pair = 0; pair < PAIRS; pair++) begin : gen_write_pair
    for (genvar port = 0; port < PORTS; port++) begin : gen_port
      assign write_pair[pair][port] = write_valid[port] && write_bank[port][2:1] == 2'(pair);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      corner_write_valid <= '0;
    end else begin
      corner_write_valid <= write_pair;
    end
  end

  for (genvar port = 0; port < PORTS; port++) begin : gen_write_stage
    always_ff @(posedge clk) begin
      if (write_valid[port]) begin
        corner_write_bank[port] <= write_bank[port][0];
        corner_write_row[port] <= write_row[port];
        corner_write_data[port] <= write_data[port];
        corner_write_check[port] <= check_byte(write_data[port]);
      end
    end
  end

  // corner stage, read requests
  logic [PAIRS-1:0]  corner_read_valid;
  logic              corner_read_bank;
  logic [7:0]        corner_read_row;
  logic [PAIRS-1:0]  read_pair;

  for (genvar pair = 0; pair < PAIRS; pair++) begin : gen_read_pair
    assign read_pair[pair] = read_valid && read_bank[2:1] == 2'(pair);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      corner_read_valid <= '0;
    end else begin
      corner_read_valid <= read_pair;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      corner_read_bank <= read_bank[0];
      corner_read_row <= read_row;
    end
  end

  // read order, head at entry 0
  // A pair's head read is granted only when the pair heads this queue, so reads are granted in the
  // order they were issued. A read held at its bank by writes is never overtaken, and the pairs'
  // returns never meet in the merge below.
  localparam int ORDER_DEPTH = OUTPUT_DEPTH;

  logic [ORDER_DEPTH-1:0][PAIRS-1:0] read_order;
  logic [ORDER_DEPTH-1:0][PAIRS-1:0] order_shifted;
  logic [ORDER_DEPTH-1:0]            order_taken;
  logic                              read_granted;
  logic [PAIRS-1:0]                  read_turn;

  always_comb begin
    for (int entry = 0; entry < ORDER_DEPTH; entry++) begin
      if (read_granted) begin
        order_shifted[entry] = entry == ORDER_DEPTH - 1 ? '0 : read_order[entry + 1];
      end else begin
        order_shifted[entry] = read_order[entry];
      end
      order_taken[entry] = |order_shifted[entry];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_order <= '0;
    end else if (read_granted || |corner_read_valid) begin
      for (int entry = 0; entry < ORDER_DEPTH; entry++) begin
        if (!order_taken[entry] && (entry == 0 || order_taken[entry == 0 ? 0 : entry - 1])) begin
          read_order[entry] <= corner_read_valid;
        end else begin
          read_order[entry] <= order_shifted[entry];
        end
      end
    end
  end

  assign read_turn = read_order[0];

  // bank pairs and banks
  logic [PAIRS-1:0][PORTS-1:0]  pair_write_done;
  logic [PAIRS-1:0][1:0]        pair_read_grant;
  logic [PAIRS-1:0]             pair_return_valid;
  logic [PAIRS-1:0][127:0]      pair_return_data;
  logic [BANKS-1:0]             bank_ce;
  logic [BANKS-1:0]             bank_we;
  logic [BANKS-1:0][7:0]        bank_addr;
  logic [BANKS-1:0][127:0]      bank_wdata;
  logic [BANKS-1:0][127:0]      bank_rdata;

  for (genvar pair = 0; pair < PAIRS; pair++) begin : gen_pair
    bank_pair u_pair (
      .clk          (clk),
      .rst          (rst),
      .write_valid  (corner_write_valid[pair]),
      .write_bank   (corner_write_bank),
      .write_row    (corner_write_row),
      .write_data   (corner_write_data),
      .write_check  (corner_write_check),
      .write_done   (pair_write_done[pair]),
      .read_valid   (corner_read_valid[pair]),
      .read_bank    (corner_read_bank),
      .read_row     (corner_read_row),
      .read_turn    (read_turn[pair]),
      .read_grant   (pair_read_grant[pair]),
      .return_valid (pair_return_valid[pair]),
      .return_data  (pair_return_data[pair]),
      .sram_ce      (bank_ce[2*pair +: 2]),
      .sram_we      (bank_we[2*pair +: 2]),
      .sram_addr    (bank_addr[2*pair +: 2]),
      .sram_wdata   (bank_wdata[2*pair +: 2]),
      .sram_rdata   (bank_rdata[2*pair +: 2])
    );
  end

  for (genvar bank = 0; bank < BANKS; bank++) begin : gen_bank
    sram_256x128 u_bank (
      .clk       (clk),
      .test_mode (test_mode),
      .ce        (bank_ce[bank]),
      .we        (bank_we[bank]),
      .addr      (bank_addr[bank]),
      .wdata     (bank_wdata[bank]),
      .rdata     (bank_rdata[bank])
    );
  end

  // write acknowledge
  logic [PORTS-1:0] write_done;

  always_comb begin
    write_done = '0;
    for (int pair = 0; pair < PAIRS; pair++) begin
      write_done |= pair_write_done[pair];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_ack <= '0;
    end else begin
      write_ack <= write_done;
    end
  end

  // read return
  logic [127:0] merged_return;

  assign read_granted = |pair_read_grant;

  always_comb begin
    merged_return = '0;
    for (int pair = 0; pair < PAIRS; pair++) begin
      merged_return |= {128{pair_return_valid[pair]}} & pair_return_data[pair];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_return_valid <= 1'b0;
    end else begin
      read_return_valid <= |pair_return_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (|pair_return_valid) begin
      read_return_data <= merged_return;
    end
  end

  // The return merge ORs the pairs, so it needs at most one read grant per cycle.
  assert property (@(posedge clk) disable iff (rst) $countones(pair_read_grant) <= 1);
  assert property (@(posedge clk) disable iff (rst) read_granted -> |read_turn);
  assert property (@(posedge clk) disable iff (rst) !(|corner_read_valid && order_taken[ORDER_DEPTH-1]));

endmodule
