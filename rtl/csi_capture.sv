module csi_capture
  import csi_pkg::*;
#(
  parameter int CONTEXTS = 8
) (
  input  logic         clk_core,
  input  logic         core_rst_n,

  input  logic         rx_byteclk0,
  input  logic         rx0_rst_n,
  input  logic [31:0]  rx0_data,
  input  logic [3:0]   rx0_valid,
  input  logic         rx_byteclk1,
  input  logic         rx1_rst_n,
  input  logic [31:0]  rx1_data,
  input  logic [3:0]   rx1_valid,
  input  logic         rx_byteclk2,
  input  logic         rx2_rst_n,
  input  logic [31:0]  rx2_data,
  input  logic [3:0]   rx2_valid,
  input  logic         rx_byteclk3,
  input  logic         rx3_rst_n,
  input  logic [31:0]  rx3_data,
  input  logic [3:0]   rx3_valid,

  output logic         out_valid,
  input  logic         out_ready,
  output logic [127:0] out_data,
  output logic [4:0]   out_tag,
  output logic         out_desc,
  output logic         out_last,

  input  logic [63:0]  ts_value,

  input  logic         hclk,
  input  logic         hresetn,
  input  logic         hsel,
  input  logic [11:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic [31:0]  hrdata,
  output logic         hreadyout,
  output logic         hresp,
  output logic         irq,

  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // scan chains are stitched by the flow
  assign scan_out = '0;

  // camera port pins as arrays
  logic [PORTS-1:0]       byte_clk;
  logic [PORTS-1:0]       byte_rst_n;
  logic [PORTS-1:0][31:0] lane_data;
  logic [PORTS-1:0][3:0]  lane_valid;

  assign byte_clk = {rx_byteclk3, rx_byteclk2, rx_byteclk1, rx_byteclk0};
  assign byte_rst_n = {rx3_rst_n, rx2_rst_n, rx1_rst_n, rx0_rst_n};
  assign lane_data = {rx3_data, rx2_data, rx1_data, rx0_data};
  assign lane_valid = {rx3_valid, rx2_valid, rx1_valid, rx0_valid};

  // core and register resets
  logic core_rst;
  logic ahb_rst;

  reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_out   (core_rst)
  );

  reset_sync u_ahb_reset (
    .clk       (hclk),
    .rst_n_in  (hresetn),
    .test_mode (test_mode),
    .rst_out   (ahb_rst)
  );

  // camera ports
  request_t [PORTS-1:0]     request;
  logic [PORTS-1:0]         request_valid;
  logic [PORTS-1:0]         request_ready;
  logic [PORTS-1:0]         answer_valid;
  logic [PORTS-1:0]         answer_drop;
  logic [PORTS-1:0][2:0]    answer_bank;
  logic [PORTS-1:0][7:0]    answer_row;
  logic [PORTS-1:0]         write_valid;
  logic [PORTS-1:0][2:0]    write_bank;
  logic [PORTS-1:0][7:0]    write_row;
  logic [PORTS-1:0][127:0]  write_data;
  logic [PORTS-1:0]         write_ack;

  for (genvar port = 0; port < PORTS; port++) begin : gen_port
    logic        byte_rst;
    logic [31:0] captured_data;
    logic [3:0]  captured_valid;
    logic        word_valid;
    logic [31:0] word_data;
    logic [2:0]  word_bytes;
    logic        word_first;
    logic        word_last;
    logic        align_error;
    logic        entry_write;
    logic [63:0] entry_write_data;
    logic        entry_valid;
    logic [63:0] entry;
    logic        entry_ready;
    logic        buffer_clear;

    reset_sync u_byte_reset (
      .clk       (byte_clk[port]),
      .rst_n_in  (byte_rst_n[port]),
      .test_mode (test_mode),
      .rst_out   (byte_rst)
    );

    lane_capture u_capture (
      .clk        (byte_clk[port]),
      .lane_data  (lane_data[port]),
      .lane_valid (lane_valid[port]),
      .data_q     (captured_data),
      .valid_q    (captured_valid)
    );

    lane_merger u_merger (
      .clk         (byte_clk[port]),
      .rst         (byte_rst),
      .lane_data   (captured_data),
      .lane_valid  (captured_valid),
      .word_valid  (word_valid),
      .word_data   (word_data),
      .word_bytes  (word_bytes),
      .word_first  (word_first),
      .word_last   (word_last),
      .align_error (align_error)
    );

    header_decoder u_decoder (
      .clk         (byte_clk[port]),
      .rst         (byte_rst),
      .word_valid  (word_valid),
      .word_data   (word_data),
      .word_bytes  (word_bytes),
      .word_first  (word_first),
      .word_last   (word_last),
      .align_error (align_error),
      .entry_valid (entry_write),
      .entry       (entry_write_data)
    );

    port_buffer u_buffer (
      .wr_clk      (byte_clk[port]),
      .wr_rst      (byte_rst),
      .wr_valid    (entry_write),
      .wr_entry    (entry_write_data),
      .rd_clk      (clk_core),
      .rd_rst      (core_rst),
      .rd_valid    (entry_valid),
      .rd_entry    (entry),
      .rd_ready    (entry_ready),
      .rd_clear    (buffer_clear),
      .test_mode   (test_mode)
    );

    port_unpacker u_unpacker (
      .clk           (clk_core),
      .rst           (core_rst),
      .entry_valid   (entry_valid),
      .entry         (entry),
      .entry_ready   (entry_ready),
      .buffer_clear  (buffer_clear),
      .request_valid (request_valid[port]),
      .request       (request[port]),
      .request_ready (request_ready[port]),
      .answer_valid  (answer_valid[port]),
      .answer_drop   (answer_drop[port]),
      .answer_bank   (answer_bank[port]),
      .answer_row    (answer_row[port]),
      .write_valid   (write_valid[port]),
      .write_bank    (write_bank[port]),
      .write_row     (write_row[port]),
      .write_data    (write_data[port]),
      .write_ack     (write_ack[port])
    );
  end

  // context configuration and events
  context_cfg_t [CONTEXTS-1:0]     context_cfg;
  logic                            context_write;
  logic [4:0]                      context_write_id;
  logic [CONTEXTS-1:0][15:0]       context_frame;
  logic [CONTEXTS-1:0][15:0]       context_line;
  logic                            tile_closed;
  logic [4:0]                      tile_closed_context;
  logic                            line_dropped;
  logic [4:0]                      line_dropped_context;
  port_events_t [PORTS-1:0]        port_events;
  logic [5:0]                      free_tiles;
  logic [5:0]                      queued_tiles;

  // tile hand-over between scheduler and output
  logic        insert_valid;
  logic [63:0] insert_key;
  tile_desc_t  insert_desc;
  logic        release_valid;
  logic [4:0]  release_tile;

  write_scheduler #(
    .CONTEXTS (CONTEXTS)
  ) u_scheduler (
    .clk                  (clk_core),
    .rst                  (core_rst),
    .ts_value             (ts_value),
    .request_valid        (request_valid),
    .request              (request),
    .request_ready        (request_ready),
    .answer_valid         (answer_valid),
    .answer_drop          (answer_drop),
    .answer_bank          (answer_bank),
    .answer_row           (answer_row),
    .context_cfg          (context_cfg),
    .context_write        (context_write),
    .context_write_id     (context_write_id),
    .context_frame        (context_frame),
    .context_line         (context_line),
    .tile_closed          (tile_closed),
    .tile_closed_context  (tile_closed_context),
    .line_dropped         (line_dropped),
    .line_dropped_context (line_dropped_context),
    .port_events          (port_events),
    .free_tiles           (free_tiles),
    .insert_valid         (insert_valid),
    .insert_key           (insert_key),
    .insert_desc          (insert_desc),
    .release_valid        (release_valid),
    .release_tile         (release_tile)
  );

  // banks and their crossbar
  logic         read_valid;
  logic [2:0]   read_bank;
  logic [7:0]   read_row;
  logic         read_return_valid;
  logic [127:0] read_return_data;

  bank_crossbar u_crossbar (
    .clk                (clk_core),
    .rst                (core_rst),
    .test_mode          (test_mode),
    .write_valid        (write_valid),
    .write_bank         (write_bank),
    .write_row          (write_row),
    .write_data         (write_data),
    .write_ack          (write_ack),
    .read_valid         (read_valid),
    .read_bank          (read_bank),
    .read_row           (read_row),
    .read_return_valid  (read_return_valid),
    .read_return_data   (read_return_data)
  );

  output_merger u_output (
    .clk               (clk_core),
    .rst               (core_rst),
    .insert_valid      (insert_valid),
    .insert_key        (insert_key),
    .insert_desc       (insert_desc),
    .release_valid     (release_valid),
    .release_tile      (release_tile),
    .queued_tiles      (queued_tiles),
    .read_valid        (read_valid),
    .read_bank         (read_bank),
    .read_row          (read_row),
    .read_return_valid (read_return_valid),
    .read_return_data  (read_return_data),
    .out_valid         (out_valid),
    .out_ready         (out_ready),
    .out_data          (out_data),
    .out_tag           (out_tag),
    .out_desc          (out_desc),
    .out_last          (out_last)
  );

  // register access
  logic        command_valid;
  logic        command_write;
  logic [11:2] command_addr;
  logic [31:0] command_wdata;
  logic        command_done;
  logic        command_error;
  logic [31:0] command_rdata;
  logic        access_valid;
  logic        access_write;
  logic [11:2] access_addr;
  logic [31:0] access_wdata;
  logic        access_done;
  logic [31:0] access_rdata;
  logic        irq_level;
  logic        irq_synced;

  ahb_slave u_ahb (
    .clk           (hclk),
    .rst           (ahb_rst),
    .hsel          (hsel),
    .haddr         (haddr),
    .htrans        (htrans),
    .hwrite        (hwrite),
    .hsize         (hsize),
    .hwdata        (hwdata),
    .hready        (hready),
    .hrdata        (hrdata),
    .hreadyout     (hreadyout),
    .hresp         (hresp),
    .irq_synced    (irq_synced),
    .irq           (irq),
    .command_valid (command_valid),
    .command_write (command_write),
    .command_addr  (command_addr),
    .command_wdata (command_wdata),
    .command_done  (command_done),
    .command_error (command_error),
    .command_rdata (command_rdata)
  );

  reg_bridge u_bridge (
    .hclk          (hclk),
    .hrst          (ahb_rst),
    .command_valid (command_valid),
    .command_write (command_write),
    .command_addr  (command_addr),
    .command_wdata (command_wdata),
    .command_done  (command_done),
    .command_error (command_error),
    .command_rdata (command_rdata),
    .clk           (clk_core),
    .rst           (core_rst),
    .access_valid  (access_valid),
    .access_write  (access_write),
    .access_addr   (access_addr),
    .access_wdata  (access_wdata),
    .access_done   (access_done),
    .access_rdata  (access_rdata)
  );

  reg_file #(
    .CONTEXTS (CONTEXTS)
  ) u_regs (
    .clk                  (clk_core),
    .rst                  (core_rst),
    .access_valid         (access_valid),
    .access_write         (access_write),
    .access_addr          (access_addr),
    .access_wdata         (access_wdata),
    .access_done          (access_done),
    .access_rdata         (access_rdata),
    .context_cfg          (context_cfg),
    .context_write        (context_write),
    .context_write_id     (context_write_id),
    .context_frame        (context_frame),
    .context_line         (context_line),
    .tile_closed          (tile_closed),
    .tile_closed_context  (tile_closed_context),
    .line_dropped         (line_dropped),
    .line_dropped_context (line_dropped_context),
    .port_events          (port_events),
    .free_tiles           (free_tiles),
    .queued_tiles         (queued_tiles),
    .irq_level            (irq_level)
  );

  sync_bit u_irq_sync (
    .clk (hclk),
    .d   (irq_level),
    .q   (irq_synced)
  );

endmodule
