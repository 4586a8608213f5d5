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

  function automatic logic [6:0] binary(input logic [6:0] gray);
    logic [6:0] value;
    value[6] = gray[6];
    for (int index = 5; index >= 0; index--) begin
      value[index] = value[index+1] ^ gray[index];
    end
    return value;
  endfunction

  function automatic logic [7:0] distance(input logic [7:0] from, input logic [7:0] to);
    return to - from;
  endfunction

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

  // design state under watch
  logic       wr_stopped;
  logic       rd_stopped;
  logic       wr_zero;
  logic       rd_zero;
  logic       wen;
  logic       issue;
  logic [6:0] write_pointer;
  logic [6:0] read_pointer;
  logic       wr_entering_stop;
  logic       rd_entering_stop;

  assign wr_stopped = u_buffer.wr_stopped;
  assign rd_stopped = u_buffer.rd_stopped;
  assign wr_zero = u_buffer.wr_zero;
  assign rd_zero = u_buffer.rd_zero;
  assign wen = u_buffer.wen;
  assign issue = u_buffer.issue;
  assign write_pointer = u_buffer.write_pointer;
  assign read_pointer = u_buffer.read_pointer;
  assign wr_entering_stop = !wr_stopped && u_buffer.wr_stop_next;
  assign rd_entering_stop = !rd_stopped && u_buffer.rd_stop_next;

  // a side starts stopped, which its first edge, taken in reset, makes true anyway
  logic       wr_clocked = 1'b0;
  logic       rd_clocked = 1'b0;
  always_ff @(posedge wr_clk) begin
    wr_clocked <= 1'b1;
  end

  always_ff @(posedge rd_clk) begin
    rd_clocked <= 1'b1;
  end

  always_comb begin
    if (!wr_clocked) begin
      assume (wr_stopped && !u_buffer.u_write_clear.zeroed);
    end
    if (!rd_clocked) begin
      assume (rd_stopped && !u_buffer.u_read_clear.zeroed);
      assume (!rd_valid && !u_buffer.held_valid && !u_buffer.sram_valid);
    end
  end

  // pointer counts since the last zeroing, the clears so far, and the clear and count
  // each synchronizer stage was sampled at
  logic            w_high;
  logic            r_high;
  logic [7:0]      w_count;
  logic [7:0]      r_count;
  logic [2:0]      w_epoch = '0;
  logic [2:0]      r_epoch = '0;
  logic [2:0]      w_epoch_at_rd_stop = '0;
  logic [2:0]      r_epoch_at_wr_stop = '0;
  logic            w_wrapped;
  logic [7:0]      w_count_at_rd_stop = '0;
  logic            w_wrapped_at_rd_stop = 1'b0;
  logic            w_ready = 1'b0;
  logic            r_ready = 1'b0;
  logic            w_ran = 1'b0;
  logic            r_ran = 1'b0;
  logic            w_period_strobed = 1'b0;
  logic            r_period_strobed = 1'b0;
  logic            w_period_zeroed = 1'b0;
  logic            r_period_zeroed = 1'b0;
  logic [3:0]      rd_stops = '0;
  logic [1:0]      w_seen_high;
  logic [1:0]      r_seen_high;
  logic [1:0][2:0] w_seen_epoch = '0;
  logic [1:0][2:0] r_seen_epoch = '0;
  logic [1:0][7:0] w_seen_count;
  logic [1:0][7:0] r_seen_count;

  assign w_count = {w_high, write_pointer};
  assign r_count = {r_high, read_pointer};

  always_comb begin
    for (int stage = 0; stage < 2; stage++) begin
      w_seen_count[stage] = {w_seen_high[stage], binary(u_buffer.u_write_pointer_sync.sync_stage[stage])};
      r_seen_count[stage] = {r_seen_high[stage], binary(u_buffer.u_read_pointer_sync.sync_stage[stage])};
    end
  end

  always_ff @(posedge wr_clk) begin
    if (wr_zero) begin
      w_high <= 1'b0;
    end else if (wen && write_pointer == 7'd127) begin
      w_high <= !w_high;
    end
    if (wr_entering_stop) begin
      w_period_strobed <= 1'b0;
      w_period_zeroed <= 1'b0;
    end else if (wr_zero) begin
      w_period_strobed <= 1'b1;
      w_period_zeroed <= w_period_zeroed || w_count != 8'd0 || !w_ready;
    end
    if (wr_zero && !w_period_strobed) begin
      w_epoch <= w_epoch + 3'd1;
    end
    if (wr_zero) begin
      w_ready <= 1'b1;
    end
    if (!wr_stopped) begin
      w_ran <= 1'b1;
    end
    if (!wr_stopped || (u_buffer.u_write_clear.restart && !wr_rst)) begin
      r_epoch_at_wr_stop <= r_epoch;
    end
    r_seen_high[0] <= r_high;
    r_seen_high[1] <= r_seen_high[0];
    r_seen_epoch[0] <= r_epoch;
    r_seen_epoch[1] <= r_seen_epoch[0];
  end

  always_ff @(posedge rd_clk) begin
    if (rd_zero) begin
      r_high <= 1'b0;
    end else if (issue && read_pointer == 7'd127) begin
      r_high <= !r_high;
    end
    if (rd_entering_stop) begin
      r_period_strobed <= 1'b0;
      r_period_zeroed <= 1'b0;
    end else if (rd_zero) begin
      r_period_strobed <= 1'b1;
      r_period_zeroed <= r_period_zeroed || r_count != 8'd0 || !r_ready;
    end
    if (rd_zero && !r_period_strobed) begin
      r_epoch <= r_epoch + 3'd1;
    end
    if (rd_zero) begin
      r_ready <= 1'b1;
    end
    if (!rd_stopped) begin
      r_ran <= 1'b1;
    end
    if (!rd_stopped || (u_buffer.u_read_clear.restart && !rd_rst)) begin
      w_epoch_at_rd_stop <= w_epoch;
      w_count_at_rd_stop <= w_count;
      w_wrapped_at_rd_stop <= w_wrapped;
    end
    if (rd_entering_stop) begin
      rd_stops <= rd_stops + 4'd1;
    end
    w_seen_high[0] <= w_high;
    w_seen_high[1] <= w_seen_high[0];
    w_seen_epoch[0] <= w_epoch;
    w_seen_epoch[1] <= w_seen_epoch[0];
  end

  // writes and deliveries, and the last write to one free address
  logic [5:0] watched;
  logic       watched_fresh = 1'b0;
  logic [7:0] watched_count;
  logic [3:0] watched_stops;
  logic [7:0] clear_writes;
  logic [7:0] delivered;

  assign clear_writes = writes - w_count;

  always_ff @(posedge wr_clk) begin
    watched <= watched;
  end

  always_ff @(posedge wr_clk) begin
    if (wen) begin
      writes <= writes + 8'd1;
    end
    if (wr_zero) begin
      watched_fresh <= 1'b0;
      w_wrapped <= 1'b0;
    end else if (wen) begin
      if (write_pointer[5:0] == watched) begin
        watched_fresh <= 1'b1;
        watched_count <= w_count;
        watched_stops <= rd_stops;
      end
      if (w_count == 8'd63) begin
        w_wrapped <= 1'b1;
      end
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
`ifndef HANDSHAKE
  always_comb begin
    if (primed && issue && read_pointer[5:0] == watched) begin
      assert (watched_fresh && watched_stops == rd_stops);
    end
`ifndef NO_TAGS
    if (primed && rd_valid && rd_ready && delivered[5:0] == watched && !rd_entry[40]) begin
      assert (rd_entry[7:0] == clear_writes + delivered);
    end
`endif
  end
`endif

  // (2) a pointer is zeroed only while both sides are stopped and stay so, and each
  // side sees only pointer values from after the peer's last zeroing
`ifdef HANDSHAKE
  `define FACT assert
`else
  `define FACT assume
`endif
  always_comb begin
    if (wr_zero && w_count != 8'd0) begin
      `FACT (wr_stopped && rd_stopped && !u_buffer.u_read_clear.restart);
    end
    if (rd_zero && r_count != 8'd0) begin
      `FACT (rd_stopped && wr_stopped && !u_buffer.u_write_clear.restart);
    end
    if (!rd_stopped) begin
      `FACT (w_seen_epoch[0] == w_epoch && w_seen_epoch[1] == w_epoch);
      `FACT (w_epoch_at_rd_stop == w_epoch);
    end
    if (!wr_stopped) begin
      `FACT (r_seen_epoch[0] == r_epoch && r_seen_epoch[1] == r_epoch);
      `FACT (r_epoch_at_wr_stop == r_epoch);
    end
    for (int stage = 0; stage < 2; stage++) begin
      `FACT (w_seen_epoch[stage] == w_epoch || w_seen_epoch[stage] == w_epoch - 3'd1);
      `FACT (r_seen_epoch[stage] == r_epoch || r_seen_epoch[stage] == r_epoch - 3'd1);
    end
    if (rd_stopped && r_count != 8'd0) begin
      `FACT (w_epoch == w_epoch_at_rd_stop || w_epoch == w_epoch_at_rd_stop + 3'd1);
    end
    if (wr_stopped && w_count != 8'd0) begin
      `FACT (r_epoch == r_epoch_at_wr_stop || r_epoch == r_epoch_at_wr_stop + 3'd1);
    end
    if (rd_stopped && !rd_rst && u_buffer.u_read_clear.restart) begin
      `FACT (w_epoch != w_epoch_at_rd_stop || (w_count_at_rd_stop == 8'd0 && !w_wrapped_at_rd_stop && w_ready));
    end
    if (wr_stopped && !wr_rst && u_buffer.u_write_clear.restart) begin
      `FACT (r_ready && r_count == 8'd0 && r_seen_count[0] == 8'd0 && r_seen_count[1] == 8'd0);
    end
  end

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

  // pointer and prefetch invariants that make (1) inductive
`ifndef HANDSHAKE
  logic [7:0] watched_next;
  logic       read_aligned;

  // the read count and the write count belong to the same clear
  assign read_aligned = w_ready && r_ready &&
                        (!rd_stopped ||
                         (w_epoch == w_epoch_at_rd_stop &&
                          (!r_period_zeroed || (w_count_at_rd_stop == 8'd0 && !w_wrapped_at_rd_stop))) ||
                         (w_epoch != w_epoch_at_rd_stop && r_count == 8'd0));

  // the next count at the watched address, at or after the read count
  assign watched_next = r_count + ((8'(watched) - r_count) & 8'h3f);

  always_comb begin
    begin
      if (!primed) begin
        assert (wr_stopped && rd_stopped);
      end
      if (w_ready) begin
        assert (u_buffer.write_gray == (write_pointer ^ (write_pointer >> 1)));
      end
      if (r_ready) begin
        assert (u_buffer.read_gray == (read_pointer ^ (read_pointer >> 1)));
      end
      if (!wr_stopped) begin
        assert (w_ready && r_ready);
      end
      if (!rd_stopped) begin
        assert (w_ready && r_ready);
      end
      if (u_buffer.u_write_clear.zeroed) begin
        assert (wr_stopped && w_count == 8'd0 && w_ready && !w_wrapped && w_period_strobed);
      end
      if (u_buffer.u_read_clear.zeroed) begin
        assert (rd_stopped && r_count == 8'd0 && r_ready && delivered == 8'd0 && r_period_strobed);
      end
      if (w_epoch != w_epoch_at_rd_stop) begin
        assert (w_ready);
      end
      if (wr_stopped && w_period_strobed) begin
        assert (w_count == 8'd0 && w_ready && !w_wrapped);
      end
      if (rd_stopped && r_period_strobed) begin
        assert (r_count == 8'd0 && r_ready && delivered == 8'd0);
      end
      if (w_period_zeroed) begin
        assert (w_period_strobed);
      end
      if (r_period_zeroed) begin
        assert (r_period_strobed);
      end
      if (w_period_strobed) begin
        assert (w_ready);
      end
      if (w_ran || r_ran) begin
        assert (w_ready && r_ready);
      end
      if (w_period_strobed && !w_period_zeroed) begin
        assert (w_ran);
      end
      if (r_period_strobed && !r_period_zeroed) begin
        assert (r_ran);
      end
      if (w_ready && !w_period_strobed) begin
        assert (w_ran);
      end
      if (r_ready && !r_period_strobed) begin
        assert (r_ran);
      end
      if (r_period_strobed) begin
        assert (r_ready);
      end
      if (r_epoch != r_epoch_at_wr_stop) begin
        assert (r_ready);
      end
      if (rd_stopped) begin
        assert (!rd_valid && !u_buffer.held_valid && !u_buffer.sram_valid);
      end
      if (u_buffer.held_valid) begin
        assert (rd_valid);
      end
      if (!rd_stopped) begin
        assert (r_count == delivered + 8'(rd_valid) + 8'(u_buffer.held_valid) + 8'(u_buffer.sram_valid));
        assert (distance(r_count, w_seen_count[1]) <= distance(r_count, w_seen_count[0]));
        assert (distance(r_count, w_seen_count[0]) <= distance(r_count, w_count));
        assert (distance(r_count, w_count) <= 8'd64);
      end
      if (!wr_stopped) begin
        assert (distance(r_seen_count[1], r_seen_count[0]) <= distance(r_seen_count[1], r_count));
        assert (distance(r_seen_count[1], r_count) <= distance(r_seen_count[1], w_count));
        assert (distance(r_seen_count[1], w_count) <= 8'd64);
      end
      if (w_ready && !w_wrapped) begin
        assert (w_count < 8'd64);
      end
      if (w_ready) begin
        assert (watched_fresh == (w_wrapped || w_count > {2'b00, watched}));
      end
      if (r_ready && rd_stopped && w_epoch == w_epoch_at_rd_stop && w_count_at_rd_stop == 8'd0 && !w_wrapped_at_rd_stop) begin
        assert (r_count == 8'd0);
      end
      if (watched_fresh && watched_stops != rd_stops) begin
        assert (rd_stopped && w_epoch == w_epoch_at_rd_stop);
        assert (w_count_at_rd_stop != 8'd0 || w_wrapped_at_rd_stop);
      end
      if (watched_fresh) begin
        assert (watched_count[5:0] == watched);
        assert (distance(watched_count, w_count) >= 8'd1 && distance(watched_count, w_count) <= 8'd64);
`ifndef NO_TAGS
        assert (u_buffer.u_sram.u_macro.memory[watched][40] ||
                u_buffer.u_sram.u_macro.memory[watched][7:0] == clear_writes + watched_count);
`endif
      end
      if (!rd_stopped && !w_wrapped) begin
        assert (r_count <= w_count);
      end
      if (read_aligned) begin
        assert (distance(r_count, w_count) <= 8'd64);
        if (!w_wrapped) begin
          assert (r_count <= w_count);
        end
      end
      for (int stage = 0; stage < 2; stage++) begin
        if (w_ready && w_seen_epoch[stage] == w_epoch && !w_wrapped) begin
          assert (w_seen_count[stage] <= w_count);
        end
        if (w_ready && w_seen_epoch[stage] == w_epoch && read_aligned) begin
          assert (distance(r_count, w_seen_count[stage]) <= distance(r_count, w_count));
          assert (distance(r_count, w_count) <= 8'd64);
        end
      end
      if (read_aligned && w_seen_epoch[1] == w_epoch && w_seen_epoch[0] == w_epoch) begin
        assert (distance(w_seen_count[1], w_seen_count[0]) <= distance(w_seen_count[1], w_count));
      end
      if (!wr_stopped && !w_wrapped) begin
        assert (r_seen_count[1] <= r_count && r_count <= w_count);
      end
      if (rd_stopped && w_epoch != w_epoch_at_rd_stop && !(wr_stopped && w_period_strobed)) begin
        assert (r_count == 8'd0);
      end
      if (rd_stopped && w_epoch != w_epoch_at_rd_stop) begin
        assert (w_count <= 8'd64);
        for (int stage = 0; stage < 2; stage++) begin
          if (w_seen_epoch[stage] == w_epoch) begin
            assert (w_seen_count[stage] <= w_count);
          end
        end
      end
      if (!rd_stopped && distance(r_count, watched_next) < distance(r_count, w_count)) begin
        assert (watched_count == watched_next);
      end
`ifndef NO_TAGS
      if (rd_valid && delivered[5:0] == watched && !rd_entry[40]) begin
        assert (rd_entry[7:0] == clear_writes + delivered);
      end
      if (u_buffer.held_valid && 6'(delivered + 8'd1) == watched && !u_buffer.held_entry[40]) begin
        assert (u_buffer.held_entry[7:0] == clear_writes + delivered + 8'd1);
      end
      if (u_buffer.sram_valid && 6'(r_count - 8'd1) == watched && !u_buffer.rdata[40]) begin
        assert (u_buffer.rdata[7:0] == clear_writes + r_count - 8'd1);
      end
`endif
    end
  end
`endif

  // reachability of the cases above
  always_comb begin
    cover (primed && !wr_stopped && !rd_stopped);
    cover (primed && wr_zero && write_pointer != 7'd0);
    cover (primed && rd_zero && read_pointer != 7'd0);
    cover (primed && rd_valid && rd_ready && delivered == 8'd1 && clear_writes != writes);
    cover (primed && rd_valid && rd_ready && rd_entry[40]);
    cover (rounds == 6'd8);
  end

endmodule
