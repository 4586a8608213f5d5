module port_buffer
  import csi_pkg::*;
(
  input  logic        wr_clk,
  input  logic        wr_rst,
  input  logic        wr_valid,
  input  logic [63:0] wr_entry,
  input  logic        rd_clk,
  input  logic        rd_rst,
  output logic        rd_valid,
  output logic [63:0] rd_entry,
  input  logic        rd_ready,
  output logic        rd_clear,
  input  logic        test_mode
);

  function automatic logic [6:0] gray(input logic [6:0] value);
    return value ^ (value >> 1);
  endfunction

  // clear handshake
  logic wr_req;
  logic wr_ack;
  logic wr_stopped;
  logic wr_stop_next;
  logic wr_zero;
  logic rd_req;
  logic rd_ack;
  logic rd_stopped;
  logic rd_stop_next;
  logic rd_zero;

  clear_handshake u_write_clear (
    .clk       (wr_clk),
    .rst       (wr_rst),
    .peer_req  (rd_req),
    .peer_ack  (rd_ack),
    .req       (wr_req),
    .ack       (wr_ack),
    .stopped   (wr_stopped),
    .stop_next (wr_stop_next),
    .zero      (wr_zero)
  );

  clear_handshake u_read_clear (
    .clk       (rd_clk),
    .rst       (rd_rst),
    .peer_req  (wr_req),
    .peer_ack  (wr_ack),
    .req       (rd_req),
    .ack       (rd_ack),
    .stopped   (rd_stopped),
    .stop_next (rd_stop_next),
    .zero      (rd_zero)
  );

  // pointers and their gray copies
  logic [6:0] write_pointer;
  logic [6:0] write_gray;
  logic [6:0] read_pointer;
  logic [6:0] read_gray;
  logic [6:0] read_gray_seen;
  logic [6:0] write_gray_seen;

  sync_bit #(
    .WIDTH (7)
  ) u_read_pointer_sync (
    .clk (wr_clk),
    .d   (read_gray),
    .q   (read_gray_seen)
  );

  sync_bit #(
    .WIDTH (7)
  ) u_write_pointer_sync (
    .clk (rd_clk),
    .d   (write_gray),
    .q   (write_gray_seen)
  );

  // write side
  logic        write_halt;
  logic        full;
  logic [1:0]  kind;
  logic        open;
  logic        dropping;
  logic        owed;
  logic        owed_truncated;
  logic [7:0]  lost;
  logic        starts_packet;
  logic        write_entry;
  logic        write_owed;
  logic        drop_open;
  logic        drop_start;
  logic [7:0]  lost_count;
  logic [63:0] owed_entry;
  logic        wen;
  logic [63:0] wdata;

  assign write_halt = wr_stopped || wr_stop_next;
  assign full = write_gray == {~read_gray_seen[6:5], read_gray_seen[4:0]};
  assign kind = wr_entry[33:32];
  assign starts_packet = wr_valid && !open && !dropping;

  assign write_owed = !write_halt && owed && !full;
  assign write_entry = !write_halt && wr_valid && !dropping && !owed && !full;
  assign drop_open = !write_halt && wr_valid && open && full;
  assign drop_start = !write_halt && starts_packet && (owed || full);
    assign lost_count = lost + 8'(drop_start && lost != 8'hFF);

  always_comb begin
    owed_entry = '0;
    owed_entry[33:32] = ENTRY_END;
    owed_entry[39] = owed_truncated;
    owed_entry[40] = 1'b1;
    owed_entry[55:48] = lost_count;
  end

  assign wen = write_entry || write_owed;
  assign wdata = write_owed ? owed_entry : wr_entry;

  // packets are followed while stopped, so that a restart waits for the next one
  always_ff @(posedge wr_clk) begin
    if (wr_rst) begin
      open <= 1'b0;
    end else if (write_halt) begin
      open <= 1'b0;
    end else if (write_entry) begin
      open <= open ? kind != ENTRY_END : kind == ENTRY_LONG;
    end else if (drop_open) begin
      open <= 1'b0;
    end
  end

  always_ff @(posedge wr_clk) begin
    if (wr_rst) begin
      dropping <= 1'b0;
    end else if (wr_valid && (open || dropping)) begin
      dropping <= kind != ENTRY_END && (dropping || write_halt || full);
    end else if (wr_valid) begin
      dropping <= kind == ENTRY_LONG && (write_halt || owed || full);
    end else if (write_halt && open) begin
      dropping <= 1'b1;
    end
  end

  always_ff @(posedge wr_clk) begin
    if (wr_rst || write_halt || write_owed) begin
      owed <= 1'b0;
    end else if (drop_open || drop_start) begin
      owed <= 1'b1;
    end
  end

  always_ff @(posedge wr_clk) begin
    if (!owed) begin
      owed_truncated <= drop_open;
    end
  end

  always_ff @(posedge wr_clk) begin
    if (wr_rst || write_halt || write_owed) begin
      lost <= 8'd0;
    end else if (drop_start) begin
      lost <= lost_count;
    end
  end

  always_ff @(posedge wr_clk) begin
    if (wr_zero) begin
      write_pointer <= 7'd0;
      write_gray <= 7'd0;
    end else if (wen) begin
      write_pointer <= write_pointer + 7'd1;
      write_gray <= gray(write_pointer + 7'd1);
    end
  end

  // read side, with the sram output as the last of three prefetch slots
  logic        empty;
  logic        issue;
  logic        pop;
  logic        held_valid;
  logic [63:0] held_entry;
  logic        sram_valid;
  logic        sram_moves;
  logic [63:0] rdata;

  assign empty = read_gray == write_gray_seen;
  assign pop = rd_valid && rd_ready;
  assign issue = !rd_stopped && !rd_stop_next && !empty && !(sram_valid && held_valid);
  assign sram_moves = sram_valid && (!held_valid || pop);

  always_ff @(posedge rd_clk) begin
    if (rd_zero) begin
      read_pointer <= 7'd0;
      read_gray <= 7'd0;
    end else if (issue) begin
      read_pointer <= read_pointer + 7'd1;
      read_gray <= gray(read_pointer + 7'd1);
    end
  end

  always_ff @(posedge rd_clk) begin
    if (rd_stop_next || rd_stopped) begin
      rd_valid <= 1'b0;
      held_valid <= 1'b0;
      sram_valid <= 1'b0;
    end else begin
      if (!rd_valid || pop) begin
        rd_valid <= held_valid || sram_valid;
      end
      if (held_valid) begin
        held_valid <= !pop || sram_valid;
      end else begin
        held_valid <= rd_valid && !pop && sram_valid;
      end
      sram_valid <= issue || (sram_valid && !sram_moves);
    end
  end

  always_ff @(posedge rd_clk) begin
    if (!rd_valid || pop) begin
      rd_entry <= held_valid ? held_entry : rdata;
    end
  end

  always_ff @(posedge rd_clk) begin
    if (sram_moves && (held_valid || (rd_valid && !pop))) begin
      held_entry <= rdata;
    end
  end

  always_ff @(posedge rd_clk) begin
    if (rd_rst) begin
      rd_clear <= 1'b0;
    end else begin
      rd_clear <= rd_stop_next;
    end
  end

  assert property (@(posedge wr_clk) disable iff (wr_rst) !(write_entry && write_owed));
  assert property (@(posedge wr_clk) disable iff (wr_rst) !(wen && (full || wr_stopped)));
  assert property (@(posedge rd_clk) disable iff (rd_rst) !(issue && empty));
  assert property (@(posedge rd_clk) disable iff (rd_rst) !(held_valid && !rd_valid));

  sram_2clk_64x64 u_sram (
    .wclk      (wr_clk),
    .rclk      (rd_clk),
    .test_mode (test_mode),
    .wen       (wen),
    .waddr     (write_pointer[5:0]),
    .wdata     (wdata),
    .ren       (issue),
    .raddr     (read_pointer[5:0]),
    .rdata     (rdata)
  );

endmodule
