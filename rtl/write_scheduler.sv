module write_scheduler
  import csi_pkg::*;
#(
  parameter int CONTEXTS = 16
) (
  input  logic                         clk,
  input  logic                         rst,
  input  logic [63:0]                  ts_value,

  input  logic [PORTS-1:0]             request_valid,
  input  request_t [PORTS-1:0]         request,
  output logic [PORTS-1:0]             request_ready,
  output logic [PORTS-1:0]             answer_valid,
  output logic [PORTS-1:0]             answer_drop,
  output logic [PORTS-1:0][2:0]        answer_bank,
  output logic [PORTS-1:0][7:0]        answer_row,

  input  context_cfg_t [CONTEXTS-1:0]  context_cfg,
  input  logic                         context_write,
  input  logic [4:0]                   context_write_id,
  output logic [CONTEXTS-1:0][15:0]    context_frame,
  output logic [CONTEXTS-1:0][15:0]    context_line,
  output logic                         tile_closed,
  output logic [4:0]                   tile_closed_context,
  output logic                         line_dropped,
  output logic [4:0]                   line_dropped_context,
  output port_events_t [PORTS-1:0]     port_events,
  output logic [5:0]                   free_tiles,

  output logic                         insert_valid,
  output logic [63:0]                  insert_key,
  output tile_desc_t                   insert_desc,
  input  logic                         release_valid,
  input  logic [4:0]                   release_tile
);

  localparam int SOURCES = PORTS + 1;
  localparam int WRITE_SOURCE = PORTS;

  typedef struct packed {
    logic [3:0]  vc;
    logic [15:0] field;
    logic        corrected;
    logic [3:0]  bytes;
    logic        crc_error;
    logic        truncated;
    logic        overflow;
    logic        ecc_error;
    logic        align_error;
    logic [7:0]  lost;
  } request_fields_t;

  typedef struct packed {
    logic [4:0]  tile;
    logic [6:0]  words;
    logic [11:0] offset;
    logic [3:0]  bytes;
    logic        trunc;
  } open_tile_t;

  // context state
  logic [CONTEXTS-1:0]           context_open;
  open_tile_t [CONTEXTS-1:0]     context_tile;
  logic [CONTEXTS-1:0]           context_corrected;
  logic [CONTEXTS-1:0]           context_seen;
  logic [CONTEXTS-1:0][63:0]     context_ts;
  logic [CONTEXTS-1:0][15:0]     context_number;
  logic [CONTEXTS-1:0][15:0]     context_lines;
  context_cfg_t [CONTEXTS-1:0]   config_copy;

  // port state
  logic [PORTS-1:0]              port_active;
  logic [PORTS-1:0]              port_drop;
  logic [PORTS-1:0][4:0]         port_context;
  logic [PORTS-1:0][11:0]        port_index;

  // tile pool
  logic [TILES-1:0]              tile_free;

  // timestamp input register
  logic [63:0] timestamp;

  always_ff @(posedge clk) begin
    timestamp <= ts_value;
  end

  // pending context write
  logic       write_pending;
  logic [4:0] write_pending_id;
  logic       write_granted;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pending <= 1'b0;
    end else if (context_write) begin
      write_pending <= 1'b1;
    end else if (write_granted) begin
      write_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (context_write) begin
      write_pending_id <= context_write_id;
    end
  end

  // A frame start or end that finds several open tiles closes one per pass and comes back
  // through the arbiter for the next, because the queue takes one insert per cycle.
  logic [PORTS-1:0]       replay_valid;
  logic [PORTS-1:0][3:0]  replay_vc;
  logic [PORTS-1:0]       replay_frame_end;
  logic [PORTS-1:0][15:0] replay_field;

  // Stage b reads the selected context's state for stage c without forwarding. Only a context
  // write can touch the context of a request beside it, so a write waits for the pipeline to
  // drain, goes ahead of the ports and passes through alone.
  logic               b_valid;
  logic               b_write;
  logic               c_valid;
  logic [PORTS-1:0]   port_valid;
  logic [PORTS-1:0]   port_after;
  logic [PORTS-1:0]   grant_after;
  logic [PORTS-1:0]   grant_any;
  logic [PORTS-1:0]   port_grant;
  logic [SOURCES-1:0] grant;

  assign port_valid = (request_valid | replay_valid) & {PORTS{!write_pending && !(b_valid && b_write)}};
  assign write_granted = write_pending && !b_valid;

  // round-robin between the ports
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      grant_after[p] = port_valid[p] && port_after[p] && !(|(port_valid & port_after & PORTS'((1 << p) - 1)));
      grant_any[p] = port_valid[p] && !(|(port_valid & PORTS'((1 << p) - 1)));
    end
    port_grant = (|(port_valid & port_after)) ? grant_after : grant_any;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      port_after <= '0;
    end else if (|port_valid) begin
      for (int p = 0; p < PORTS; p++) begin
        port_after[p] <= |(port_grant & PORTS'((1 << p) - 1));
      end
    end
  end

  assign grant = {write_granted, port_grant};
  assign request_ready = port_grant & ~replay_valid;

  // stage b, lookup
  logic        b_replay;
  logic [1:0]  b_port;
  request_t    b_request;
  logic [4:0]  b_write_id;
  request_t    granted_request;
  logic [1:0]  granted_port;

  request_t [PORTS-1:0] source_request;

  for (genvar p = 0; p < PORTS; p++) begin : gen_source
    request_t replay_request;

    always_comb begin
      replay_request = '0;
      replay_request.kind = REQUEST_SHORT;
      replay_request.vc = replay_vc[p];
      replay_request.dt = replay_frame_end[p] ? DT_FRAME_END : DT_FRAME_START;
      replay_request.field = replay_field[p];
    end

    assign source_request[p] = replay_valid[p] ? replay_request : request[p];
  end

  always_comb begin
    granted_port = '0;
    granted_request = '0;
    for (int p = 0; p < PORTS; p++) begin
      granted_port = granted_port | (2'(p) & {2{grant[p]}});
      granted_request = granted_request | (source_request[p] & {$bits(request_t){grant[p]}});
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      b_valid <= 1'b0;
    end else begin
      b_valid <= |grant;
    end
  end

  always_ff @(posedge clk) begin
    if (|grant) begin
      b_write <= grant[WRITE_SOURCE];
      b_replay <= |(grant[PORTS-1:0] & replay_valid);
      b_port <= granted_port;
      b_request <= granted_request;
      b_write_id <= write_pending_id;
    end
  end

  // Requests behind a context write look up the new configuration and those ahead the old one,
  // because the copy changes as the write passes this stage.
  for (genvar c = 0; c < CONTEXTS; c++) begin : gen_config
    always_ff @(posedge clk) begin
      if (rst) begin
        config_copy[c].enable <= 1'b0;
      end else if (b_valid && b_write && b_write_id == 5'(c)) begin
        config_copy[c] <= context_cfg[c];
      end
    end
  end

  logic [CONTEXTS-1:0] packet_match;
  logic [CONTEXTS-1:0] line_match;
  logic [CONTEXTS-1:0] line_first;
  logic [CONTEXTS-1:0] closing;
  logic [CONTEXTS-1:0] closing_first;
  logic [CONTEXTS-1:0] current_select;
  logic [CONTEXTS-1:0] write_select;
  logic [CONTEXTS-1:0] b_select;
  logic [4:0]          current_context;

  assign current_context = port_context[b_port];

  always_comb begin
    for (int c = 0; c < CONTEXTS; c++) begin
      packet_match[c] = config_copy[c].enable && config_copy[c].port == b_port && config_copy[c].vc == b_request.vc;
      line_match[c] = packet_match[c] && config_copy[c].dt == b_request.dt;
      closing[c] = packet_match[c] && context_open[c];
      current_select[c] = current_context == 5'(c);
      write_select[c] = b_write_id == 5'(c);
    end
  end

  always_comb begin
    for (int c = 0; c < CONTEXTS; c++) begin
      line_first[c] = line_match[c] && !(|(line_match & CONTEXTS'((64'd1 << c) - 64'd1)));
      closing_first[c] = closing[c] && !(|(closing & CONTEXTS'((64'd1 << c) - 64'd1)));
    end
  end

  always_comb begin
    if (b_write) begin
      b_select = write_select;
    end else if (b_request.kind == REQUEST_START) begin
      b_select = line_first;
    end else if (b_request.kind == REQUEST_SHORT) begin
      b_select = closing_first;
    end else begin
      b_select = current_select;
    end
  end

  // open tile read ahead
  logic b_open;
  logic b_full;

  assign b_open = |(b_select & context_open);

  always_comb begin
    b_full = 1'b0;
    for (int c = 0; c < CONTEXTS; c++) begin
      b_full = b_full | (context_tile[c].words[6] & current_select[c]);
    end
  end

  // stage c, context state
  logic                is_word;
  logic                is_start;
  logic                is_short;
  logic                is_end;
  logic                is_write;
  logic                frame_start;
  logic                frame_end;
  logic                c_replay;
  logic [1:0]          c_port;
  request_fields_t     c_request;
  logic [4:0]          c_write_id;
  logic [CONTEXTS-1:0] c_select;
  logic [CONTEXTS-1:0] c_match;
  logic                c_found;
  logic                c_open;
  logic                c_full;
  logic                c_active;
  logic                c_line;

  always_ff @(posedge clk) begin
    if (rst) begin
      c_valid <= 1'b0;
      is_word <= 1'b0;
      is_start <= 1'b0;
      is_short <= 1'b0;
      is_end <= 1'b0;
      is_write <= 1'b0;
      frame_start <= 1'b0;
      frame_end <= 1'b0;
    end else begin
      c_valid <= b_valid;
      is_word <= b_valid && !b_write && b_request.kind == REQUEST_WORD;
      is_start <= b_valid && !b_write && b_request.kind == REQUEST_START;
      is_short <= b_valid && !b_write && b_request.kind == REQUEST_SHORT;
      is_end <= b_valid && !b_write && b_request.kind == REQUEST_END;
      is_write <= b_valid && b_write;
      frame_start <= b_valid && !b_write && b_request.kind == REQUEST_SHORT && b_request.dt == DT_FRAME_START;
      frame_end <= b_valid && !b_write && b_request.kind == REQUEST_SHORT && b_request.dt == DT_FRAME_END;
    end
  end

  always_ff @(posedge clk) begin
    if (b_valid) begin
      c_replay <= b_replay;
      c_port <= b_port;
      c_request.vc <= b_request.vc;
      c_request.field <= b_request.field;
      c_request.corrected <= b_request.corrected;
      c_request.bytes <= b_request.bytes[3:0];
      c_request.crc_error <= b_request.crc_error;
      c_request.truncated <= b_request.truncated;
      c_request.overflow <= b_request.overflow;
      c_request.ecc_error <= b_request.ecc_error;
      c_request.align_error <= b_request.align_error;
      c_request.lost <= b_request.lost;
      c_write_id <= b_write_id;
      c_select <= b_select;
      c_match <= packet_match;
      c_found <= |line_match;
      c_open <= b_open;
      c_full <= b_full;
      c_active <= port_active[b_port];
      c_line <= port_active[b_port] && !port_drop[b_port];
    end
  end

  // selected context
  open_tile_t  selected_tile;
  logic        selected_corrected;
  logic        selected_seen;
  logic [63:0] selected_ts;
  logic [15:0] selected_number;
  logic [15:0] selected_lines;
  logic [4:0]  selected_context;

  always_comb begin
    selected_tile = '0;
    selected_corrected = 1'b0;
    selected_seen = 1'b0;
    selected_ts = '0;
    selected_number = '0;
    selected_lines = '0;
    selected_context = '0;
    for (int c = 0; c < CONTEXTS; c++) begin
      selected_tile = selected_tile | (context_tile[c] & {$bits(open_tile_t){c_select[c]}});
      selected_corrected = selected_corrected | (context_corrected[c] & c_select[c]);
      selected_seen = selected_seen | (context_seen[c] & c_select[c]);
      selected_ts = selected_ts | (context_ts[c] & {64{c_select[c]}});
      selected_number = selected_number | (context_number[c] & {16{c_select[c]}});
      selected_lines = selected_lines | (context_lines[c] & {16{c_select[c]}});
      selected_context = selected_context | (5'(c) & {5{c_select[c]}});
    end
  end

  // lowest free tile
  logic [TILES-1:0] free_first;
  logic [4:0]       free_tile;

  always_comb begin
    free_tile = '0;
    for (int t = 0; t < TILES; t++) begin
      free_first[t] = tile_free[t] && !(|(tile_free & TILES'((64'd1 << t) - 64'd1)));
      free_tile = free_tile | (5'(t) & {5{free_first[t]}});
    end
  end

  // word handling
  logic word_taken;
  logic tile_needed;
  logic word_append;
  logic word_allocate;
  logic word_pool_empty;

  assign word_taken = is_word && c_line;
  assign tile_needed = !c_open || c_full;
  assign word_append = word_taken && !tile_needed;
  assign word_allocate = word_taken && tile_needed && (|tile_free);
  assign word_pool_empty = word_taken && tile_needed && !(|tile_free);

  // closes, at most one per cycle
  logic       end_taken;
  logic       close_full;
  logic       close_end;
  logic       close_short;
  logic       close_write;
  logic       close;
  logic [CONTEXTS-1:0] still_open;
  logic       replay;

  assign end_taken = is_end && c_active;
  assign close_full = word_allocate && c_open;
  assign close_end = end_taken && c_open;
  assign close_short = (frame_start || frame_end) && c_open;
  assign close_write = is_write && c_open;
  assign close = close_full || close_end || close_short || close_write;
  assign still_open = c_match & context_open & ~c_select;
  assign replay = (frame_start || frame_end) && (|still_open);

  // frame start sampling
  logic [CONTEXTS-1:0] frame_update;

  // Every pass samples all contexts of the packet except those still to close, so the
  // contexts of one frame start end with the same timestamp.
  assign frame_update = {CONTEXTS{frame_start}} & c_match & (~context_open | c_select);

  // context state update
  for (genvar c = 0; c < CONTEXTS; c++) begin : gen_context
    logic selected;

    assign selected = c_select[c];

    always_ff @(posedge clk) begin
      if (rst) begin
        context_open[c] <= 1'b0;
      end else if (selected && word_allocate) begin
        context_open[c] <= 1'b1;
      end else if (selected && (end_taken || close_short || is_write)) begin
        context_open[c] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (selected && word_allocate) begin
        context_tile[c].tile <= free_tile;
        context_tile[c].offset <= port_index[c_port];
      end
      if (selected && (word_allocate || word_append)) begin
        context_tile[c].words <= word_allocate ? 7'd1 : selected_tile.words + 7'd1;
        context_tile[c].bytes <= c_request.bytes;
      end
      if (selected && (word_allocate || word_pool_empty)) begin
        context_tile[c].trunc <= word_pool_empty;
      end
      if (selected && is_start) begin
        context_corrected[c] <= c_request.corrected;
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        context_seen[c] <= 1'b0;
      end else if (frame_update[c]) begin
        context_seen[c] <= 1'b1;
      end else if (selected && is_write) begin
        context_seen[c] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (frame_update[c]) begin
        context_ts[c] <= timestamp;
        context_number[c] <= c_request.field;
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        context_lines[c] <= '0;
      end else if (frame_update[c] || (selected && is_write)) begin
        context_lines[c] <= '0;
      end else if (selected && end_taken) begin
        context_lines[c] <= selected_lines + 16'd1;
      end
    end

    assign context_frame[c] = context_seen[c] ? context_number[c] : '0;
    assign context_line[c] = context_lines[c];
  end

  // port state update
  for (genvar p = 0; p < PORTS; p++) begin : gen_port
    logic here;
    logic detach;

    assign here = c_port == 2'(p);
    assign detach = is_write && port_context[p] == c_write_id;

    always_ff @(posedge clk) begin
      if (rst) begin
        port_active[p] <= 1'b0;
        port_drop[p] <= 1'b0;
        port_context[p] <= '0;
      end else if (here && is_start) begin
        port_active[p] <= c_found;
        port_drop[p] <= 1'b0;
        port_context[p] <= selected_context;
      end else if ((here && is_end) || detach) begin
        port_active[p] <= 1'b0;
        port_drop[p] <= 1'b0;
      end else if (here && word_pool_empty) begin
        port_drop[p] <= 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (here && is_start) begin
        port_index[p] <= '0;
      end else if (here && word_taken) begin
        port_index[p] <= port_index[p] + 12'd1;
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        replay_valid[p] <= 1'b0;
      end else if (here && replay) begin
        replay_valid[p] <= 1'b1;
      end else if (grant[p]) begin
        replay_valid[p] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (here && replay) begin
        replay_vc[p] <= c_request.vc;
        replay_frame_end[p] <= frame_end;
        replay_field[p] <= c_request.field;
      end
    end
  end

  // tile pool
  logic [TILES-1:0] allocated;
  logic [TILES-1:0] released;

  assign allocated = {TILES{word_allocate}} & free_first;
  assign released = {TILES{release_valid}} & (TILES'(1) << release_tile);

  always_ff @(posedge clk) begin
    if (rst) begin
      tile_free <= '1;
      free_tiles <= 6'(TILES);
    end else begin
      tile_free <= (tile_free & ~allocated) | released;
      free_tiles <= free_tiles + 6'(release_valid) - 6'(word_allocate);
    end
  end

  // answers to the ports
  logic answer;

  assign answer = c_valid && !is_write && !replay;

  for (genvar p = 0; p < PORTS; p++) begin : gen_answer
    logic here;

    assign here = c_port == 2'(p);

    always_ff @(posedge clk) begin
      if (rst) begin
        answer_valid[p] <= 1'b0;
        answer_drop[p] <= 1'b0;
        answer_bank[p] <= '0;
        answer_row[p] <= '0;
      end else begin
        answer_valid[p] <= here && answer;
        if (here && is_word) begin
          answer_drop[p] <= !(word_append || word_allocate);
          answer_bank[p] <= word_allocate ? free_tile[4:2] : selected_tile.tile[4:2];
          answer_row[p] <= word_allocate ? {free_tile[1:0], 6'd0} : {selected_tile.tile[1:0], selected_tile.words[5:0]};
        end
      end
    end
  end

  // events
  logic [8:0] overflows;

  assign overflows = 9'(c_request.overflow && c_request.truncated) + 9'(c_request.lost);

  for (genvar p = 0; p < PORTS; p++) begin : gen_events
    logic here;
    logic packet;

    assign here = c_port == 2'(p);
    assign packet = is_start || (is_short && !c_replay);

    always_ff @(posedge clk) begin
      if (rst) begin
        port_events[p] <= '0;
      end else begin
        port_events[p].packet <= here && packet;
        port_events[p].corrected <= here && packet && c_request.corrected;
        port_events[p].unmatched <= here && is_start && !c_found;
        port_events[p].crc_error <= here && is_end && c_request.crc_error;
        port_events[p].ecc_error <= here && is_end && c_request.ecc_error;
        port_events[p].align_error <= here && is_end && c_request.align_error;
        port_events[p].overflows <= (here && is_end) ? overflows : '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      line_dropped <= 1'b0;
    end else begin
      line_dropped <= word_pool_empty;
    end
  end

  always_ff @(posedge clk) begin
    if (word_pool_empty) begin
      line_dropped_context <= selected_context;
    end
  end

  // queue insert
  tile_flags_t flags;

  always_comb begin
    flags.nofs = !selected_seen;
    flags.ovf = is_end && c_request.overflow;
    flags.forced = frame_start || is_write;
    flags.corr = selected_corrected;
    flags.trunc = selected_tile.trunc || (is_end && c_request.truncated);
    flags.crc = is_end && c_request.crc_error;
    flags.line_end = is_end;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      insert_valid <= 1'b0;
    end else begin
      insert_valid <= close;
    end
  end

  // The descriptor follows every request and insert_valid marks the closes, because the close
  // decision is too late in the cycle to enable 130 flops. A tile without a frame start is keyed
  // with the time it closes, so it queues behind its own context's earlier tiles.
  always_ff @(posedge clk) begin
    if (c_valid) begin
      insert_key <= selected_seen ? selected_ts : timestamp;
      insert_desc.context_id <= selected_context;
      insert_desc.tile <= selected_tile.tile;
      insert_desc.frame <= selected_seen ? selected_number : '0;
      insert_desc.line <= selected_lines;
      insert_desc.offset <= selected_tile.offset;
      insert_desc.words <= selected_tile.words;
      insert_desc.bytes <= selected_tile.bytes;
      insert_desc.flags <= flags;
    end
  end

  assign tile_closed = insert_valid;
  assign tile_closed_context = insert_desc.context_id;

  // hazards
  assert property (@(posedge clk) disable iff (rst) $countones({close_full, close_end, close_short, close_write}) <= 1);
  assert property (@(posedge clk) disable iff (rst) (allocated & ~tile_free) == '0 && $countones(allocated) <= 1);
  assert property (@(posedge clk) disable iff (rst) !release_valid || !tile_free[release_tile]);
  assert property (@(posedge clk) disable iff (rst) (allocated & released) == '0);
  assert property (@(posedge clk) disable iff (rst) (request_valid & replay_valid) == '0);
  assert property (@(posedge clk) disable iff (rst) !(context_write && write_pending && !write_granted));
  assert property (@(posedge clk) disable iff (rst) !(is_start && c_found && c_open));
  assert property (@(posedge clk) disable iff (rst) !(b_valid && c_valid && (b_write || is_write)));

endmodule
