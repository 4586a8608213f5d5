module lane_merger (
  input  logic        clk,
  input  logic        rst,
  input  logic [31:0] lane_data,
  input  logic [3:0]  lane_valid,
  output logic        word_valid,
  output logic [31:0] word_data,
  output logic [2:0]  word_bytes,
  output logic        word_first,
  output logic        word_last,
  output logic        align_error
);

  localparam int LANES = 4;
  localparam int DEPTH = 4;

  logic [7:0]                       fifo [LANES*DEPTH];
  logic [LANES-1:0][2:0]            count;
  logic [LANES-1:0]                 started;
  logic [LANES-1:0]                 ended;
  logic                             dropping;
  logic                             first_pending;
  logic [2:0]                       age;

  // lane state this cycle
  logic [LANES-1:0]      push;
  logic [LANES-1:0]      rise_again;
  logic [LANES-1:0]      overflow;
  logic [LANES-1:0]      holding;
  logic [LANES-1:0]      holding_more;
  logic [LANES-1:0]      ended_next;
  logic [LANES-1:0][1:0] write_index;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      push[lane] = lane_valid[lane] && !ended[lane] && !dropping;
      rise_again[lane] = lane_valid[lane] && ended[lane] && !dropping;
      holding[lane] = count[lane] != 3'd0;
      holding_more[lane] = count[lane] > 3'd1;
      ended_next[lane] = ended[lane] || (!lane_valid[lane] && (started[lane] || age == 3'd4));
    end
  end

  logic pop;
  logic all_ended;
  logic tail_ok;
  logic tail_bad;
  logic burst_end;
  logic partial;
  logic error;

  assign pop = &holding && !dropping;
  assign all_ended = &ended_next && !dropping;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      overflow[lane] = push[lane] && count[lane] == 3'd4 && !pop;
      write_index[lane] = 2'(count[lane] - 3'(pop));
    end
  end

  // the last partial word holds one byte on each of lanes 0 upward
  assign tail_ok = (holding == 4'b0001 || holding == 4'b0011 || holding == 4'b0111) && holding_more == 4'b0000;
  assign partial = all_ended && !pop && |holding && tail_ok;
  assign tail_bad = all_ended && !pop && |holding && !tail_ok;
  assign burst_end = all_ended && !(pop && |holding_more);
  assign error = |rise_again || |overflow || tail_bad;

  // lane fifos
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int slot = 0; slot < DEPTH; slot++) begin
        if (push[lane] && write_index[lane] == 2'(slot)) begin
          fifo[DEPTH*lane+slot] <= lane_data[8*lane +: 8];
        end else if (pop && slot < DEPTH - 1) begin
          fifo[DEPTH*lane+slot] <= fifo[DEPTH*lane+slot+1];
        end
      end
    end
  end

  // burst state
  always_ff @(posedge clk) begin
    if (rst || error || burst_end || dropping) begin
      count <= '0;
      started <= '0;
      ended <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        count[lane] <= count[lane] - 3'(pop) + 3'(push[lane]);
        started[lane] <= started[lane] || lane_valid[lane];
        ended[lane] <= ended_next[lane];
      end
    end
  end

  // a lane that has not started four cycles into the burst carries no byte of it
  always_ff @(posedge clk) begin
    if (rst || error || burst_end || dropping) begin
      age <= 3'd0;
    end else if ((|started || |lane_valid) && age != 3'd4) begin
      age <= age + 3'd1;
    end
  end

  // A bad tail is found with every valid already low, so it drops nothing. A one-byte burst ends
  // in the fourth idle cycle, and a drop set there would take the next burst.
  always_ff @(posedge clk) begin
    if (rst || (error && |lane_valid)) begin
      dropping <= 1'b1;
    end else if (lane_valid == 4'b0000) begin
      dropping <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || error || burst_end) begin
      first_pending <= 1'b1;
    end else if (pop) begin
      first_pending <= 1'b0;
    end
  end

  // words
  always_ff @(posedge clk) begin
    if (rst) begin
      word_valid <= 1'b0;
      align_error <= 1'b0;
    end else begin
      word_valid <= (pop || partial) && !error;
      align_error <= error;
    end
  end

  always_ff @(posedge clk) begin
    if (pop || partial) begin
      for (int lane = 0; lane < LANES; lane++) begin
        word_data[8*lane +: 8] <= fifo[DEPTH*lane];
      end
      word_bytes <= pop ? 3'd4 : 3'(holding[0]) + 3'(holding[1]) + 3'(holding[2]);
      word_first <= first_pending;
      word_last <= burst_end;
    end
  end

  assert property (@(posedge clk) disable iff (rst) !(word_valid && align_error));

endmodule
