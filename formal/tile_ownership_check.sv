module tile_ownership_check
  import csi_pkg::*;
#(
  parameter int CONTEXTS = 8,
  parameter int CHECK = 0
) (
  input  logic                         clk,
  input  logic                         rst,
  input  logic [63:0]                  ts_value,
  input  logic [PORTS-1:0]             request_valid,
  input  request_t [PORTS-1:0]         request,
  input  context_cfg_t [CONTEXTS-1:0]  context_cfg,
  input  logic                         context_write,
  input  logic [4:0]                   context_write_id,
  input  logic                         read_return_valid,
  input  logic [127:0]                 read_return_data,
  input  logic                         out_ready
);

  // scheduler and output merger as in the top
  logic [PORTS-1:0]           request_ready;
  logic [PORTS-1:0]           answer_valid;
  logic [PORTS-1:0]           answer_drop;
  logic [PORTS-1:0][2:0]      answer_bank;
  logic [PORTS-1:0][7:0]      answer_row;
  logic [CONTEXTS-1:0][15:0]  context_frame;
  logic [CONTEXTS-1:0][15:0]  context_line;
  logic                       tile_closed;
  logic [4:0]                 tile_closed_context;
  logic                       line_dropped;
  logic [4:0]                 line_dropped_context;
  port_events_t [PORTS-1:0]   port_events;
  logic [5:0]                 free_tiles;
  logic [5:0]                 queued_tiles;
  logic                       insert_valid;
  logic [63:0]                insert_key;
  tile_desc_t                 insert_desc;
  logic                       release_valid;
  logic [4:0]                 release_tile;
  logic                       read_valid;
  logic [2:0]                 read_bank;
  logic [7:0]                 read_row;
  logic                       out_valid;
  logic [127:0]               out_data;
  logic [4:0]                 out_tag;
  logic                       out_desc;
  logic                       out_last;

  write_scheduler #(
    .CONTEXTS (CONTEXTS)
  ) u_scheduler (
    .clk                  (clk),
    .rst                  (rst),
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

  output_merger u_output (
    .clk               (clk),
    .rst               (rst),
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

  // The neighbours keep their handshakes. A port waits for its answer, a context write for the one
  // before it, and the crossbar returns only the reads it was given.
  logic [PORTS-1:0] waiting;
  logic [6:0]       outstanding;

  always_ff @(posedge clk) begin
    if (rst) begin
      waiting <= '0;
      outstanding <= '0;
    end else begin
      waiting <= (waiting | (request_valid & request_ready)) & ~answer_valid;
      outstanding <= outstanding + 7'(read_valid) - 7'(read_return_valid);
    end
  end

  always_comb begin
    if (!rst) begin
      assume ((request_valid & waiting) == '0);
      assume (!(context_write && u_scheduler.write_pending && !u_scheduler.write_granted));
      assume (!read_return_valid || outstanding != '0);
    end
  end

  // the tile followed, and where it is
  localparam logic [3:0] AT_FREE = 4'd0;
  localparam logic [3:0] AT_CONTEXT = 4'd1;
  localparam logic [3:0] AT_INSERT = 4'd2;
  localparam logic [3:0] AT_ARRIVE = 4'd3;
  localparam logic [3:0] AT_PLACE = 4'd4;
  localparam logic [3:0] AT_ENTRY = 4'd5;
  localparam logic [3:0] AT_ISSUE = 4'd6;
  localparam logic [3:0] AT_FLIGHT = 4'd7;
  localparam logic [3:0] AT_RELEASE = 4'd8;

  // no reset and no init, so the solver picks it once
  logic [4:0] tracked;

  always_ff @(posedge clk) begin
    tracked <= tracked;
  end

  logic [3:0] where;
  logic [4:0] where_context;
  logic [4:0] where_index;
  logic [3:0] where_slot;
  logic [4:0] placed_index;

  always_comb begin
    placed_index = '0;
    for (int i = 0; i < TILES; i++) begin
      if (u_output.u_queue.from_place[i]) begin
        placed_index = 5'(i);
      end
    end
  end

  function automatic logic [4:0] moved(input logic [4:0] index);
    if (index != '0 && u_output.u_queue.from_next[index-1]) begin
      return index - 5'd1;
    end else if (index != 5'(TILES - 1) && u_output.u_queue.from_previous[index+1]) begin
      return index + 5'd1;
    end
    return index;
  endfunction

  always_ff @(posedge clk) begin
    if (rst) begin
      where <= AT_FREE;
    end else begin
      case (where)
        AT_FREE: begin
          if (u_scheduler.word_allocate && u_scheduler.free_tile == tracked) begin
            where <= AT_CONTEXT;
            where_context <= u_scheduler.selected_context;
          end
        end
        AT_CONTEXT: begin
          if (u_scheduler.close && (u_scheduler.c_select & CONTEXTS'(64'd1 << where_context)) != '0) begin
            where <= AT_INSERT;
          end
        end
        AT_INSERT: begin
          where <= AT_ARRIVE;
        end
        AT_ARRIVE: begin
          where <= AT_PLACE;
        end
        AT_PLACE: begin
          where <= AT_ENTRY;
          where_index <= placed_index;
        end
        AT_ENTRY: begin
          if (where_index == '0 && u_output.pop) begin
            where <= AT_ISSUE;
          end else begin
            where_index <= moved(where_index);
          end
        end
        AT_ISSUE: begin
          if (u_output.u_reader.reserve_last) begin
            where <= AT_FLIGHT;
            where_slot <= u_output.u_fifo.reserve_pointer;
          end
        end
        AT_FLIGHT: begin
          if (read_return_valid && u_output.u_fifo.return_slot == where_slot) begin
            where <= AT_RELEASE;
          end
        end
        default: begin
          where <= AT_FREE;
        end
      endcase
    end
  end

  // output fifo slots, counted from the read pointer
  logic [3:0]              read_pointer;
  logic [3:0]              reserve_pointer;
  logic [3:0]              return_pointer;
  logic [3:0]              return_slot;
  logic [3:0]              newest_slot;
  logic [OUTPUT_SLOTS-1:0] reserved;
  logic [OUTPUT_SLOTS-1:0] filled;
  logic [OUTPUT_SLOTS-1:0] slot_desc;
  logic [OUTPUT_SLOTS-1:0] slot_last;
  logic [4:0]              reserved_count;
  logic [4:0]              unreturned_count;
  logic [4:0]              descriptor_slots;
  logic [3:0]              queue_slot [DESCRIPTOR_SLOTS];
  logic [4:0]              flight_count;
  logic [4:0]              offset [OUTPUT_SLOTS];
  logic [4:0]              offset_return_slot;
  logic [4:0]              offset_reserve;

  assign read_pointer = u_output.u_fifo.read_pointer;
  assign reserve_pointer = u_output.u_fifo.reserve_pointer;
  assign return_pointer = u_output.u_fifo.return_pointer;
  assign return_slot = u_output.u_fifo.return_slot;
  assign reserved = u_output.u_fifo.reserved;
  assign filled = u_output.u_fifo.filled;
  assign newest_slot = reserve_pointer == '0 ? 4'(OUTPUT_SLOTS - 1) : reserve_pointer - 4'd1;

  function automatic logic [3:0] following(input logic [3:0] index);
    return index == 4'(OUTPUT_SLOTS - 1) ? '0 : index + 4'd1;
  endfunction

  function automatic logic [4:0] distance(input logic [3:0] index, input logic [3:0] from);
    return index >= from ? 5'(index - from) : 5'(index) + 5'(OUTPUT_SLOTS) - 5'(from);
  endfunction

  assign offset_return_slot = distance(return_slot, read_pointer);
  assign offset_reserve = distance(reserve_pointer, read_pointer);

  // descriptor queue entries from the head
  always_comb begin
    for (int i = 0; i < DESCRIPTOR_SLOTS; i++) begin
      queue_slot[i] = u_output.u_fifo.descriptor_slot[(32'(u_output.u_fifo.descriptor_read_pointer) + i) % DESCRIPTOR_SLOTS];
    end
  end

  always_comb begin
    reserved_count = '0;
    unreturned_count = '0;
    flight_count = '0;
    descriptor_slots = '0;
    for (int s = 0; s < OUTPUT_SLOTS; s++) begin
      offset[s] = distance(4'(s), read_pointer);
      slot_desc[s] = u_output.u_fifo.slot[s].desc;
      slot_last[s] = u_output.u_fifo.slot[s].last;
      reserved_count = reserved_count + 5'(reserved[s]);
      unreturned_count = unreturned_count + 5'(reserved[s] && !filled[s] && !slot_desc[s]);
      flight_count = flight_count + 5'(reserved[s] && !filled[s] && slot_last[s]);
      descriptor_slots = descriptor_slots + 5'(reserved[s] && slot_desc[s]);
    end
  end

  // places holding the tile
  logic                    in_free;
  logic [CONTEXTS-1:0]     in_context;
  logic                    in_insert;
  logic                    in_arrive;
  logic                    in_place;
  logic [TILES-1:0]        in_entry;
  logic                    in_issue;
  logic [OUTPUT_SLOTS-1:0] in_flight;
  logic                    in_release;

  assign in_free = u_scheduler.tile_free[tracked];
  assign in_insert = insert_valid && insert_desc.tile == tracked;
  assign in_arrive = u_output.u_queue.arrive_valid && u_output.u_queue.arrive_desc.tile == tracked;
  assign in_place = u_output.u_queue.place_valid && u_output.u_queue.place_desc.tile == tracked;
  assign in_issue = u_output.u_reader.issuing && u_output.u_reader.tile == tracked;
  assign in_release = release_valid && release_tile == tracked;

  // A tile whose reads are all issued is held by the slot of its last read until that read returns,
  // because the reader has let it go and the fifo releases it only on that return.
  always_comb begin
    for (int c = 0; c < CONTEXTS; c++) begin
      in_context[c] = u_scheduler.context_open[c] && u_scheduler.context_tile[c].tile == tracked;
    end
    for (int i = 0; i < TILES; i++) begin
      in_entry[i] = u_output.u_queue.entry_valid[i] && u_output.u_queue.entry_desc[i].tile == tracked;
    end
    for (int s = 0; s < OUTPUT_SLOTS; s++) begin
      in_flight[s] = reserved[s] && !filled[s] && slot_last[s] && u_output.u_fifo.slot[s].tile == tracked;
    end
  end

  // where each port's request is in the scheduler
  logic [PORTS-1:0] port_in_b;
  logic [PORTS-1:0] port_in_c;
  logic             c_acts;
  logic [5:0]       open_count;
  logic [5:0]       free_count;
  logic [6:0]       tiles_held;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      port_in_b[p] = u_scheduler.b_valid && !u_scheduler.b_write && u_scheduler.b_port == 2'(p);
      port_in_c[p] = u_scheduler.c_valid && !u_scheduler.is_write && u_scheduler.c_port == 2'(p);
    end
  end

  assign c_acts = u_scheduler.c_valid && (u_scheduler.is_write || (u_scheduler.is_word && u_scheduler.c_line)
    || (u_scheduler.is_end && u_scheduler.c_active) || u_scheduler.frame_start || u_scheduler.frame_end);

  always_comb begin
    open_count = '0;
    for (int c = 0; c < CONTEXTS; c++) begin
      open_count = open_count + 6'(u_scheduler.context_open[c]);
    end
    free_count = '0;
    for (int t = 0; t < TILES; t++) begin
      free_count = free_count + 6'(u_scheduler.tile_free[t]);
    end
  end

  assign tiles_held = 7'(free_count) + 7'(open_count) + 7'(insert_valid) + 7'(queued_tiles)
    + 7'(u_output.u_reader.issuing) + 7'(flight_count) + 7'(release_valid);

  // invariants, a group for each queue entry, one for the scheduler, one for the rest, one for the fifo
  // and one for each fifo slot
  localparam int SCHEDULER_GROUP = TILES;
  localparam int REST_GROUP = TILES + 1;
  localparam int FIFO_GROUP = TILES + 2;
  localparam int SLOT_GROUP = TILES + 3;

  logic [SLOT_GROUP+OUTPUT_SLOTS-1:0] invariant;
  logic [5:0]                         pending;
  logic [6:0]                         issued;

  assign pending = 6'(u_output.u_queue.arrive_valid) + 6'(u_output.u_queue.place_valid);
  assign issued = 7'(u_output.u_reader.next_word);

  always_comb begin
    for (int i = 0; i < TILES; i++) begin
      invariant[i] = in_entry[i] == (where == AT_ENTRY && where_index == 5'(i));
      invariant[i] &= u_output.u_queue.entry_valid[i] == (6'(i) + pending < queued_tiles);
      if (i < TILES - 1 && u_output.u_queue.entry_valid[i+1]
          && u_output.u_queue.key_after(u_output.u_queue.entry_key[i], u_output.u_queue.entry_key[i+1])) begin
        invariant[i] = 1'b0;
      end
      if (u_output.u_queue.place_valid && u_output.u_queue.place_ahead[i] != (u_output.u_queue.entry_valid[i]
          && !u_output.u_queue.key_after(u_output.u_queue.entry_key[i], u_output.u_queue.place_key))) begin
        invariant[i] = 1'b0;
      end
    end

    invariant[SCHEDULER_GROUP] = in_free == (where == AT_FREE);
    invariant[SCHEDULER_GROUP] &= in_insert == (where == AT_INSERT);
    invariant[SCHEDULER_GROUP] &= where != AT_CONTEXT || where_context < 5'(CONTEXTS);
    for (int c = 0; c < CONTEXTS; c++) begin
      invariant[SCHEDULER_GROUP] &= in_context[c] == (where == AT_CONTEXT && where_context == 5'(c));
    end
    for (int p = 0; p < PORTS; p++) begin
      invariant[SCHEDULER_GROUP] &= waiting[p] == (port_in_b[p] || port_in_c[p] || u_scheduler.replay_valid[p] || answer_valid[p]);
      invariant[SCHEDULER_GROUP] &= $countones({port_in_b[p], port_in_c[p], u_scheduler.replay_valid[p], answer_valid[p]}) <= 1;
      if (u_scheduler.port_active[p]) begin
        invariant[SCHEDULER_GROUP] &= (u_scheduler.port_context[p] < 5'(CONTEXTS)
          && u_scheduler.config_copy[u_scheduler.port_context[p]].port == 2'(p))
          || (u_scheduler.c_valid && u_scheduler.is_write && u_scheduler.c_write_id == u_scheduler.port_context[p]);
      end
    end
    invariant[SCHEDULER_GROUP] &= u_scheduler.c_valid == (u_scheduler.is_word || u_scheduler.is_start || u_scheduler.is_short
      || u_scheduler.is_end || u_scheduler.is_write);
    invariant[SCHEDULER_GROUP] &= $countones({u_scheduler.is_word, u_scheduler.is_start, u_scheduler.is_short, u_scheduler.is_end,
      u_scheduler.is_write}) <= 1;
    invariant[SCHEDULER_GROUP] &= !(u_scheduler.frame_start || u_scheduler.frame_end) || (u_scheduler.is_short
      && !(u_scheduler.frame_start && u_scheduler.frame_end));
    invariant[SCHEDULER_GROUP] &= !(u_scheduler.b_valid && u_scheduler.b_write && u_scheduler.c_valid);
    invariant[SCHEDULER_GROUP] &= !(u_scheduler.c_valid && u_scheduler.is_write && u_scheduler.b_valid);
    invariant[SCHEDULER_GROUP] &= !u_scheduler.c_valid || $countones(u_scheduler.c_select) <= 1;
    if (c_acts) begin
      invariant[SCHEDULER_GROUP] &= u_scheduler.c_open == |(u_scheduler.c_select & u_scheduler.context_open);
    end
    if (u_scheduler.c_valid && !u_scheduler.is_write) begin
      invariant[SCHEDULER_GROUP] &= u_scheduler.c_active == u_scheduler.port_active[u_scheduler.c_port];
      invariant[SCHEDULER_GROUP] &= u_scheduler.c_line == (u_scheduler.port_active[u_scheduler.c_port] && !u_scheduler.port_drop[u_scheduler.c_port]);
    end
    if (u_scheduler.c_valid && (u_scheduler.is_word || u_scheduler.is_end)) begin
      invariant[SCHEDULER_GROUP] &= u_scheduler.c_select == CONTEXTS'(64'd1 << u_scheduler.port_context[u_scheduler.c_port]);
    end
    if (u_scheduler.c_valid && u_scheduler.is_start && u_scheduler.c_found) begin
      invariant[SCHEDULER_GROUP] &= u_scheduler.c_select != '0;
    end
    if (u_scheduler.c_valid && (u_scheduler.is_start || u_scheduler.is_short)) begin
      for (int c = 0; c < CONTEXTS; c++) begin
        invariant[SCHEDULER_GROUP] &= !u_scheduler.c_select[c] || u_scheduler.config_copy[c].port == u_scheduler.c_port;
      end
    end

    invariant[REST_GROUP] = in_arrive == (where == AT_ARRIVE);
    invariant[REST_GROUP] &= in_place == (where == AT_PLACE);
    invariant[REST_GROUP] &= in_issue == (where == AT_ISSUE);
    invariant[REST_GROUP] &= in_release == (where == AT_RELEASE);
    invariant[REST_GROUP] &= where <= AT_RELEASE;
    invariant[REST_GROUP] &= where != AT_FLIGHT || where_slot < 4'(OUTPUT_SLOTS);
    for (int s = 0; s < OUTPUT_SLOTS; s++) begin
      invariant[REST_GROUP] &= in_flight[s] == (where == AT_FLIGHT && where_slot == 4'(s));
    end
    invariant[REST_GROUP] &= tiles_held == 7'(TILES);
    invariant[REST_GROUP] &= queued_tiles >= pending;

    // pointers and credits
    invariant[FIFO_GROUP] = read_pointer < 4'(OUTPUT_SLOTS) && reserve_pointer < 4'(OUTPUT_SLOTS)
      && return_pointer < 4'(OUTPUT_SLOTS);
    invariant[FIFO_GROUP] &= reserved_count <= 5'(OUTPUT_SLOTS);
    invariant[FIFO_GROUP] &= offset_reserve == (reserved_count == 5'(OUTPUT_SLOTS) ? '0 : reserved_count);
    invariant[FIFO_GROUP] &= 6'(u_output.u_reader.credits) + 6'(reserved_count) + 6'(u_output.slot_freed) == 6'(OUTPUT_SLOTS);
    invariant[FIFO_GROUP] &= u_output.u_reader.credit_available == (u_output.u_reader.credits != '0);

    // The descriptor queue's entries name reserved descriptor slots, oldest at the head.
    invariant[FIFO_GROUP] &= u_output.u_fifo.descriptor_count <= 3'(DESCRIPTOR_SLOTS);
    invariant[FIFO_GROUP] &= u_output.u_fifo.descriptor_read_pointer < 2'(DESCRIPTOR_SLOTS);
    invariant[FIFO_GROUP] &= u_output.u_fifo.descriptor_full == (u_output.u_fifo.descriptor_count == 3'(DESCRIPTOR_SLOTS));
    invariant[FIFO_GROUP] &= 3'(u_output.u_fifo.descriptor_write_pointer)
      == (3'(u_output.u_fifo.descriptor_read_pointer) + u_output.u_fifo.descriptor_count) % 3'(DESCRIPTOR_SLOTS);
    invariant[FIFO_GROUP] &= 5'(u_output.u_fifo.descriptor_count) <= descriptor_slots;
    for (int i = 0; i < DESCRIPTOR_SLOTS; i++) begin
      if (3'(i) < u_output.u_fifo.descriptor_count) begin
        invariant[FIFO_GROUP] &= queue_slot[i] < 4'(OUTPUT_SLOTS) && reserved[queue_slot[i]] && slot_desc[queue_slot[i]];
        if (i > 0) begin
          invariant[FIFO_GROUP] &= distance(queue_slot[i], read_pointer) > distance(queue_slot[i - 1], read_pointer);
        end
      end
    end

    // every reserved slot without data is a read on its way
    invariant[FIFO_GROUP] &= 8'(unreturned_count) == 8'(outstanding) + 8'(read_valid);

    // Returns go to the oldest read on its way. The return pointer rests on that read, or on the
    // descriptor ahead of it, which may have left the fifo already.
    if (unreturned_count != '0) begin
      invariant[FIFO_GROUP] &= reserved[return_slot] && !filled[return_slot] && !slot_desc[return_slot];
      invariant[FIFO_GROUP] &= return_slot == return_pointer || (reserved[return_pointer] && slot_desc[return_pointer])
        || (!reserved[return_pointer] && slot_desc[return_pointer] && following(return_pointer) == read_pointer
          && reserve_pointer != return_pointer);
    end else if (return_pointer != reserve_pointer) begin
      invariant[FIFO_GROUP] &= following(return_pointer) == reserve_pointer && slot_desc[return_pointer]
        && (reserved[return_pointer] || reserved_count == '0);
      invariant[FIFO_GROUP] &= u_output.u_reader.issuing && u_output.u_reader.next_word == '0;
    end

    if (u_output.u_reader.issuing) begin
      invariant[FIFO_GROUP] &= u_output.u_reader.next_word <= u_output.u_reader.last_word;
    end else if (reserved_count != '0) begin
      invariant[FIFO_GROUP] &= !slot_desc[newest_slot] && slot_last[newest_slot];
    end

    // Slots in use run from the read pointer, and reads fill them in order. The newest are the reads
    // issued of the tile being issued, behind its descriptor.
    for (int s = 0; s < OUTPUT_SLOTS; s++) begin
      invariant[SLOT_GROUP+s] = reserved[s] == (offset[s] < reserved_count);
      invariant[SLOT_GROUP+s] &= reserved[s] || !filled[s];
      if (reserved[s]) begin
        invariant[SLOT_GROUP+s] &= !slot_desc[s] || !slot_last[s];
        invariant[SLOT_GROUP+s] &= !slot_desc[s] || filled[s];
        if (!slot_desc[s]) begin
          invariant[SLOT_GROUP+s] &= filled[s] == (unreturned_count == '0 || offset[s] < offset_return_slot);
        end
        if (slot_desc[s] && 5'(offset[s]) + 5'd1 < reserved_count) begin
          invariant[SLOT_GROUP+s] &= !slot_desc[following(4'(s))];
        end
        if (u_output.u_reader.issuing && 7'(offset[s]) + issued >= 7'(reserved_count)) begin
          invariant[SLOT_GROUP+s] &= !slot_desc[s] && !slot_last[s];
        end
        if (u_output.u_reader.issuing && 7'(offset[s]) + issued + 7'd1 == 7'(reserved_count)) begin
          invariant[SLOT_GROUP+s] &= slot_desc[s];
        end
      end
    end
  end

  // Each run proves one group, assuming all groups held in the cycle before. Together the runs
  // make one induction step, and no run leans on a group in the cycle it proves. Because every
  // tile is followed in some run, a released tile was not free in the cycle before either.
  logic invariant_held;

  always_ff @(posedge clk) begin
    invariant_held <= rst || (&invariant && !(release_valid && u_scheduler.tile_free[release_tile]));
  end

  always_comb begin
    assume (invariant_held);
    if (!rst) begin
      assert (CHECK < 0 ? &invariant : invariant[CHECK]);
    end
  end

  // a tile goes all the way round
  always_comb begin
    if (!rst) begin
      cover (where == AT_RELEASE);
    end
  end

endmodule
