module queue_order_check
  import csi_pkg::*;
#(
  parameter int CHECK = TILES
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        insert_valid,
  input  logic [63:0] insert_key,
  input  tile_desc_t  insert_desc,
  input  logic        pop
);

  logic        head_valid;
  logic [63:0] head_key;
  tile_desc_t  head_desc;
  logic [5:0]  count;

  tile_queue u_queue (
    .clk          (clk),
    .rst          (rst),
    .insert_valid (insert_valid),
    .insert_key   (insert_key),
    .insert_desc  (insert_desc),
    .pop          (pop),
    .head_valid   (head_valid),
    .head_key     (head_key),
    .head_desc    (head_desc),
    .count        (count)
  );

  // start from reset
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (rst);
    end
  end

  // the reader pops only a valid head, and the 32 tiles never overfill the queue
  always_comb begin
    if (!rst) begin
      assume (!pop || head_valid);
      assume (!insert_valid || count < 6'(TILES));
    end
  end

  // Two tiles are followed, A marked 1 and B marked 2 in the line field. B comes after A with a key
  // no lower than A's, and because a context's keys never decrease, this covers any two tiles of one context.
  logic        a_inserted;
  logic        a_popped;
  logic        b_inserted;
  logic        b_popped;
  logic [63:0] a_key;
  logic        insert_a;
  logic        insert_b;
  logic        pop_a;
  logic        pop_b;

  assign insert_a = insert_valid && insert_desc.line[1:0] == 2'd1;
  assign insert_b = insert_valid && insert_desc.line[1:0] == 2'd2;
  assign pop_a = pop && head_desc.line[1:0] == 2'd1;
  assign pop_b = pop && head_desc.line[1:0] == 2'd2;

  always_comb begin
    if (!rst) begin
      assume (!insert_a || !a_inserted);
      assume (!insert_b || (a_inserted && !b_inserted && !u_queue.key_after(a_key, insert_key)));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      a_inserted <= 1'b0;
      a_popped <= 1'b0;
      b_inserted <= 1'b0;
      b_popped <= 1'b0;
    end else begin
      if (insert_a) begin
        a_inserted <= 1'b1;
      end
      if (pop_a) begin
        a_popped <= 1'b1;
      end
      if (insert_b) begin
        b_inserted <= 1'b1;
      end
      if (pop_b) begin
        b_popped <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (insert_a) begin
      a_key <= insert_key;
    end
  end

  // where A and B sit, following every shift of the entries
  logic             a_inside;
  logic             b_inside;
  logic             arrive_a;
  logic             arrive_b;
  logic             place_a;
  logic             place_b;
  logic [TILES-1:0] entry_a;
  logic [TILES-1:0] entry_b;
  logic [4:0]       placed_index;
  logic [4:0]       a_index;
  logic [4:0]       b_index;

  assign a_inside = a_inserted && !a_popped;
  assign b_inside = b_inserted && !b_popped;
  assign arrive_a = u_queue.arrive_valid && u_queue.arrive_desc.line[1:0] == 2'd1;
  assign arrive_b = u_queue.arrive_valid && u_queue.arrive_desc.line[1:0] == 2'd2;
  assign place_a = u_queue.place_valid && u_queue.place_desc.line[1:0] == 2'd1;
  assign place_b = u_queue.place_valid && u_queue.place_desc.line[1:0] == 2'd2;

  always_comb begin
    for (int i = 0; i < TILES; i++) begin
      entry_a[i] = u_queue.entry_valid[i] && u_queue.entry_desc[i].line[1:0] == 2'd1;
      entry_b[i] = u_queue.entry_valid[i] && u_queue.entry_desc[i].line[1:0] == 2'd2;
    end
  end

  always_comb begin
    placed_index = '0;
    for (int i = 0; i < TILES; i++) begin
      if (u_queue.from_place[i]) begin
        placed_index = 5'(i);
      end
    end
  end

  function automatic logic [4:0] moved(input logic [4:0] index);
    if (index != '0 && u_queue.from_next[index-1]) begin
      return index - 5'd1;
    end else if (index != 5'(TILES - 1) && u_queue.from_previous[index+1]) begin
      return index + 5'd1;
    end
    return index;
  endfunction

  always_ff @(posedge clk) begin
    a_index <= place_a ? placed_index : moved(a_index);
    b_index <= place_b ? placed_index : moved(b_index);
  end

  // invariants, a group for each entry and one for the rest
  logic           a_listed;
  logic           b_listed;
  logic [5:0]     pending;
  logic [TILES:0] invariant;

  assign a_listed = a_inside && !arrive_a && !place_a;
  assign b_listed = b_inside && !arrive_b && !place_b;
  assign pending = 6'(u_queue.arrive_valid) + 6'(u_queue.place_valid);

  always_comb begin
    for (int i = 0; i < TILES; i++) begin
      invariant[i] = u_queue.entry_valid[i] == (6'(i) + pending < count);
      if (i < TILES - 1 && u_queue.entry_valid[i+1] && u_queue.key_after(u_queue.entry_key[i], u_queue.entry_key[i+1])) begin
        invariant[i] = 1'b0;
      end
      if (u_queue.place_valid && u_queue.place_ahead[i] != (u_queue.entry_valid[i] && !u_queue.key_after(u_queue.entry_key[i], u_queue.place_key))) begin
        invariant[i] = 1'b0;
      end
      if (entry_a[i] != (a_listed && a_index == 5'(i)) || entry_b[i] != (b_listed && b_index == 5'(i))) begin
        invariant[i] = 1'b0;
      end
      if ((entry_a[i] && u_queue.entry_key[i] != a_key) || (entry_b[i] && u_queue.key_after(a_key, u_queue.entry_key[i]))) begin
        invariant[i] = 1'b0;
      end
      if (place_b && entry_a[i] && !u_queue.place_ahead[i]) begin
        invariant[i] = 1'b0;
      end
    end

    // tiles of one context leave in insert order
    invariant[TILES] = !pop_b || a_popped;

    invariant[TILES] &= count <= 6'(TILES);
    invariant[TILES] &= count >= pending;
    invariant[TILES] &= !a_popped || a_inserted;
    invariant[TILES] &= !b_popped || b_inserted;
    invariant[TILES] &= !b_inserted || a_inserted;
    invariant[TILES] &= !arrive_a || (a_inside && !b_inside && !place_a && u_queue.arrive_key == a_key);
    invariant[TILES] &= !place_a || (a_inside && (!b_inside || arrive_b) && u_queue.place_key == a_key);
    invariant[TILES] &= !arrive_b || (b_inside && !place_b && !u_queue.key_after(a_key, u_queue.arrive_key));
    invariant[TILES] &= !place_b || (b_inside && !u_queue.key_after(a_key, u_queue.place_key));
    invariant[TILES] &= !(a_listed && b_listed) || a_index < b_index;
  end

  // Each run proves one group, assuming all groups held in the cycle before. Together the runs
  // make one induction step, and no run leans on a group in the cycle it proves.
  logic invariant_held;

  always_ff @(posedge clk) begin
    invariant_held <= rst || &invariant;
  end

  always_comb begin
    assume (invariant_held);
    if (!rst) begin
      assert (CHECK < 0 ? &invariant : invariant[CHECK]);
    end
  end

  // the cases that the proof must not rule out
  always_comb begin
    if (!rst) begin
      cover (u_queue.arrive_valid && u_queue.place_valid && pop);
      cover (pop_b && head_key == a_key);
      cover (pop_b && u_queue.arrive_valid && u_queue.place_valid);
    end
  end

endmodule
