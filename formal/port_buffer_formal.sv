module port_buffer_formal (
  input logic       wr_clk,
  input logic       rd_clk,
  input logic       wr_rst,
  input logic       rd_rst,
  input logic       wr_valid,
  input logic [1:0] wr_kind,
  input logic       rd_ready,
  input logic       quiet_request
);

  localparam int POWER_UP_ROUNDS = 12;
  localparam int SETTLED_ROUNDS = 40;

  // entries carry the number of earlier buffer writes as data
  logic [7:0]  writes;
  logic [63:0] wr_entry;
  logic        rd_valid;
  logic [63:0] rd_entry;
  logic        rd_clear;

  always_comb begin
    wr_entry = '0;
    wr_entry[7:0] = writes;
    wr_entry[33:32] = wr_kind;
  end

  // the synchronizer flops are modelled, their metastability is not
  port_buffer u_buffer (
    .wr_clk    (wr_clk),
    .wr_rst    (wr_rst),
    .wr_valid  (wr_valid),
    .wr_entry  (wr_entry),
    .rd_clk    (rd_clk),
    .rd_rst    (rd_rst),
    .rd_valid  (rd_valid),
    .rd_entry  (rd_entry),
    .rd_ready  (rd_ready),
    .rd_clear  (rd_clear),
    .test_mode (1'b0)
  );

  logic       wr_stopped;
  logic       rd_stopped;
  logic       wr_zero;
  logic       rd_zero;
  logic       wen;
  logic       issue;
  logic [6:0] write_pointer;
  logic [6:0] read_pointer;

  assign wr_stopped = u_buffer.wr_stopped;
  assign rd_stopped = u_buffer.rd_stopped;
  assign wr_zero = u_buffer.wr_zero;
  assign rd_zero = u_buffer.rd_zero;
  assign wen = u_buffer.wen;
  assign issue = u_buffer.issue;
  assign write_pointer = u_buffer.write_pointer;
  assign read_pointer = u_buffer.read_pointer;

  // rounds, each holding an edge of both clocks
  logic [1:0] wr_ticks;
  logic [1:0] wr_ticks_seen;
  logic       round_done;

  always_ff @(posedge wr_clk) begin
    wr_ticks <= wr_ticks + 2'd1;
  end

  always_ff @(posedge rd_clk) begin
    wr_ticks_seen <= wr_ticks;
  end

  assign round_done = wr_ticks != wr_ticks_seen;

  // power-up holds both resets for some rounds, which flushes every synchronizer
  logic [3:0] power_up_rounds = '0;
  logic       primed;

  assign primed = power_up_rounds == 4'(POWER_UP_ROUNDS);

  always_ff @(posedge rd_clk) begin
    if (round_done && !primed) begin
      power_up_rounds <= power_up_rounds + 4'd1;
    end
  end

  always_comb begin
    if (!primed) begin
      assume (wr_rst && rd_rst);
    end
  end

  // a side starts stopped, which its first edge, taken in reset, makes true anyway
  logic wr_clocked = 1'b0;
  logic rd_clocked = 1'b0;

  always_ff @(posedge wr_clk) begin
    wr_clocked <= 1'b1;
  end

  always_ff @(posedge rd_clk) begin
    rd_clocked <= 1'b1;
  end

  always_comb begin
    if (!wr_clocked) begin
      assume (wr_stopped);
    end
    if (!rd_clocked) begin
      assume (rd_stopped && !rd_valid && !u_buffer.held_valid && !u_buffer.sram_valid);
    end
  end

  // writes, clears and deliveries, watched at one free address
  logic [5:0] watched;
  logic [3:0] rd_stops = '0;
  logic       watched_fresh = 1'b0;
  logic [3:0] watched_stops;
  logic [7:0] clear_writes;
  logic [7:0] delivered;

  always_ff @(posedge wr_clk) begin
    watched <= watched;
  end

  always_ff @(posedge rd_clk) begin
    if (!rd_stopped && u_buffer.rd_stop_next) begin
      rd_stops <= rd_stops + 4'd1;
    end
  end

  always_ff @(posedge wr_clk) begin
    if (wen) begin
      writes <= writes + 8'd1;
    end
    if (wr_zero) begin
      watched_fresh <= 1'b0;
      clear_writes <= writes;
    end else if (wen && write_pointer[5:0] == watched) begin
      watched_fresh <= 1'b1;
      watched_stops <= rd_stops;
    end
  end

  always_ff @(posedge rd_clk) begin
    if (rd_zero) begin
      delivered <= 8'd0;
    end else if (rd_valid && rd_ready) begin
      delivered <= delivered + 8'd1;
    end
  end

  // (1) an entry is read only if written after the read side last stopped and the write
  // side last zeroed, and entries leave in write order
`ifdef DATA
  always_comb begin
    if (primed && issue && read_pointer[5:0] == watched) begin
      assert (watched_fresh && watched_stops == rd_stops);
    end
    if (primed && rd_valid && rd_ready && delivered[5:0] == watched && !rd_entry[40]) begin
      assert (rd_entry[7:0] == clear_writes + delivered);
    end
  end
`endif

  // (2) a pointer moves from nonzero to zero only while both sides are stopped and neither
  // is about to run, and moves up only while its side runs
`ifdef HANDSHAKE
  always_comb begin
    if (primed && wr_zero && write_pointer != 7'd0) begin
      assert (wr_stopped && rd_stopped && !u_buffer.u_read_clear.restart);
    end
    if (primed && rd_zero && read_pointer != 7'd0) begin
      assert (rd_stopped && wr_stopped && !u_buffer.u_write_clear.restart);
    end
    if (primed && wen) begin
      assert (!wr_stopped);
    end
    if (primed && issue) begin
      assert (!rd_stopped);
    end
  end
`endif

  // (3) once resets stop and both clocks run, both sides run again within a bound
  logic       quiet = 1'b0;
  logic [5:0] rounds = '0;

  always_ff @(posedge rd_clk) begin
    if (primed && quiet_request) begin
      quiet <= 1'b1;
    end
  end

  always_comb begin
    if (quiet) begin
      assume (!wr_rst && !rd_rst);
    end
  end

  always_ff @(posedge rd_clk) begin
    if (quiet && round_done && rounds != 6'(SETTLED_ROUNDS)) begin
      rounds <= rounds + 6'd1;
    end
  end

`ifdef HANDSHAKE
  always_comb begin
    if (rounds == 6'(SETTLED_ROUNDS)) begin
      assert (!wr_stopped && !rd_stopped);
    end
  end
`endif

  // reachability of the cases above
  always_comb begin
    cover (primed && !wr_stopped && !rd_stopped);
    cover (primed && wr_zero && write_pointer != 7'd0);
    cover (primed && rd_zero && read_pointer != 7'd0);
    cover (primed && rd_valid && rd_ready && delivered == 8'd1 && clear_writes != writes);
    cover (rounds == 6'd8);
  end

endmodule
