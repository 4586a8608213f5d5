`timescale 1ns/1ps

`ifdef CLEAR_ORDER_CHECK
`include "clear_order_check.svh"
`endif

module csi_capture_tb;
  import csi_tb_pkg::*;

  // run control
  string test_name = "workload";
  int seed = 1;
  int errors = 0;
  int test_errors = 0;
  real deadline_ns = 200000.0;
  int contexts = 16;
  bit verbose = 0;

  // inputs change a little after the edge, as they would from real flops; a drive at the edge itself
  // would race the design's flops in Verilator's timing scheduler
  localparam real AHB_LAUNCH = 0.2;
  localparam real LANE_LAUNCH = 0.3;

  // clocks
  real core_period = 0.8889;
  real byte_period [4] = '{3.2, 3.2, 3.2, 3.2};
  real hclk_period = 2.5;
  bit byte_running [4] = '{1, 1, 1, 1};
  bit clocks_go = 0;

  logic clk_core = 0;
  logic hclk = 0;
  logic rx_byteclk [4] = '{0, 0, 0, 0};

  // resets and stimulus
  logic core_rst_n = 0;
  logic hresetn = 0;
  logic rx_rst_n [4] = '{0, 0, 0, 0};
  logic [31:0] rx_data [4];
  logic [3:0] rx_valid [4] = '{4'h0, 4'h0, 4'h0, 4'h0};
  logic [63:0] ts_value = 64'h0;
  logic out_ready = 1'b1;

  logic hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0] htrans = 2'b00;
  logic hwrite = 1'b0;
  logic [2:0] hsize = 3'd2;
  logic [31:0] hwdata = '0;
  wire hready;

  wire out_valid;
  wire [127:0] out_data;
  wire [4:0] out_tag;
  wire out_desc;
  wire out_last;
  wire [31:0] hrdata;
  wire hreadyout;
  wire hresp;
  wire irq;
  wire [15:0] scan_out;

  assign hready = hreadyout;

  csi_capture dut (
    .clk_core    (clk_core),
    .core_rst_n  (core_rst_n),
    .rx_byteclk0 (rx_byteclk[0]),
    .rx0_rst_n   (rx_rst_n[0]),
    .rx0_data    (rx_data[0]),
    .rx0_valid   (rx_valid[0]),
    .rx_byteclk1 (rx_byteclk[1]),
    .rx1_rst_n   (rx_rst_n[1]),
    .rx1_data    (rx_data[1]),
    .rx1_valid   (rx_valid[1]),
    .rx_byteclk2 (rx_byteclk[2]),
    .rx2_rst_n   (rx_rst_n[2]),
    .rx2_data    (rx_data[2]),
    .rx2_valid   (rx_valid[2]),
    .rx_byteclk3 (rx_byteclk[3]),
    .rx3_rst_n   (rx_rst_n[3]),
    .rx3_data    (rx_data[3]),
    .rx3_valid   (rx_valid[3]),
    .out_valid   (out_valid),
    .out_ready   (out_ready),
    .out_data    (out_data),
    .out_tag     (out_tag),
    .out_desc    (out_desc),
    .out_last    (out_last),
    .ts_value    (ts_value),
    .hclk        (hclk),
    .hresetn     (hresetn),
    .hsel        (hsel),
    .haddr       (haddr),
    .htrans      (htrans),
    .hwrite      (hwrite),
    .hsize       (hsize),
    .hwdata      (hwdata),
    .hready      (hready),
    .hrdata      (hrdata),
    .hreadyout   (hreadyout),
    .hresp       (hresp),
    .irq         (irq),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (16'h0),
    .scan_out    (scan_out)
  );

  function automatic void fail(string message);
    errors++;
    test_errors++;
    if (test_errors <= 40) begin
      $display("ERROR %0.3f ns test=%s: %s", $realtime, test_name, message);
    end
  endfunction

  task automatic finish_bench();
    $display("FIGURE cycles %0d", core_cycles);
`ifdef CLEAR_ORDER_CHECK
    $display("clear order checked on %0d buffer sides, %0d requests dropped, %0d of them after a nonzero pointer",
             clear_order_pkg::sides, clear_order_pkg::drops, clear_order_pkg::nonzero_drops);
    if (clear_order_pkg::sides != 8) begin
      fail($sformatf("the clear order check is bound to %0d buffer sides, not 8", clear_order_pkg::sides));
    end
`endif
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // clock generation; each edge is placed on an absolute time so that rounding does not drift
  initial begin : core_clock
    real next_edge;
    wait (clocks_go);
    #($urandom_range(999) * 0.001);
    next_edge = $realtime;
    forever begin
      clk_core = 1'b1;
      next_edge = next_edge + core_period / 2.0;
      #(next_edge - $realtime);
      clk_core = 1'b0;
      next_edge = next_edge + core_period / 2.0;
      #(next_edge - $realtime);
    end
  end

  initial begin : register_clock
    real next_edge;
    wait (clocks_go);
    #($urandom_range(2499) * 0.001);
    next_edge = $realtime;
    forever begin
      hclk = 1'b1;
      next_edge = next_edge + hclk_period / 2.0;
      #(next_edge - $realtime);
      hclk = 1'b0;
      next_edge = next_edge + hclk_period / 2.0;
      #(next_edge - $realtime);
    end
  end

  for (genvar p = 0; p < 4; p++) begin : byte_clocks
    initial begin
      real next_edge;
      wait (clocks_go);
      #($urandom_range(3199) * 0.001);
      next_edge = $realtime;
      forever begin
        if (!byte_running[p]) begin
          wait (byte_running[p]);
          next_edge = $realtime;
        end
        rx_byteclk[p] = 1'b1;
        next_edge = next_edge + byte_period[p] / 2.0;
        #(next_edge - $realtime);
        rx_byteclk[p] = 1'b0;
        next_edge = next_edge + byte_period[p] / 2.0;
        #(next_edge - $realtime);
      end
    end
  end

  // timestamp counts core cycles from a base just below the carry into bit 63, so keys on
  // both sides of it differ in every bit above 15; a test can hold it at a chosen key instead
  longint unsigned core_cycles = 0;
  bit ts_held = 0;
  logic [63:0] ts_hold_value = '0;
  always @(posedge clk_core) begin
    ts_value <= ts_held ? ts_hold_value : ts_value + 64'd1;
    core_cycles <= core_cycles + 1;
  end

  initial begin : watchdog
    forever begin
      #1000;
      if ($realtime > deadline_ns) begin
        fail($sformatf("watchdog: run exceeded %0.0f ns", deadline_ns));
        finish_bench();
      end
    end
  end

  // context mirror and predictor

  int config_value [MAX_CONTEXTS];
  bit fs_seen [MAX_CONTEXTS];
  int frame_number [MAX_CONTEXTS];
  int frame_id [MAX_CONTEXTS];
  int line_low [MAX_CONTEXTS];
  int line_high [MAX_CONTEXTS];
  int pending [MAX_CONTEXTS][$];
  line_t lines [$];
  longint line_end_ps [$];

  int expected_port [4][7];
  int expected_tiles [MAX_CONTEXTS];
  int expected_drops [MAX_CONTEXTS];
  int expected_irq = 0;
  bit port_exact [4] = '{1, 1, 1, 1};
  bit context_exact = 1;
  int sent_packets [4] = '{0, 0, 0, 0};

  bit pool_hold = 0;
  int pool_free = TILES;

  logic [63:0] fs_low [int];
  logic [63:0] fs_seen_ts [int];
  logic [63:0] fs_exact_ts [int];
  int next_fs_id = 1;

  function automatic bit context_enabled(int c);
    return config_value[c][0];
  endfunction

  function automatic int context_port(int c);
    return (config_value[c] >> 4) & 3;
  endfunction

  function automatic int context_vc(int c);
    return (config_value[c] >> 8) & 15;
  endfunction

  function automatic int context_dt(int c);
    return (config_value[c] >> 16) & 'h3F;
  endfunction

  function automatic void apply_config(int c, int value);
    bit was_enabled;
    was_enabled = context_enabled(c);
    config_value[c] = value & 'h3F0F31;
    if (value[0] && !was_enabled) begin
      fs_seen[c] = 0;
      frame_number[c] = 0;
      frame_id[c] = -1;
    end
  endfunction

  function automatic void predict_core_reset();
    for (int c = 0; c < MAX_CONTEXTS; c++) begin
      config_value[c] = 0;
      fs_seen[c] = 0;
      frame_number[c] = 0;
      frame_id[c] = -1;
      line_low[c] = 0;
      line_high[c] = 0;
      expected_tiles[c] = 0;
      expected_drops[c] = 0;
    end
    for (int p = 0; p < 4; p++) begin
      for (int k = 0; k < 7; k++) begin
        expected_port[p][k] = 0;
      end
    end
    expected_irq = 0;
  endfunction

  // burst bytes as they appear on the lanes
  function automatic void build_stream(packet_t packet, ref byte unsigned stream [], output int length);
    int header;
    int full;
    int crc;
    header = header_word(packet.vc, packet.dt, packet.wc) ^ packet.header_xor;
    full = (packet.dt >= 'h10) ? packet.wc + 6 : 4;
    stream = new[full];
    for (int i = 0; i < 4; i++) begin
      stream[i] = 8'(header >> (8 * i));
    end
    if (packet.dt >= 'h10) begin
      crc = 'hFFFF;
      for (int i = 0; i < packet.wc; i++) begin
        stream[4 + i] = 8'(payload_byte(packet.seq, i));
        crc = crc_step(crc, stream[4 + i]);
      end
      crc = crc ^ packet.crc_xor;
      stream[4 + packet.wc] = 8'(crc);
      stream[5 + packet.wc] = 8'(crc >> 8);
    end
    length = full;
    if (packet.send_bytes >= 0 && packet.send_bytes < full) begin
      length = packet.send_bytes;
    end
  endfunction

  function automatic int predict_packet(packet_t packet, ref byte unsigned stream [], input int sent);
    int status;
    int vc;
    int dt;
    int wc;
    int header;
    int received;
    int words;
    int target;
    int tiles_needed;
    bit truncated;
    bit crc_error;
    bit dropped;
    int crc;
    line_t entry;
    int p;
    int length;
    p = packet.port;
    length = sent;

    // a one-cycle burst on lanes that cannot start a header is an alignment error, and no packet
    if (packet.stray_lanes != 0) begin
      expected_port[p][PORT_ALIGN]++;
      expected_irq |= IRQ_ALIGN;
      return -1;
    end
    sent_packets[p]++;
    if (packet.align != ALIGN_NONE) begin
      expected_port[p][PORT_ALIGN]++;
      expected_irq |= IRQ_ALIGN;
      if ((packet.align & 3) != ALIGN_MIDDLE) begin
        return -1;
      end

      // the words before the gap left as a packet cut short; the rest is dropped
      length = 4 * ALIGN_MIDDLE_BYTE;
      packet.mode = MODE_PREFIX;
    end
    header = {stream[3], stream[2], stream[1], stream[0]};
    decode_header(header, status, vc, dt, wc);
    if (status == 2) begin
      expected_port[p][PORT_ECC_ERRORS]++;
      expected_irq |= IRQ_ECC;
      return -1;
    end
    expected_port[p][PORT_PACKETS]++;
    if (status == 1) begin
      expected_port[p][PORT_CORRECTED]++;
    end
    if (dt < 'h10) begin
      for (int c = 0; c < contexts; c++) begin
        if (context_enabled(c) && context_port(c) == p && context_vc(c) == vc && dt == 0) begin
          fs_seen[c] = 1;
          frame_number[c] = wc;
          frame_id[c] = packet.fs_id;
          line_low[c] = 0;
          line_high[c] = 0;
        end
      end
      return -1;
    end
    received = length - 4;
    if (received > wc) begin
      received = wc;
    end
    truncated = length < wc + 6;
    crc_error = 0;
    if (!truncated) begin
      crc = 'hFFFF;
      for (int i = 0; i < wc; i++) begin
        crc = crc_step(crc, stream[4 + i]);
      end
      crc_error = crc != int'({stream[5 + wc], stream[4 + wc]});
    end
    if (crc_error) begin
      expected_port[p][PORT_CRC_ERRORS]++;
      expected_irq |= IRQ_CRC;
    end
    target = -1;
    for (int c = contexts - 1; c >= 0; c--) begin
      if (context_enabled(c) && context_port(c) == p && context_vc(c) == vc && context_dt(c) == dt) begin
        target = c;
      end
    end
    if (target < 0) begin
      expected_port[p][PORT_UNMATCHED]++;
      expected_irq |= IRQ_UNMATCHED;
      return -1;
    end
    words = (received + 15) / 16;
    entry.words = words;
    dropped = 0;
    if (pool_hold && words > 0) begin
      tiles_needed = (words + TILE_WORDS - 1) / TILE_WORDS;
      if (tiles_needed > pool_free) begin
        dropped = 1;
        entry.words = pool_free * TILE_WORDS;
        tiles_needed = pool_free;
      end
      pool_free = pool_free - tiles_needed;
    end
    if (dropped) begin
      expected_drops[target]++;
      expected_irq |= IRQ_POOL;
    end
    entry.seq = packet.seq;
    entry.port = p;
    entry.received = received;
    entry.line_low = line_low[target];
    entry.line_high = line_high[target];
    entry.fs_id = fs_seen[target] ? frame_id[target] : -1;
    entry.frame = fs_seen[target] ? frame_number[target] : 0;
    entry.nofs = !fs_seen[target];
    entry.corr = status == 1;
    entry.crc = crc_error;
    entry.trunc = truncated || dropped;
    entry.mode = packet.mode;
    entry.next_word = 0;
    entry.tiles = 0;
    entry.ended = 0;
    expected_tiles[target] += (entry.words + TILE_WORDS - 1) / TILE_WORDS;
    if (packet.mode != MODE_EXACT) begin
      context_exact = 0;
    end
    line_high[target]++;
    if (packet.mode == MODE_EXACT) begin
      line_low[target]++;
    end
    lines.push_back(entry);
    line_end_ps.push_back(0);
    pending[target].push_back(lines.size() - 1);
    return lines.size() - 1;
  endfunction

  // widen what a disturbance may have done to every line of a port still in flight
  function automatic void disturb_port(int p, longint window_ps, int mode);
    longint now_ps;
    now_ps = longint'($realtime * 1000.0);
    for (int c = 0; c < MAX_CONTEXTS; c++) begin
      foreach (pending[c][k]) begin
        int index;
        index = pending[c][k];
        if (lines[index].port == p && !lines[index].ended && lines[index].mode < mode &&
            (line_end_ps[index] == 0 || line_end_ps[index] > now_ps - window_ps)) begin
          lines[index].mode = mode;
          context_exact = 0;

          // the line may vanish, so later lines of its frame may count one lower
          for (int later = k + 1; later < pending[c].size(); later++) begin
            if (lines[pending[c][later]].fs_id == lines[index].fs_id) begin
              lines[pending[c][later]].line_low--;
            end
          end
          if (frame_id[c] == lines[index].fs_id) begin
            line_low[c]--;
          end
        end
      end
    end
  endfunction

  function automatic void loosen_all();
    for (int c = 0; c < MAX_CONTEXTS; c++) begin
      foreach (pending[c][k]) begin
        lines[pending[c][k]].mode = MODE_LOOSE;
      end
    end
    context_exact = 0;
  endfunction

  function automatic void purge_all();
    for (int c = 0; c < MAX_CONTEXTS; c++) begin
      pending[c].delete();
    end
  endfunction

  // lane drivers

  packet_t port_queue [4][$];
  bit port_active [4];
  bit port_abort [4];
  bit port_long [4];
  int port_cycle [4];
  int port_cycles [4];
  int port_idle [4] = '{100, 100, 100, 100};
  int port_record [4];
  int packet_count [4] = '{0, 0, 0, 0};
  real grace_until [4] = '{0.0, 0.0, 0.0, 0.0};

  function automatic packet_t new_packet(int p, int vc, int dt, int wc);
    packet_t packet;
    packet_count[p]++;
    packet.port = p;
    packet.vc = vc;
    packet.dt = dt;
    packet.wc = wc;
    packet.seq = (p << 12) | (packet_count[p] & 'hFFF);
    packet.header_xor = 0;
    packet.crc_xor = 0;
    packet.send_bytes = -1;
    for (int lane = 0; lane < 4; lane++) begin
      packet.skew[lane] = 0;
    end
    packet.gap = 4;
    packet.align = ALIGN_NONE;
    packet.fs_id = 0;
    packet.mode = MODE_EXACT;
    packet.stray_lanes = 0;
    if (dt == 0) begin
      packet.fs_id = next_fs_id;
      next_fs_id++;
    end
    return packet;
  endfunction

  function automatic bit port_idle_now(int p);
    return port_queue[p].size() == 0 && !port_active[p];
  endfunction

  for (genvar p = 0; p < 4; p++) begin : lane_drivers
    initial begin
      packet_t packet;
      byte unsigned stream [];
      int length;
      int start [4];
      int count [4];
      int fault_kind;
      int fault_lane;
      rx_data[p] = '0;
      forever begin
        @(posedge rx_byteclk[p]);
        #(LANE_LAUNCH);
        if (port_active[p] && port_abort[p]) begin
          port_active[p] = 0;
          port_idle[p] = 0;
        end
        port_abort[p] = 0;
        if (!port_active[p] && port_queue[p].size() > 0 && port_idle[p] >= port_queue[p][0].gap) begin
          packet = port_queue[p].pop_front();
          build_stream(packet, stream, length);
          for (int lane = 0; lane < 4; lane++) begin
            start[lane] = packet.skew[lane];
            count[lane] = (length - lane + 3) / 4;
            if (packet.stray_lanes != 0) begin
              start[lane] = 0;
              count[lane] = (packet.stray_lanes >> lane) & 1;
            end
          end
          fault_kind = packet.align & 3;
          fault_lane = packet.align >> 2;
          if (fault_kind == ALIGN_FIFTH_BYTE || fault_kind == ALIGN_RERISE) begin
            for (int lane = 0; lane < 4; lane++) begin
              start[lane] = (lane == fault_lane) ? 0 : ((fault_kind == ALIGN_FIFTH_BYTE) ? 5 : 3);
            end
          end
          port_cycles[p] = 0;
          for (int lane = 0; lane < 4; lane++) begin
            int last;
            last = start[lane] + count[lane];
            if ((fault_kind == ALIGN_RERISE || fault_kind == ALIGN_MIDDLE) && lane == fault_lane) begin
              last++;
            end
            if (last > port_cycles[p]) begin
              port_cycles[p] = last;
            end
          end
          if ($realtime < grace_until[p] && packet.mode < MODE_WHOLE_OR_NONE) begin
            packet.mode = MODE_WHOLE_OR_NONE;
          end
          port_record[p] = predict_packet(packet, stream, length);
          if (verbose) begin
            $display("%0.3f port %0d burst seq %h vc %0d dt %h wc %0d bytes %0d mode %0d record %0d", $realtime, p, packet.seq,
                     packet.vc, packet.dt, packet.wc, length, packet.mode, port_record[p]);
          end
          port_long[p] = packet.dt >= 'h10;
          port_cycle[p] = 0;
          port_active[p] = 1;
        end
        if (port_active[p]) begin
          logic [3:0] valid;
          logic [31:0] data;
          valid = '0;
          data = $urandom();
          for (int lane = 0; lane < 4; lane++) begin
            int index;
            index = port_cycle[p] - start[lane];
            if (fault_kind == ALIGN_RERISE && lane == fault_lane) begin
              index = (port_cycle[p] == 0) ? 0 : ((port_cycle[p] == 1) ? -1 : port_cycle[p] - 1);
            end
            if (fault_kind == ALIGN_MIDDLE && lane == fault_lane && index >= ALIGN_MIDDLE_BYTE) begin
              index = (index == ALIGN_MIDDLE_BYTE) ? -1 : index - 1;
            end
            if (index >= 0 && index < count[lane]) begin
              valid[lane] = 1'b1;
              data[8*lane +: 8] = stream[4 * index + lane];
            end
          end
          rx_valid[p] = valid;
          rx_data[p] = data;
          port_cycle[p]++;
          if (port_cycle[p] >= port_cycles[p]) begin
            port_active[p] = 0;
            port_idle[p] = 0;
            if (packet.dt == 0) begin
              fs_low[packet.fs_id] = ts_value;
            end
            if (port_record[p] >= 0) begin
              line_end_ps[port_record[p]] = longint'($realtime * 1000.0);
            end
          end
        end else begin
          rx_valid[p] = 4'h0;
          rx_data[p] = $urandom();
          if (port_idle[p] < 1000000) begin
            port_idle[p]++;
          end
        end
      end
    end
  end

  task automatic wait_ports_idle(int mask);
    for (int p = 0; p < 4; p++) begin
      if (mask[p]) begin
        while (!port_idle_now(p) || port_idle[p] < 2) begin
          @(posedge rx_byteclk[p]);
        end
      end
    end
  endtask

  // output monitor, scoreboard and out_ready policy

  localparam int OUT_READY = 0;
  localparam int OUT_HOLD = 1;
  localparam int OUT_RANDOM = 2;
  localparam int OUT_SWEEP = 3;

  int out_mode = OUT_READY;
  int out_percent = 100;
  int sweep_tiles = 0;
  int sweep_last_drop = -1;

  bit tile_open = 0;
  int tile_tag;
  descriptor_t tile_desc;
  logic [127:0] tile_beats [$];
  logic [63:0] tile_ts_now;
  bit stalled = 0;
  logic [127:0] stalled_data;
  logic [4:0] stalled_tag;
  logic stalled_desc;
  logic stalled_last;
  int reset_quiet = 0;
  int core_low_cycles = 0;
  int tiles_seen = 0;
  int ovf_tiles = 0;
  int ovf_lines [4] = '{0, 0, 0, 0};
  int crc_lines [4] = '{0, 0, 0, 0};
  int data_beats = 0;

  int sort_left = 0;
  int sort_skip = 0;
  bit sort_started = 0;
  logic [63:0] sort_last;
  int order_context [$];
  logic [63:0] order_key [$];

  bit measuring = 0;
  longint measure_start = 0;
  longint measure_beats = 0;
  longint first_beat_cycle = -1;

  // expected tiles of a directed case, per context
  bit case_loaded = 0;
  int case_tiles [MAX_CONTEXTS][$];
  logic [31:0] case_words [0:65535];

  function automatic descriptor_t unpack_descriptor(logic [127:0] beat);
    descriptor_t d;
    d.ts = beat[63:0];
    d.frame = int'(beat[79:64]);
    d.line = int'(beat[95:80]);
    d.offset = int'(beat[107:96]);
    d.words = int'(beat[114:108]);
    d.bytes = int'(beat[118:115]);
    d.flags = int'(beat[125:119]);
    d.seq = 0;
    return d;
  endfunction

  function automatic string describe(int c, descriptor_t d);
    return $sformatf("ctx %0d frame %0d line %0d offset %0d words %0d bytes %0d flags %02h ts %h",
                     c, d.frame, d.line, d.offset, d.words, d.bytes, d.flags, d.ts);
  endfunction

  function automatic bit tile_matches(int index, descriptor_t d, logic [127:0] first_beat);
    int available;
    int count;
    logic [127:0] mask;
    available = (lines[index].received + 15) / 16;
    if (d.offset >= available) begin
      return 0;
    end
    count = lines[index].received - 16 * d.offset;
    if (count > 16) begin
      count = 16;
    end
    if (d.words == 1 && d.bytes != 0 && d.bytes < count) begin
      count = d.bytes;
    end
    mask = '0;
    for (int i = 0; i < count; i++) begin
      mask[8*i +: 8] = 8'hFF;
    end
    return (first_beat & mask) == payload_word(lines[index].seq, d.offset, count);
  endfunction

  // a line seen at number n bounds the numbers of the later lines of its frame
  function automatic void narrow_lines(int c, int number, int fs_id);
    int certain;
    int possible;
    certain = 0;
    possible = 0;
    for (int k = 1; k < pending[c].size(); k++) begin
      int index;
      index = pending[c][k];
      if (lines[index].fs_id != fs_id) begin
        break;
      end
      if (lines[index].line_low < number + 1 + certain) begin
        lines[index].line_low = number + 1 + certain;
      end
      if (lines[index].line_high > number + 1 + possible) begin
        lines[index].line_high = number + 1 + possible;
      end
      possible++;
      if (lines[index].mode == MODE_EXACT) begin
        certain++;
      end
    end
  endfunction

  function automatic bit skippable(int index);
    case (lines[index].mode)
      MODE_EXACT: return lines[index].words == 0;
      MODE_LOOSE: return 1;
      default: return lines[index].next_word == 0;
    endcase
  endfunction

  function automatic void check_against_case(int c, descriptor_t d, int seq);
    int base;
    int fs;
    if (case_tiles[c].size() == 0) begin
      fail($sformatf("model expects no further tile: %s", describe(c, d)));
      return;
    end
    base = case_tiles[c].pop_front();
    fs = int'(case_words[base + 7] & 32'hFFFF);
    if (d.frame != int'(case_words[base + 1]) || d.line != int'(case_words[base + 2]) ||
        d.offset != int'(case_words[base + 3]) || d.words != int'(case_words[base + 4]) ||
        d.bytes != int'(case_words[base + 5]) || d.flags != int'(case_words[base + 6]) ||
        seq != int'(case_words[base + 7] >> 16)) begin
      fail($sformatf("tile differs from the model: got %s seq %h, model frame %0d line %0d offset %0d words %0d bytes %0d flags %02h seq %h",
                     describe(c, d), seq, case_words[base + 1], case_words[base + 2], case_words[base + 3],
                     case_words[base + 4], case_words[base + 5], case_words[base + 6], case_words[base + 7] >> 16));
    end
    if (fs == 'hFFFF && (d.flags & FLAG_NOFS) == 0) begin
      fail($sformatf("model expects nofs: %s", describe(c, d)));
    end
  endfunction

  function automatic void check_tile(int c, descriptor_t d, logic [63:0] ts_now);
    int found;
    int index;
    int last;
    int expected_count;
    int count;
    int word_end;
    int total;
    bit ends;
    bit forced;
    logic [127:0] expected;
    line_t r;
    tiles_seen++;
    if (verbose) begin
      $display("%0.3f tile %s first beat %h", $realtime, describe(c, d), tile_beats[0]);
    end
    if (c >= contexts) begin
      fail($sformatf("out_tag %0d is not a context", c));
      return;
    end
    if ((d.flags & FLAG_OVF) != 0) begin
      ovf_tiles++;
      if ((d.flags & FLAG_END) != 0) begin
        ovf_lines[context_port(c)]++;
      end
    end
    if ((d.flags & FLAG_END) != 0 && (d.flags & FLAG_CRC) != 0) begin
      crc_lines[context_port(c)]++;
    end

    // sorted order after a hold
    if (sort_left > 0) begin
      if (sort_skip > 0) begin
        sort_skip--;
      end else begin
        if (sort_started && d.ts < sort_last) begin
          fail($sformatf("queue order: ts %h leaves after ts %h (%s)", d.ts, sort_last, describe(c, d)));
        end
        sort_started = 1;
        sort_last = d.ts;
      end
      sort_left--;
    end

    // exact order where a test has given it
    if (order_context.size() > 0) begin
      if (c != order_context[0] || d.ts != order_key[0]) begin
        fail($sformatf("queue order: ctx %0d ts %h leaves where ctx %0d ts %h was due (%s)", c, d.ts, order_context[0],
                       order_key[0], describe(c, d)));
      end
      void'(order_context.pop_front());
      void'(order_key.pop_front());
    end

    // find the line that this tile belongs to
    // frames started at a held key leave in key order, not line order, so their lines can be passed over
    found = -1;
    foreach (pending[c][k]) begin
      index = pending[c][k];
      if (tile_matches(index, d, tile_beats[0])) begin
        found = k;
        break;
      end
      if (!skippable(index) && !fs_exact_ts.exists(lines[index].fs_id)) begin
        r = lines[index];
        fail($sformatf("tile does not continue line seq %h (next word %0d of %0d, mode %0d): %s first beat %h",
                       r.seq, r.next_word, r.words, r.mode, describe(c, d), tile_beats[0]));
        return;
      end
    end
    if (found < 0) begin
      fail($sformatf("unexpected tile, no line of context %0d holds it: %s first beat %h", c, describe(c, d), tile_beats[0]));
      return;
    end
    index = pending[c][found];
    pending[c].delete(found);
    for (int k = found - 1; k >= 0; k--) begin
      if (!fs_exact_ts.exists(lines[pending[c][k]].fs_id)) begin
        pending[c].delete(k);
      end
    end
    pending[c].push_front(index);
    r = lines[index];
    d.seq = r.seq;
    if (d.offset == 0 && d.line >= r.line_low && d.line <= r.line_high) begin
      narrow_lines(c, d.line, r.fs_id);
    end
    if (case_loaded) begin
      check_against_case(c, d, r.seq);
    end

    // position, length and data
    total = (r.mode == MODE_EXACT || r.mode == MODE_WHOLE_OR_NONE) ? r.words : (r.received + 15) / 16;
    if (r.mode == MODE_LOOSE ? d.offset < r.next_word : d.offset != r.next_word) begin
      fail($sformatf("line seq %h: tile offset %0d, expected %0d: %s", r.seq, d.offset, r.next_word, describe(c, d)));
    end
    word_end = d.offset + d.words;
    if (d.words < 1 || d.words > TILE_WORDS || word_end > total) begin
      fail($sformatf("line seq %h: tile of %0d words at %0d, line has %0d: %s", r.seq, d.words, d.offset, total, describe(c, d)));
    end
    ends = (d.flags & FLAG_END) != 0;
    forced = (d.flags & FLAG_FORCED) != 0;
    foreach (tile_beats[i]) begin
      count = r.received - 16 * (d.offset + i);
      if (count > 16) begin
        count = 16;
      end
      expected_count = count;
      if (i == tile_beats.size() - 1) begin
        last = (d.bytes == 0) ? 16 : d.bytes;
        if (r.mode == MODE_EXACT || r.mode == MODE_WHOLE_OR_NONE) begin
          if (last != count) begin
            fail($sformatf("line seq %h word %0d: bytes field %0d, expected %0d: %s", r.seq, d.offset + i, d.bytes, count & 15, describe(c, d)));
          end
        end else if (last > count) begin
          fail($sformatf("line seq %h word %0d: bytes field %0d beyond the %0d received: %s", r.seq, d.offset + i, d.bytes, count, describe(c, d)));
        end
        expected_count = (last < count) ? last : count;
      end else if (count != 16) begin
        fail($sformatf("line seq %h word %0d is partial but not the tile's last: %s", r.seq, d.offset + i, describe(c, d)));
      end
      expected = payload_word(r.seq, d.offset + i, expected_count);
      if (tile_beats[i] !== expected) begin
        fail($sformatf("line seq %h word %0d: data %h, expected %h (%s)", r.seq, d.offset + i, tile_beats[i], expected, describe(c, d)));
      end
    end

    // descriptor fields
    if (d.line < r.line_low || d.line > r.line_high) begin
      fail($sformatf("line seq %h: line %0d, expected %0d to %0d: %s", r.seq, d.line, r.line_low, r.line_high, describe(c, d)));
    end
    if (r.nofs) begin
      if ((d.flags & FLAG_NOFS) == 0 || d.ts != 0 || d.frame != 0) begin
        fail($sformatf("line seq %h: no frame start yet, so nofs with ts and frame 0: %s", r.seq, describe(c, d)));
      end
    end else begin
      if ((d.flags & FLAG_NOFS) != 0 || d.frame != r.frame) begin
        fail($sformatf("line seq %h: frame %0d without nofs expected: %s", r.seq, r.frame, describe(c, d)));
      end
      if (!fs_low.exists(r.fs_id)) begin
        fail($sformatf("line seq %h: frame start %0d never finished", r.seq, r.fs_id));
      end else if (d.ts < fs_low[r.fs_id] || d.ts > ts_now) begin
        fail($sformatf("line seq %h: ts %h outside the frame start window %h to %h", r.seq, d.ts, fs_low[r.fs_id], ts_now));
      end
      if (fs_exact_ts.exists(r.fs_id) && d.ts != fs_exact_ts[r.fs_id]) begin
        fail($sformatf("line seq %h: ts %h, the frame start was held at %h", r.seq, d.ts, fs_exact_ts[r.fs_id]));
      end
      if (fs_seen_ts.exists(c * 100000 + r.fs_id)) begin
        if (fs_seen_ts[c * 100000 + r.fs_id] != d.ts) begin
          fail($sformatf("line seq %h: ts %h differs from the frame's earlier tiles (%h)", r.seq, d.ts, fs_seen_ts[c * 100000 + r.fs_id]));
        end
      end else begin
        fs_seen_ts[c * 100000 + r.fs_id] = d.ts;
      end
    end
    if (((d.flags & FLAG_CORR) != 0) != r.corr) begin
      fail($sformatf("line seq %h: corr should be %0d: %s", r.seq, r.corr, describe(c, d)));
    end
    if (!ends) begin
      if ((d.flags & (FLAG_CRC | FLAG_TRUNC | FLAG_OVF)) != 0) begin
        fail($sformatf("line seq %h: crc, trunc or ovf on a tile without end: %s", r.seq, describe(c, d)));
      end
      if (forced) begin
        if (r.mode != MODE_LOOSE && r.mode != MODE_PREFIX) begin
          fail($sformatf("line seq %h: unexpected forced close: %s", r.seq, describe(c, d)));
        end
      end else if (d.words != TILE_WORDS && r.mode != MODE_LOOSE) begin
        fail($sformatf("line seq %h: tile of %0d words closed without end or forced: %s", r.seq, d.words, describe(c, d)));
      end
    end else begin
      if (forced) begin
        fail($sformatf("line seq %h: end and forced together: %s", r.seq, describe(c, d)));
      end
      if (r.mode == MODE_EXACT || r.mode == MODE_WHOLE_OR_NONE) begin
        if (word_end != r.words) begin
          fail($sformatf("line seq %h: end after word %0d of %0d: %s", r.seq, word_end, r.words, describe(c, d)));
        end
        if (((d.flags & FLAG_CRC) != 0) != r.crc || ((d.flags & FLAG_TRUNC) != 0) != r.trunc || (d.flags & FLAG_OVF) != 0) begin
          fail($sformatf("line seq %h: end flags %02h, expected crc %0d trunc %0d: %s", r.seq, d.flags, r.crc, r.trunc, describe(c, d)));
        end
      end else begin
        if (r.trunc || word_end < (r.received + 15) / 16 || (d.bytes != 0 && d.bytes < (r.received & 15))) begin
          if ((d.flags & FLAG_TRUNC) == 0) begin
            fail($sformatf("line seq %h: cut after %0d words but not trunc: %s", r.seq, word_end, describe(c, d)));
          end
        end
        if ((d.flags & FLAG_OVF) != 0 && (d.flags & FLAG_TRUNC) == 0) begin
          fail($sformatf("line seq %h: ovf without trunc: %s", r.seq, describe(c, d)));
        end
      end
    end
    if (!ends && !forced && (r.mode == MODE_EXACT || r.mode == MODE_WHOLE_OR_NONE) && word_end == r.words) begin
      fail($sformatf("line seq %h: last tile of the line without end: %s", r.seq, describe(c, d)));
    end
    lines[index].next_word = word_end;
    lines[index].tiles++;
    if (ends || forced) begin
      lines[index].ended = 1;
      void'(pending[c].pop_front());
    end
  endfunction

  always @(posedge clk_core) begin : monitor
    logic [63:0] ts_now;
    bit next_ready;
    int position;
    ts_now = ts_value;
    if (!core_rst_n) begin
      reset_quiet = 12;
    end else if (reset_quiet > 0) begin
      reset_quiet--;
    end
    if (reset_quiet > 0) begin
      tile_open = 0;
      tile_beats.delete();
      stalled = 0;
    end

    // a stalled beat holds
    if (stalled && reset_quiet == 0) begin
      if (out_valid !== 1'b1 || out_data !== stalled_data || out_tag !== stalled_tag ||
          out_desc !== stalled_desc || out_last !== stalled_last) begin
        fail("output beat changed or was withdrawn before out_ready took it");
      end
    end
    stalled = reset_quiet == 0 && out_valid === 1'b1 && !out_ready;
    stalled_data = out_data;
    stalled_tag = out_tag;
    stalled_desc = out_desc;
    stalled_last = out_last;

    if (out_valid === 1'bx) begin
      fail("out_valid is unknown");
    end
    if (out_valid === 1'b1 && out_ready && reset_quiet == 0) begin
      if (out_desc) begin
        if (tile_open) begin
          fail($sformatf("descriptor for ctx %0d inside a tile of ctx %0d", out_tag, tile_tag));
        end
        if (out_last) begin
          fail("out_last on a descriptor beat");
        end
        if (out_data[127:126] != 2'b00) begin
          fail("descriptor bits 127:126 are not 0");
        end
        tile_open = 1;
        tile_tag = int'(out_tag);
        tile_desc = unpack_descriptor(out_data);
        tile_ts_now = ts_now;
        tile_beats.delete();
      end else begin
        data_beats++;
        if (first_beat_cycle < 0) begin
          first_beat_cycle = longint'(core_cycles);
        end
        if (measuring) begin
          measure_beats++;
        end
        if (!tile_open) begin
          fail($sformatf("data beat for ctx %0d without a descriptor", out_tag));
        end else begin
          if (int'(out_tag) != tile_tag) begin
            fail($sformatf("data beat tag %0d inside a tile of ctx %0d", out_tag, tile_tag));
          end
          tile_beats.push_back(out_data);
          if (out_last) begin
            if (tile_beats.size() != tile_desc.words) begin
              fail($sformatf("tile of ctx %0d has %0d data beats, descriptor says %0d", tile_tag, tile_beats.size(), tile_desc.words));
            end else begin
              check_tile(tile_tag, tile_desc, tile_ts_now);
            end
            tile_open = 0;
            sweep_last_drop = -1;
          end else if (tile_beats.size() >= tile_desc.words) begin
            fail($sformatf("tile of ctx %0d runs past its %0d words without out_last", tile_tag, tile_desc.words));
            tile_open = 0;
          end
        end
      end
      if (out_desc) begin
        sweep_tiles++;
      end
    end

    // next out_ready
    next_ready = 1;
    case (out_mode)
      OUT_HOLD: next_ready = 0;
      OUT_RANDOM: next_ready = $urandom_range(99) < out_percent;
      OUT_SWEEP: begin
        position = tile_open ? tile_beats.size() + 1 : 0;
        if (position != sweep_last_drop && (position == sweep_tiles % 22 || position == sweep_tiles % 22 + 22 ||
            position == sweep_tiles % 22 + 44)) begin
          next_ready = 0;
          sweep_last_drop = position;
        end
      end
      default: next_ready = 1;
    endcase
    out_ready <= next_ready;
  end

  always @(posedge clk_core) begin : reset_output_check
    if (!core_rst_n) begin
      core_low_cycles++;
    end else begin
      core_low_cycles = 0;
    end
    if (core_low_cycles > 3 && out_valid !== 1'b0) begin
      fail("out_valid not low during core reset");
    end
  end

  task automatic set_out(int mode, int percent = 100);
    out_mode = mode;
    out_percent = percent;
  endtask

  // waits until every line that must arrive has arrived and the output is quiet
  task automatic drain(int limit_cycles);
    int quiet;
    bit open;
    quiet = 0;
    for (int cycle = 0; cycle < limit_cycles; cycle++) begin
      @(posedge clk_core);
      open = 0;
      for (int c = 0; c < MAX_CONTEXTS; c++) begin
        foreach (pending[c][k]) begin
          if (!skippable(pending[c][k])) begin
            open = 1;
          end
        end
      end
      if (!open && !out_valid && !tile_open) begin
        quiet++;
      end else begin
        quiet = 0;
      end
      if (quiet > 200) begin
        break;
      end
    end
  endtask

  function automatic void check_lines_done();
    for (int c = 0; c < MAX_CONTEXTS; c++) begin
      foreach (pending[c][k]) begin
        line_t r;
        r = lines[pending[c][k]];
        if (!skippable(pending[c][k])) begin
          fail($sformatf("ctx %0d line seq %h (line %0d, %0d words) never fully left: %0d words seen, mode %0d",
                         c, r.seq, r.line_low, r.words, r.next_word, r.mode));
        end
      end
    end
    for (int c = 0; c < MAX_CONTEXTS; c++) begin
      if (case_loaded && case_tiles[c].size() != 0) begin
        fail($sformatf("ctx %0d: %0d tiles of the model never left", c, case_tiles[c].size()));
      end
    end
  endfunction

  // AHB-Lite master

  localparam int HTRANS_IDLE = 0;
  localparam int HTRANS_BUSY = 1;
  localparam int HTRANS_NONSEQ = 2;

  task automatic ahb_wait_ready(output bit aborted);
    int waits;
    aborted = 0;
    waits = 0;
    forever begin
      @(posedge hclk);
      if (!hresetn) begin
        aborted = 1;
        return;
      end
      if (hreadyout) begin
        return;
      end
      waits++;
      if (waits > 5000) begin
        fail("AHB: hreadyout stuck low");
        finish_bench();
      end
    end
  endtask

  // one transfer; error is 1 for ERROR, aborted for a transfer cut by hresetn
  task automatic ahb_access(input bit write, input int address, input int size, input int wdata,
                            output int rdata, output bit error, output bit aborted);
    int waits;
    bit first_error;
    rdata = 0;
    error = 0;
    aborted = 0;
    @(posedge hclk);
    #(AHB_LAUNCH);
    if (!hresetn) begin
      aborted = 1;
      return;
    end
    hsel = 1'b1;
    htrans = 2'(HTRANS_NONSEQ);
    haddr = 12'(address);
    hwrite = write;
    hsize = 3'(size);
    ahb_wait_ready(aborted);
    #(AHB_LAUNCH);
    hsel = 1'b0;
    htrans = 2'(HTRANS_IDLE);
    hwdata = wdata;
    if (aborted) begin
      return;
    end
    first_error = 0;
    waits = 0;
    forever begin
      @(posedge hclk);
      if (!hresetn) begin
        aborted = 1;
        return;
      end
      if (hreadyout) begin
        rdata = hrdata;
        error = hresp;
        break;
      end
      if (hresp) begin
        first_error = 1;
      end else if (first_error) begin
        fail($sformatf("AHB: ERROR response dropped hresp before its second cycle at %h", address));
      end
      waits++;
      if (waits > 5000) begin
        fail($sformatf("AHB: transfer to %h never completes", address));
        finish_bench();
      end
    end
    if (error && !first_error) begin
      fail($sformatf("AHB: one-cycle ERROR response at %h", address));
    end
    if (!error && first_error) begin
      fail($sformatf("AHB: ERROR first cycle followed by OKAY at %h", address));
    end
  endtask

  task automatic ahb_read(int address, output int data);
    bit error;
    bit aborted;
    ahb_access(0, address, 2, 0, data, error, aborted);
    if (error || aborted) begin
      fail($sformatf("AHB read of %h failed (error %0d, aborted %0d)", address, error, aborted));
    end
  endtask

  task automatic ahb_write(int address, int data);
    int unused;
    bit error;
    bit aborted;
    ahb_access(1, address, 2, data, unused, error, aborted);
    if (error || aborted) begin
      fail($sformatf("AHB write of %h to %h failed (error %0d, aborted %0d)", data, address, error, aborted));
    end
  endtask

  task automatic expect_register(int address, int value, int mask = -1, string what = "");
    int data;
    ahb_read(address, data);
    if ((data & mask) != (value & mask)) begin
      fail($sformatf("register %h %s: read %h, expected %h (mask %h)", address, what, data, value, mask));
    end
  endtask

  // reads until OKAY; the first try may be in the first cycle after a reset
  task automatic ahb_until_ready(int address, int value, int limit);
    int data;
    bit error;
    bit aborted;
    for (int attempt = 0; attempt < limit; attempt++) begin
      ahb_access(0, address, 2, 0, data, error, aborted);
      if (!error && !aborted) begin
        if (data != value) begin
          fail($sformatf("AHB read of %h after reset gave OKAY with %h, expected %h", address, data, value));
        end
        return;
      end
    end
    fail($sformatf("AHB still answers ERROR after %0d tries", limit));
  endtask

  function automatic int port_register(int p, int counter);
    return 'h100 + 32 * p + 4 * counter;
  endfunction

  task automatic check_counters(string where);
    for (int p = 0; p < 4; p++) begin
      if (port_exact[p]) begin
        for (int k = 0; k < 7; k++) begin
          expect_register(port_register(p, k), expected_port[p][k], 'hFFFF, $sformatf("port %0d counter %0d %s", p, k, where));
        end
      end
    end
    if (context_exact) begin
      for (int c = 0; c < contexts; c++) begin
        expect_register('h400 + 16 * c, config_value[c], -1, $sformatf("CTX_CFG %0d %s", c, where));
        expect_register('h404 + 16 * c, (frame_number[c] & 'hFFFF) | (line_low[c] << 16), -1, $sformatf("CTX_FRAME %0d %s", c, where));
        expect_register('h408 + 16 * c, expected_tiles[c], 'hFFFF, $sformatf("CTX_TILES %0d %s", c, where));
        expect_register('h40C + 16 * c, expected_drops[c], 'hFFFF, $sformatf("CTX_DROPS %0d %s", c, where));
      end
      expect_register('h008, expected_irq, 'h3F, $sformatf("IRQ_STATUS %s", where));
    end
  endtask

  task automatic clear_counters();
    for (int p = 0; p < 4; p++) begin
      for (int k = 0; k < 7; k++) begin
        ahb_write(port_register(p, k), 0);
        expected_port[p][k] = 0;
      end
    end
    for (int c = 0; c < contexts; c++) begin
      ahb_write('h408 + 16 * c, 0);
      ahb_write('h40C + 16 * c, 0);
      expected_tiles[c] = 0;
      expected_drops[c] = 0;
    end
    ahb_write('h008, 'h3F);
    expected_irq = 0;
  endtask

  task automatic write_config(int c, int value);
    ahb_write('h400 + 16 * c, value);
    apply_config(c, value);
  endtask

  function automatic int config_word(int p, int vc, int dt, int enable = 1);
    return enable | (p << 4) | (vc << 8) | (dt << 16);
  endfunction

  // resets

  task automatic pulse_reset_byte(int p, int cycles);
    #($urandom_range(3000) * 0.001);
    rx_rst_n[p] = 1'b0;
    repeat (cycles) @(posedge rx_byteclk[p]);
    #($urandom_range(3000) * 0.001);
    rx_rst_n[p] = 1'b1;
  endtask

  task automatic start_core_reset();
    core_rst_n = 1'b0;
    loosen_all();
    predict_core_reset();
  endtask

  task automatic end_core_reset(int cycles);
    repeat (cycles) @(posedge clk_core);
    #($urandom_range(800) * 0.001);
    core_rst_n = 1'b1;
  endtask

  task automatic release_port_reset(int p);
    repeat (4 + $urandom_range(4)) @(posedge rx_byteclk[p]);
    #($urandom_range(3000) * 0.001);
    rx_rst_n[p] = 1'b1;
  endtask

  // first reset of every run: all domains, several cycles each, released in random order
  task automatic power_on_reset();
    fork
      begin
        repeat (6 + $urandom_range(6)) @(posedge clk_core);
        #($urandom_range(800) * 0.001);
        core_rst_n = 1'b1;
      end
      begin
        repeat (4 + $urandom_range(4)) @(posedge hclk);
        #($urandom_range(2000) * 0.001);
        hresetn = 1'b1;
      end
      release_port_reset(0);
      release_port_reset(1);
      release_port_reset(2);
      release_port_reset(3);
    join
    ahb_until_ready('h000, 'h43534932, 100);
  endtask

  `include "csi_capture_tests.svh"

  initial begin : main
    int value;
    if ($value$plusargs("test=%s", test_name)) begin
    end
    if ($value$plusargs("seed=%d", seed)) begin
    end
    verbose = $test$plusargs("verbose");
    if ($value$plusargs("period_ns=%f", core_period)) begin
    end
    void'($urandom(seed));
    for (int p = 0; p < 4; p++) begin
      int offset;
      offset = $urandom_range(400);
      byte_period[p] = 3.2 * (1.0 + real'(offset - 200) * 1.0e-6);
    end
    ts_value = 64'h7FFF_FFFF_FFFF_0000 | 64'($urandom_range(65535));
    for (int c = 0; c < MAX_CONTEXTS; c++) begin
      config_value[c] = 0;
      frame_id[c] = -1;
    end
    prepare_test();
    clocks_go = 1;
    power_on_reset();
    ahb_read('h004, value);
    contexts = value & 'hFF;
    if (contexts < 8 || contexts > 24 || ((value >> 8) & 'hFF) != TILES || ((value >> 16) & 'hF) != 4) begin
      fail($sformatf("PARAMS reads %h", value));
      finish_bench();
    end
    run_test();
    finish_bench();
  end

endmodule
