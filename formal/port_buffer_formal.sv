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

`ifdef FRESH
  `define DATA_TASK
`elsif ORDER
  `define DATA_TASK
`endif

  // writes, clears and deliveries, watched at one free address
  logic [5:0] watched;
  logic [3:0] rd_stops = '0;
  logic       watched_fresh = 1'b0;
  logic [3:0] watched_stops;
  logic [7:0] clear_writes;
  logic [7:0] delivered;

`ifdef DATA_TASK
  assign watched = u_buffer.u_sram.u_macro.watched;
`else
  always_ff @(posedge wr_clk) begin
    watched <= watched;
  end
`endif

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
  always_comb begin
`ifdef FRESH
    if (primed && issue && read_pointer[5:0] == watched) begin
      assert (watched_fresh && watched_stops == rd_stops);
    end
`endif
`ifdef ORDER
    if (primed && rd_valid && rd_ready && delivered[5:0] == watched && !rd_entry[40]) begin
      assert (rd_entry[7:0] == clear_writes + delivered);
    end
`endif
  end

  // zeroings so far (one a stop), the count each synchronizer stage sampled, and the read
  // side's stops when the write side last zeroed
  logic [2:0]      w_epoch = '0;
  logic [2:0]      r_epoch = '0;
  logic [1:0][2:0] w_seen_epoch = '0;
  logic [1:0][2:0] r_seen_epoch = '0;
  logic            w_counted = 1'b0;
  logic            r_counted = 1'b0;
  logic            w_ready = 1'b0;
  logic            r_ready = 1'b0;
  logic [3:0]      zero_stops = '0;
  logic            paired;

  // the pointers start from one clear
  assign paired = !rd_stopped || r_counted == (zero_stops == rd_stops);

  always_ff @(posedge wr_clk) begin
    if (wr_zero && !w_counted) begin
      w_epoch <= w_epoch + 3'd1;
    end
    if (!u_buffer.wr_stop_next && (!wr_stopped || u_buffer.u_write_clear.restart)) begin
      w_counted <= 1'b0;
    end else if (wr_zero) begin
      w_counted <= 1'b1;
    end
    if (wr_zero) begin
      zero_stops <= rd_stops;
      w_ready <= 1'b1;
    end
    r_seen_epoch[0] <= r_epoch;
    r_seen_epoch[1] <= r_seen_epoch[0];
  end

  always_ff @(posedge rd_clk) begin
    if (rd_zero && !r_counted) begin
      r_epoch <= r_epoch + 3'd1;
    end
    if (!u_buffer.rd_stop_next && (!rd_stopped || u_buffer.u_read_clear.restart)) begin
      r_counted <= 1'b0;
    end else if (rd_zero) begin
      r_counted <= 1'b1;
    end
    if (rd_zero) begin
      r_ready <= 1'b1;
    end
    w_seen_epoch[0] <= w_epoch;
    w_seen_epoch[1] <= w_seen_epoch[0];
  end

  // (2) facts of the clear, which the control task proves and the data tasks assume
`ifdef CONTROL
  `define FACT assert
`elsif DATA_TASK
  `define FACT assume
`endif

`ifdef FACT
  always_comb begin
    for (int stage = 0; stage < 2; stage++) begin
      `FACT (w_seen_epoch[stage] == w_epoch || w_seen_epoch[stage] == w_epoch - 3'd1);
      `FACT (r_seen_epoch[stage] == r_epoch || r_seen_epoch[stage] == r_epoch - 3'd1);
    end
    if (primed && (!rd_stopped || !wr_stopped)) begin
      `FACT (w_ready && r_ready && paired);
      `FACT (w_seen_epoch[0] == w_epoch && w_seen_epoch[1] == w_epoch);
      `FACT (r_seen_epoch[0] == r_epoch && r_seen_epoch[1] == r_epoch);
    end
    if (primed && !rd_stopped) begin
      `FACT (zero_stops == rd_stops);
    end
    if (primed && rd_stopped && w_ready && zero_stops == rd_stops && !w_counted) begin
      `FACT (r_counted);
    end
    if (primed && wr_zero) begin
      `FACT (rd_stopped);
    end
    if (primed && rd_zero) begin
      `FACT (wr_stopped);
    end
  end
`endif

  // (3) pointer invariants, which the fresh task proves and the order task assumes, and the
  // counts and data that the order task proves
`ifdef FRESH
  `define POINTER_FACT assert
`elsif ORDER
  `define POINTER_FACT assume
`endif

`ifdef DATA_TASK
  function automatic logic [6:0] binary(input logic [6:0] gray);
    logic [6:0] value;
    value[6] = gray[6];
    for (int index = 5; index >= 0; index--) begin
      value[index] = value[index + 1] ^ gray[index];
    end
    return value;
  endfunction

  function automatic logic [6:0] distance(input logic [6:0] from, input logic [6:0] to);
    return to - from;
  endfunction

  logic [6:0] w_seen [2];
  logic [6:0] r_seen [2];
  logic       aligned;
  logic       in_window;

  always_comb begin
    for (int stage = 0; stage < 2; stage++) begin
      w_seen[stage] = binary(u_buffer.u_write_pointer_sync.sync_stage[stage]);
      r_seen[stage] = binary(u_buffer.u_read_pointer_sync.sync_stage[stage]);
    end
  end

  assign aligned = w_ready && r_ready && paired;
  assign in_window = 7'((watched - read_pointer[5:0]) & 6'h3f) < distance(read_pointer, write_pointer);

  // counts since the zeroing, and the count of each entry in the read prefetch
  logic [7:0] written;
  logic       w_filled = 1'b0;
  logic [7:0] next_watched;
  logic [7:0] watched_count;
  logic [7:0] issued;
  logic [7:0] held_count;
  logic [7:0] sram_count;

  assign written = writes - clear_writes;
  assign next_watched = issued + ((8'(watched) - issued) & 8'h3f);
  assign held_count = delivered + 8'd1;
  assign sram_count = delivered + 8'(rd_valid) + 8'(u_buffer.held_valid);
  assign issued = sram_count + 8'(u_buffer.sram_valid);

  always_ff @(posedge wr_clk) begin
    if (wr_zero) begin
      w_filled <= 1'b0;
    end else if (wen && written == 8'd63) begin
      w_filled <= 1'b1;
    end
    if (wen && write_pointer[5:0] == watched) begin
      watched_count <= written;
    end
  end

  always_comb begin
    // gray copies, power-up and the first edges
    if (w_ready) begin
      `POINTER_FACT (u_buffer.write_gray == (write_pointer ^ (write_pointer >> 1)));
    end
    if (r_ready) begin
      `POINTER_FACT (u_buffer.read_gray == (read_pointer ^ (read_pointer >> 1)));
    end
    if (!primed) begin
      `POINTER_FACT (wr_stopped && rd_stopped);
      `POINTER_FACT (rd_stops == 4'd0 && zero_stops == 4'd0);
      `POINTER_FACT (w_counted == w_ready && r_counted == r_ready);
      `POINTER_FACT (w_epoch == 3'(w_ready) && r_epoch == 3'(r_ready));
      `POINTER_FACT (!w_ready || (write_pointer == 7'd0 && u_buffer.write_gray == 7'd0));
      `POINTER_FACT (!r_ready || (read_pointer == 7'd0 && u_buffer.read_gray == 7'd0));
    end
    if (power_up_rounds != 4'd0) begin
      `POINTER_FACT (rd_clocked);
    end
    if (power_up_rounds > 4'd1) begin
      `POINTER_FACT (wr_clocked);
    end
    if (rd_clocked && !wr_clocked) begin
      `POINTER_FACT (wr_ticks_seen == wr_ticks);
    end
    `POINTER_FACT (power_up_rounds <= 4'(POWER_UP_ROUNDS));
    if (rd_stopped) begin
      `POINTER_FACT (!rd_valid && !u_buffer.held_valid && !u_buffer.sram_valid);
    end
    if (u_buffer.held_valid) begin
      `POINTER_FACT (rd_valid);
    end
    if (!wr_clocked) begin
      `POINTER_FACT (w_epoch == 3'd0 && !w_ready && !w_counted && w_seen_epoch[0] == 3'd0 && w_seen_epoch[1] == 3'd0);
    end
    if (!rd_clocked) begin
      `POINTER_FACT (r_epoch == 3'd0 && !r_ready && !r_counted && r_seen_epoch[0] == 3'd0 && r_seen_epoch[1] == 3'd0);
    end

    // a zeroing and what it leaves until its side runs
    if (wr_clocked && u_buffer.u_write_clear.zeroed) begin
      `POINTER_FACT (w_counted);
    end
    if (rd_clocked && u_buffer.u_read_clear.zeroed) begin
      `POINTER_FACT (r_counted);
    end
    if (w_counted) begin
      `POINTER_FACT (w_ready && wr_stopped && write_pointer == 7'd0 && u_buffer.write_gray == 7'd0);
    end
    if (r_counted) begin
      `POINTER_FACT (r_ready && rd_stopped && read_pointer == 7'd0 && u_buffer.read_gray == 7'd0);
    end
    for (int stage = 0; stage < 2; stage++) begin
      if (r_counted && r_seen_epoch[stage] == r_epoch) begin
        `POINTER_FACT (u_buffer.u_read_pointer_sync.sync_stage[stage] == 7'd0);
      end
      if (w_counted && w_seen_epoch[stage] == w_epoch) begin
        `POINTER_FACT (u_buffer.u_write_pointer_sync.sync_stage[stage] == 7'd0);
      end
    end

    // stops, and the order of the pointers and their copies within 64 entries
    `POINTER_FACT (rd_stops == zero_stops || rd_stops == zero_stops + 4'd1);
    if (watched_fresh) begin
      `POINTER_FACT (watched_stops == zero_stops || watched_stops == rd_stops);
    end
    if (aligned) begin
      `POINTER_FACT (distance(read_pointer, write_pointer) <= 7'd64);
      for (int stage = 0; stage < 2; stage++) begin
        if (w_seen_epoch[stage] == w_epoch) begin
          `POINTER_FACT (distance(read_pointer, w_seen[stage]) <= distance(read_pointer, write_pointer));
        end
        if (r_seen_epoch[stage] == r_epoch) begin
          `POINTER_FACT (distance(r_seen[stage], read_pointer) <= distance(r_seen[stage], write_pointer));
          `POINTER_FACT (distance(r_seen[stage], write_pointer) <= 7'd64);
        end
      end
      if (w_seen_epoch[0] == w_epoch && w_seen_epoch[1] == w_epoch) begin
        `POINTER_FACT (distance(read_pointer, w_seen[1]) <= distance(read_pointer, w_seen[0]));
      end
      if (r_seen_epoch[0] == r_epoch && r_seen_epoch[1] == r_epoch) begin
        `POINTER_FACT (distance(r_seen[1], r_seen[0]) <= distance(r_seen[1], read_pointer));
      end
      if (in_window) begin
        `POINTER_FACT (watched_fresh);
      end
    end

    // counts, the watched address and the read prefetch
`ifdef ORDER
    if (w_ready) begin
      assert (written[6:0] == write_pointer);
      assert (watched_fresh == (w_filled || written > 8'(watched)));
      assert (w_filled || written < 8'd64);
      if (watched_fresh) begin
        assert (watched_count[5:0] == watched && written - watched_count - 8'd1 < 8'd64);
        assert (u_buffer.u_sram.u_macro.word[40] || u_buffer.u_sram.u_macro.word[7:0] == clear_writes + watched_count);
      end
    end
    if (!rd_stopped) begin
      assert (issued[6:0] == read_pointer);
    end
    if (aligned && !rd_stopped) begin
      assert (written - issued <= 8'd64);
      if (next_watched - issued < written - issued) begin
        assert (watched_fresh && watched_count == next_watched);
      end
    end
    if (r_counted) begin
      assert (delivered == 8'd0);
    end
    if (w_counted) begin
      assert (written == 8'd0 && !w_filled && !watched_fresh);
    end
    if (aligned && rd_stopped && r_counted) begin
      assert (written <= 8'd64);
    end
    if (!rd_stopped && rd_valid && delivered[5:0] == watched) begin
      assert (rd_entry[40] || rd_entry[7:0] == clear_writes + delivered);
    end
    if (!rd_stopped && u_buffer.held_valid && held_count[5:0] == watched) begin
      assert (u_buffer.held_entry[40] || u_buffer.held_entry[7:0] == clear_writes + held_count);
    end
    if (!rd_stopped && u_buffer.sram_valid && sram_count[5:0] == watched) begin
      assert (u_buffer.rdata[40] || u_buffer.rdata[7:0] == clear_writes + sram_count);
    end
`endif
  end
`endif

  // (4) a pointer moves from nonzero to zero only while both sides are stopped and neither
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

  // (5) a side drops its request only after its own pointer has been zero for one of its cycles,
  // so the peer's synchronizers carry the zero pointer no later than the falling request
  logic wr_request_was;
  logic wr_pointer_was_zero;
  logic rd_request_was;
  logic rd_pointer_was_zero;

  always_ff @(posedge wr_clk) begin
    wr_request_was <= u_buffer.wr_req;
    wr_pointer_was_zero <= write_pointer == 7'd0 && u_buffer.write_gray == 7'd0;
  end

  always_ff @(posedge rd_clk) begin
    rd_request_was <= u_buffer.rd_req;
    rd_pointer_was_zero <= read_pointer == 7'd0 && u_buffer.read_gray == 7'd0;
  end

`ifdef HANDSHAKE
  always_comb begin
    if (primed && wr_request_was && !u_buffer.wr_req) begin
      assert (wr_pointer_was_zero);
    end
    if (primed && rd_request_was && !u_buffer.rd_req) begin
      assert (rd_pointer_was_zero);
    end
  end
`endif

  // (6) once resets stop and both clocks run, both sides run again within a bound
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
