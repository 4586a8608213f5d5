  // random traffic

  bit feed_on [4] = '{0, 0, 0, 0};
  int feed_wc_min = 1;
  int feed_wc_max = 2880;
  int feed_long_percent = 50;
  int feed_gap_extra = 4;
  int feed_lines = 6;
  int feed_error_percent = 0;
  int feed_first_gap = 4;
  int feed_mode = MODE_EXACT;
  int feed_frame [4] = '{100, 200, 300, 400};

  task automatic feed_push(packet_t packet);
    while (port_queue[packet.port].size() >= 2) begin
      @(posedge clk_core);
    end
    port_queue[packet.port].push_back(packet);
  endtask

  function automatic packet_t random_line(int p, int vc, int dt);
    packet_t packet;
    int wc;
    wc = 2880;
    if ($urandom_range(99) >= feed_long_percent) begin
      wc = feed_wc_min + $urandom_range(feed_wc_max - feed_wc_min);
    end
    packet = new_packet(p, vc, dt, wc);
    for (int lane = 0; lane < 4; lane++) begin
      packet.skew[lane] = $urandom_range(3);
    end
    packet.gap = 4 + $urandom_range(feed_gap_extra);
    packet.mode = feed_mode;
    if ($urandom_range(99) < feed_error_percent) begin
      packet.header_xor = 1 << $urandom_range(31);
    end else if ($urandom_range(99) < feed_error_percent) begin
      packet.crc_xor = 1 + $urandom_range(65534);
    end
    return packet;
  endfunction

  task automatic feeder(int p);
    int members [$];
    int vcs [$];
    packet_t packet;
    forever begin
      while (!feed_on[p]) begin
        @(posedge clk_core);
      end
      members.delete();
      vcs.delete();
      for (int c = 0; c < contexts; c++) begin
        if (context_enabled(c) && context_port(c) == p) begin
          bit known;
          known = 0;
          foreach (vcs[i]) begin
            if (vcs[i] == context_vc(c)) begin
              known = 1;
            end
          end
          members.push_back(c);
          if (!known) begin
            vcs.push_back(context_vc(c));
          end
        end
      end
      if (members.size() == 0) begin
        @(posedge clk_core);
        continue;
      end
      feed_frame[p]++;
      foreach (vcs[i]) begin
        packet = new_packet(p, vcs[i], 'h00, feed_frame[p]);
        packet.gap = (i == 0) ? feed_first_gap : 4;
        feed_push(packet);
      end
      for (int n = 0; n < feed_lines && feed_on[p]; n++) begin
        int c;
        c = members[$urandom_range(members.size() - 1)];
        feed_push(random_line(p, context_vc(c), context_dt(c)));
      end
      foreach (vcs[i]) begin
        if (feed_on[p]) begin
          feed_push(new_packet(p, vcs[i], 'h01, feed_frame[p]));
        end
      end
    end
  endtask

  function automatic void start_feeders();
    for (int p = 0; p < 4; p++) begin
      fork
        automatic int q = p;
        feeder(q);
      join_none
    end
  endfunction

  task automatic set_feed(int mask);
    for (int p = 0; p < 4; p++) begin
      feed_on[p] = mask[p];
    end
  endtask

  task automatic stop_feed_and_wait(int mask);
    for (int p = 0; p < 4; p++) begin
      if (mask[p]) begin
        feed_on[p] = 0;
      end
    end
    repeat (4) @(posedge clk_core);
    wait_ports_idle(mask);
  endtask

  // two contexts on each port, one RAW12 and one RAW10, on virtual channels that use VCX
  task automatic configure_two_per_port();
    for (int p = 0; p < 4; p++) begin
      write_config(2 * p, config_word(p, p, 'h2C));
      write_config(2 * p + 1, config_word(p, p + 8, 'h2B));
    end
  endtask

  task automatic cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  // directed cases from the reference model


  task automatic run_case(string name);
    int steps;
    int base;
    int word;
    int tiles;
    int registers;
    int mask;
    int limit;
    packet_t packet;
    $readmemh({"tests/cases/", name, ".hex"}, case_words);
    if (case_words[0] != 32'hC5100001) begin
      fail($sformatf("tests/cases/%s.hex is missing or not a case file", name));
      return;
    end
    if (case_words[2] != 0 ? int'(case_words[1]) != contexts : int'(case_words[1]) > contexts) begin
      fail($sformatf("tests/cases/%s.hex is for %0d contexts, the design has %0d: run model/gen_cases.py",
                     name, case_words[1], contexts));
      return;
    end
    steps = case_words[3];
    base = 4 + 16 * steps;
    tiles = case_words[base];
    for (int i = 0; i < tiles; i++) begin
      case_tiles[case_words[base + 1 + 8 * i]].push_back(base + 1 + 8 * i);
    end
    case_loaded = 1;
    base = base + 1 + 8 * tiles;
    registers = case_words[base];

    if (name == "workload") begin
      fork
        measure_workload();
      join_none
    end

    for (int s = 0; s < steps; s++) begin
      word = 4 + 16 * s;
      case (case_words[word])
        1: write_config(case_words[word + 1], case_words[word + 2]);
        2: begin
          packet.port = case_words[word + 1];
          packet.vc = case_words[word + 2];
          packet.dt = case_words[word + 3];
          packet.wc = case_words[word + 4];
          packet.seq = case_words[word + 5];
          packet.header_xor = case_words[word + 6];
          packet.crc_xor = case_words[word + 7];
          packet.send_bytes = case_words[word + 8];
          for (int lane = 0; lane < 4; lane++) begin
            packet.skew[lane] = (case_words[word + 9] >> (8 * lane)) & 'hFF;
          end
          packet.gap = case_words[word + 10];
          packet.align = case_words[word + 11];
          packet.fs_id = s;
          packet.mode = MODE_EXACT;
          packet.stray_lanes = 0;
          port_queue[packet.port].push_back(packet);
        end
        3: wait_ports_idle(case_words[word + 1]);
        4: cycles(case_words[word + 1]);
        5: begin
          if (case_words[word + 1] == 1) begin
            pool_hold = 1;
            pool_free = TILES;
            set_out(OUT_HOLD);
          end else begin
            if (out_mode == OUT_HOLD && case_words[word + 3] != 0 && out_valid !== 1'b1) begin
              fail("out_valid is low while out_ready is held low and tiles wait");
            end
            pool_hold = 0;
            sort_left = case_words[word + 3];
            sort_skip = case_words[word + 4];
            sort_started = 0;
            set_out(case_words[word + 1] == 2 ? OUT_RANDOM : OUT_READY, case_words[word + 2]);
          end
        end
        6: expect_register(case_words[word + 1], case_words[word + 2], case_words[word + 3], "in the case");
        default: fail($sformatf("case step %0d has opcode %0d", s, case_words[word]));
      endcase
    end

    limit = 40000;
    drain(limit);
    check_lines_done();
    if (sort_left > 0) begin
      fail($sformatf("%0d tiles of the sorted check never left", sort_left));
    end
    for (int i = 0; i < registers; i++) begin
      expect_register(case_words[base + 1 + 2 * i], case_words[base + 2 + 2 * i], -1, "from the model");
    end
    check_counters("from the testbench");
    if (name == "workload") begin
      report_workload();
    end
  endtask

  // workload figure

  localparam int MEASURE_CYCLES = 20000;
  longint measure_end = 0;
  bit measure_done = 0;
  bit traffic_after_window = 0;

  task automatic measure_workload();
    while (first_beat_cycle < 0) begin
      @(posedge clk_core);
    end
    cycles(1000);
    measure_start = longint'(core_cycles);
    measuring = 1;
    cycles(MEASURE_CYCLES);
    measuring = 0;
    measure_end = longint'(core_cycles);
    measure_done = 1;
    for (int p = 0; p < 4; p++) begin
      if (port_idle_now(p)) begin
        fail($sformatf("port %0d ran out of traffic inside the measuring window", p));
      end
    end
    traffic_after_window = 1;
  endtask

  task automatic report_workload();
    real figure;
    if (!measure_done || !traffic_after_window) begin
      fail("the measuring window did not complete");
      return;
    end
    figure = real'(measure_beats) * 1000.0 / real'(measure_end - measure_start);
    $display("workload: %0d payload beats in %0d core cycles from cycle %0d", measure_beats, measure_end - measure_start, measure_start);
    $display("FIGURE words_per_kcycle %0.1f", figure);
    if (figure < 270.0) begin
      fail($sformatf("sustained rate %0.1f words per 1000 cycles is below 270", figure));
    end
  endtask

  // output backpressure

  task automatic test_backpressure();
    configure_two_per_port();
    feed_long_percent = 40;
    feed_error_percent = 3;
    start_feeders();
    set_feed('hF);

    // a one-cycle drop at three positions of every tile, sliding by one each tile
    set_out(OUT_SWEEP);
    cycles(9000);
    set_out(OUT_RANDOM, 50);
    cycles(3000);
    for (int i = 0; i < 3; i++) begin
      set_out(OUT_HOLD);
      cycles(300 + $urandom_range(1000));
      set_out(OUT_READY);
      cycles(800);
    end

    // the pool must never run dry here, so the slow phase stays short
    set_out(OUT_RANDOM, 90);
    cycles(2000);
    set_out(OUT_RANDOM, 35);
    cycles(1000);
    stop_feed_and_wait('hF);
    set_out(OUT_RANDOM, 60);
    drain(30000);
    check_lines_done();
    check_counters("after backpressure");
    if (sweep_tiles < 66) begin
      fail($sformatf("only %0d tiles left, too few to place a drop at every beat", sweep_tiles));
    end

    for (int fill = 0; fill < QUEUE_FILLS; fill++) begin
      fill_queue(fill);
    end
    check_lines_done();
    check_counters("after the queue fills");
  endtask

  // queue filled to 32 tiles with chosen keys

  localparam int QUEUE_FILLS = 3;
  localparam int SHARED_TILES = 16;
  localparam logic [63:0] LAST_KEY = 64'hFFFF_FFFF_FFFF_FFFF;

  int queue_frame = 500;

  task automatic hold_timestamp(logic [63:0] key);
    ts_hold_value = key;
    ts_held = 1;
    cycles(2);
  endtask

  // a frame start at the held key, then a one-word line that closes a tile
  task automatic send_keyed_tile(int c, bit start, logic [63:0] key);
    packet_t packet;
    int p;
    p = context_port(c);
    if (start) begin
      packet = new_packet(p, context_vc(c), 'h00, queue_frame);
      queue_frame++;
      fs_exact_ts[packet.fs_id] = key;
      port_queue[p].push_back(packet);
    end
    port_queue[p].push_back(new_packet(p, context_vc(c), context_dt(c), 16));
    wait_ports_idle(1 << p);
  endtask

  // Probe k of fill f first differs from the shared key at bit 3k + f. Odd probes clear that bit
  // and set every bit below it, even ones set it and clear every bit below, so each probe goes
  // below or above every queued key and is compared with every entry at its own bit. Probes
  // equal to the highest one fill the rest of the pool.
  task automatic fill_queue(int fill);
    int value;
    int waiting;
    int free_tiles;
    int probes;
    int probe_bit;
    int c;
    logic [63:0] shared;
    logic [63:0] key;
    logic [63:0] top;
    logic [63:0] keys [$];
    int owners [$];

    shared = LAST_KEY;
    for (int k = 0; 3 * k + fill < 64; k += 2) begin
      shared[3 * k + fill] = 1'b0;
    end
    set_out(OUT_HOLD);
    cycles(4);

    // equal keys on two contexts; the first tiles pass into the output FIFO while it has room
    hold_timestamp(shared);
    send_keyed_tile(0, 1, shared);
    send_keyed_tile(1, 1, shared);
    for (int i = 2; i < SHARED_TILES; i++) begin
      send_keyed_tile(i % 2, 0, shared);
    end
    cycles(200);
    ahb_read('h010, value);
    waiting = (value >> 8) & 'h3F;
    free_tiles = value & 'h3F;
    if (waiting + free_tiles != TILES) begin
      fail($sformatf("fill %0d: POOL reads %h with the reader idle", fill, value));
    end
    for (int i = 0; i < SHARED_TILES; i++) begin
      if (i >= SHARED_TILES - waiting) begin
        keys.push_back(shared);
        owners.push_back(i % 2);
      end else begin
        order_context.push_back(i % 2);
        order_key.push_back(shared);
      end
    end

    // probes on contexts 2 to 7
    probes = (64 - fill + 2) / 3;
    if (free_tiles < probes) begin
      fail($sformatf("fill %0d: %0d free tiles, fewer than the %0d probes", fill, free_tiles, probes));
      probes = free_tiles;
    end
    top = shared;
    for (int k = 0; k < free_tiles; k++) begin
      if (k < probes) begin
        probe_bit = 3 * k + fill;
        key = shared;
        for (int b = 0; b <= probe_bit; b++) begin
          key[b] = k % 2 == 1 ? b != probe_bit : b == probe_bit;
        end
        if (k % 2 == 0) begin
          top = key;
        end
      end else begin
        key = top;
      end
      c = 2 + k % 6;
      hold_timestamp(key);
      send_keyed_tile(c, 1, key);
      cycles(100);
      keys.push_back(key);
      owners.push_back(c);
    end
    cycles(200);
    expect_register('h010, TILES << 8, 'h3F3F, $sformatf("fill %0d", fill));

    // the expected order is a stable sort by key
    for (int i = 1; i < keys.size(); i++) begin
      for (int j = i; j > 0 && keys[j] < keys[j - 1]; j--) begin
        key = keys[j];
        keys[j] = keys[j - 1];
        keys[j - 1] = key;
        c = owners[j];
        owners[j] = owners[j - 1];
        owners[j - 1] = c;
      end
    end
    foreach (keys[i]) begin
      order_context.push_back(owners[i]);
      order_key.push_back(keys[i]);
    end
    hold_timestamp(LAST_KEY);
    set_out(OUT_READY);
    drain(20000);
    if (order_context.size() != 0) begin
      fail($sformatf("fill %0d: %0d tiles never left", fill, order_context.size()));
      order_context.delete();
      order_key.delete();
    end
  endtask

  // registers, AHB responses and the interrupt across hresetn and core_rst_n

  task automatic expect_error(bit write, int address, int size, string what);
    int data;
    bit error;
    bit aborted;
    ahb_access(write, address, size, 'hFFFFFFFF, data, error, aborted);
    if (!error || aborted) begin
      fail($sformatf("AHB %s at %h size %0d: expected ERROR", what, address, size));
    end
  endtask

  task automatic expect_zero_wait(int trans);
    @(posedge hclk);
    #(AHB_LAUNCH);
    hsel = 1'b1;
    htrans = 2'(trans);
    haddr = 12'h008;
    hwrite = 1'b0;
    hsize = 3'd2;
    @(posedge hclk);
    if (!hreadyout) begin
      fail("AHB: hreadyout low before an IDLE or BUSY transfer");
    end
    #(AHB_LAUNCH);
    hsel = 1'b0;
    htrans = 2'(HTRANS_IDLE);
    @(posedge hclk);
    if (!hreadyout || hresp) begin
      fail($sformatf("AHB: htrans %0d did not get a zero-wait OKAY", trans));
    end
  endtask

  // write then read in consecutive address phases
  task automatic write_then_read(int address, int value);
    bit aborted;
    int data;
    @(posedge hclk);
    #(AHB_LAUNCH);
    hsel = 1'b1;
    htrans = 2'(HTRANS_NONSEQ);
    haddr = 12'(address);
    hwrite = 1'b1;
    hsize = 3'd2;
    ahb_wait_ready(aborted);
    #(AHB_LAUNCH);
    hwdata = value;
    hwrite = 1'b0;
    ahb_wait_ready(aborted);
    if (hresp) begin
      fail("AHB: pipelined write got ERROR");
    end
    #(AHB_LAUNCH);
    hsel = 1'b0;
    htrans = 2'(HTRANS_IDLE);
    ahb_wait_ready(aborted);
    data = hrdata;
    if (hresp || data != value) begin
      fail($sformatf("AHB: read right behind a write of %h to %h returned %h", value, address, data));
    end
  endtask

  task automatic wait_irq(bit level, int limit_hclk, string what);
    for (int i = 0; i < limit_hclk; i++) begin
      @(posedge hclk);
      if (irq === level) begin
        return;
      end
    end
    fail($sformatf("irq did not go %0d within %0d hclk cycles %s", level, limit_hclk, what));
  endtask

  task automatic send_and_wait(packet_t packet);
    port_queue[packet.port].push_back(packet);
    wait_ports_idle(1 << packet.port);
  endtask

  task automatic test_registers();
    int value;
    int old_value;
    int data;
    bit error;
    bit aborted;
    packet_t packet;
    int unlisted [$];
    int enables [$];
    int record;

    // identity and idle state
    expect_register('h000, 'h43534932, -1, "ID");
    expect_register('h004, contexts | (TILES << 8) | (4 << 16), 'hFFFFF, "PARAMS");
    expect_register('h010, TILES, 'h3F3F, "POOL idle");
    expect_register('h008, 0, -1, "IRQ_STATUS after reset");
    expect_register('h00C, 0, -1, "IRQ_ENABLE after reset");
    ahb_write('h000, 0);
    ahb_write('h004, 0);
    ahb_write('h010, 0);
    expect_register('h000, 'h43534932, -1, "ID after a write");
    expect_register('h004, contexts | (TILES << 8) | (4 << 16), 'hFFFFF, "PARAMS after a write");
    expect_register('h010, TILES, 'h3F3F, "POOL after a write");

    // read-write registers
    enables = '{'h3F, 'h2A, 'h15, 'h00};
    foreach (enables[i]) begin
      value = enables[i];
      ahb_write('h00C, value);
      expect_register('h00C, value, 'h3F, "IRQ_ENABLE");
    end
    for (int c = 0; c < contexts; c++) begin
      value = config_word(c % 4, (7 * c + 3) % 16, 'h10 + c, c % 2);
      write_config(c, value);
      expect_register('h400 + 16 * c, value, 'h3F0F31, "CTX_CFG");
      write_config(c, 'h3F0F31);
      expect_register('h400 + 16 * c, 'h3F0F31, 'h3F0F31, "CTX_CFG all ones");
      write_config(c, 0);
      expect_register('h400 + 16 * c, 0, 'h3F0F31, "CTX_CFG cleared");
      expect_register('h404 + 16 * c, 0, -1, "CTX_FRAME after reset");
      ahb_write('h404 + 16 * c, -1);
      expect_register('h404 + 16 * c, 0, -1, "CTX_FRAME is read-only");
    end
    for (int c = contexts; c < 32; c = c + ((c < contexts + 2) ? 1 : 7)) begin
      for (int k = 0; k < 4; k++) begin
        ahb_write('h400 + 16 * c + 4 * k, -1);
        expect_register('h400 + 16 * c + 4 * k, 0, -1, "beyond CONTEXTS");
      end
    end

    // unlisted addresses and refused transfers
    unlisted = '{'h014, 'h018, 'h0FC, 'h11C, 'h13C, 'h180, 'h200, 'h3FC, 'h600, 'h800, 'hFFC};
    foreach (unlisted[i]) begin
      ahb_write(unlisted[i], -1);
      expect_register(unlisted[i], 0, -1, "unlisted");
    end
    ahb_write('h00C, 'h3F);
    expect_error(0, 'h000, 0, "byte read");
    expect_error(0, 'h004, 1, "halfword read");
    expect_error(0, 'h002, 2, "unaligned read");
    expect_error(0, 'h008, 3, "doubleword read");
    expect_error(1, 'h00C, 0, "byte write");
    expect_error(1, 'h00C, 1, "halfword write");
    expect_error(1, 'h00E, 2, "unaligned write");
    expect_error(1, 'h401, 2, "unaligned write");
    expect_register('h00C, 'h3F, -1, "IRQ_ENABLE after refused writes");
    expect_register('h400, 0, -1, "CTX_CFG after a refused write");
    expect_zero_wait(HTRANS_IDLE);
    expect_zero_wait(HTRANS_BUSY);
    write_then_read('h00C, 'h21);
    write_then_read('h410, config_word(1, 5, 'h2A, 0));
    apply_config(1, config_word(1, 5, 'h2A, 0));
    ahb_write('h00C, 0);

    // every counter on every port, to a different count on each port
    for (int p = 0; p < 4; p++) begin
      write_config(p, config_word(p, p, 'h2C));
    end
    for (int p = 0; p < 4; p++) begin
      port_queue[p].push_back(new_packet(p, p, 'h00, 10 + p));
      port_queue[p].push_back(new_packet(p, p, 'h2C, 200));
      for (int n = 0; n < p + 2; n++) begin
        packet = new_packet(p, p, 'h2C, 96);
        packet.header_xor = 1 << (7 * p + n + 1);
        port_queue[p].push_back(packet);
        packet = new_packet(p, p, 'h2C, 96);
        packet.header_xor = 'h00000006 << (8 * p + n);
        port_queue[p].push_back(packet);
        packet = new_packet(p, p, 'h2C, 150);
        packet.crc_xor = 'h4000 >> (p + n);
        port_queue[p].push_back(packet);
        port_queue[p].push_back(new_packet(p, p + 4, 'h2C, 64));
        packet = new_packet(p, p, 'h2C, 64);
        packet.align = (n % 2 == 0) ? ALIGN_FIFTH_BYTE | (p << 2) : ALIGN_RERISE | (((p + n) % 4) << 2);
        port_queue[p].push_back(packet);
      end
      port_queue[p].push_back(new_packet(p, p, 'h08, 'hBEEF));
      port_queue[p].push_back(new_packet(p, p, 'h01, 10 + p));
    end
    wait_ports_idle('hF);
    drain(5000);
    check_lines_done();
    check_counters("after one event of each kind");
    if (irq !== 1'b0) begin
      fail("irq high with every IRQ_ENABLE bit clear");
    end
    for (int bit_index = 0; bit_index < 6; bit_index++) begin
      ahb_write('h00C, 1 << bit_index);
      repeat (6) @(posedge hclk);
      #0.1;
      if (irq !== expected_irq[bit_index]) begin
        fail($sformatf("irq is %b with IRQ_ENABLE bit %0d and IRQ_STATUS %h", irq, bit_index, expected_irq));
      end
    end
    ahb_write('h00C, 0);
    for (int p = 0; p < 4; p++) begin
      for (int k = 0; k < 7; k++) begin
        ahb_write(port_register(p, k), 'h1234);
        expect_register(port_register(p, k), 0, -1, "counter after a write");
        expected_port[p][k] = 0;
      end
    end
    for (int c = 0; c < contexts; c++) begin
      ahb_write('h408 + 16 * c, 1);
      expect_register('h408 + 16 * c, 0, -1, "CTX_TILES after a write");
      ahb_write('h40C + 16 * c, 1);
      expect_register('h40C + 16 * c, 0, -1, "CTX_DROPS after a write");
      expected_tiles[c] = 0;
    end

    // W1C
    ahb_write('h008, 'h01);
    expect_register('h008, 'h32, 'h3F, "IRQ_STATUS after clearing bit 0");
    ahb_write('h008, 'h30);
    expect_register('h008, 'h02, 'h3F, "IRQ_STATUS after clearing bits 5 and 4");
    ahb_write('h008, 'h3F);
    expect_register('h008, 'h00, 'h3F, "IRQ_STATUS after clearing all");
    expected_irq = 0;

    // each event alone on each port sets its own status bit
    for (int p = 0; p < 4; p++) begin
      for (int kind = 0; kind < 5; kind++) begin
        int bit_value;
        packet = new_packet(p, p, 'h2C, 80);
        case (kind)
          0: begin
            packet.header_xor = 'h3 << (6 * p + 2);
            bit_value = IRQ_ECC;
          end
          1: begin
            packet.crc_xor = 'h0101 << p;
            bit_value = IRQ_CRC;
          end
          2: begin
            packet.vc = (p + 5) % 16;
            bit_value = IRQ_UNMATCHED;
          end
          3: begin
            packet.align = ALIGN_RERISE | (((p + 2) % 4) << 2);
            bit_value = IRQ_ALIGN;
          end
          default: begin
            packet.wc = 400;
            packet.align = ALIGN_MIDDLE | (((p + 1) % 4) << 2);
            bit_value = IRQ_ALIGN;
          end
        endcase
        send_and_wait(packet);
        drain(3000);
        if (kind == 4 && !(lines[port_record[p]].ended && lines[port_record[p]].next_word > 0)) begin
          fail($sformatf("port %0d: the words before a lane gap in the middle of a packet did not leave as a cut line", p));
        end
        expect_register('h008, bit_value, 'h3F, $sformatf("IRQ_STATUS after event %0d on port %0d alone", kind, p));
        ahb_write('h008, 'h3F);
        expected_irq = 0;
      end
    end
    check_lines_done();
    check_counters("after each event alone");
    clear_counters();
    context_exact = 1;

    // interrupt with traffic on port 3, then hresetn alone
    ahb_write('h00C, IRQ_UNMATCHED);
    if (irq !== 1'b0) begin
      fail("irq high with no status bit set");
    end
    feed_long_percent = 60;
    start_feeders();
    set_feed('b1000);
    cycles(400);
    send_and_wait(new_packet(2, 9, 'h2C, 32));
    expected_irq |= IRQ_UNMATCHED;
    wait_irq(1, 100, "after an unmatched packet");
    repeat ($urandom_range(5)) @(posedge hclk);
    #($urandom_range(2400) * 0.001);
    hresetn = 1'b0;
    repeat (3) @(posedge hclk);
    #0.1;
    if (irq !== 1'b0) begin
      fail("irq still high 3 hclk cycles into hresetn");
    end
    repeat (3) @(posedge hclk);
    if (irq !== 1'b0) begin
      fail("irq high during hresetn");
    end
    #($urandom_range(2400) * 0.001);
    hresetn = 1'b1;
    ahb_until_ready('h008, IRQ_UNMATCHED, 50);
    wait_irq(1, 20, "after hresetn, with the core's status still set");
    ahb_write('h008, IRQ_UNMATCHED);
    expected_irq = 0;
    for (int i = 0; i < 5; i++) begin
      @(posedge hclk);
    end
    #0.1;
    if (irq !== 1'b0) begin
      fail("irq still high 5 hclk cycles after its status bit was cleared");
    end
    expect_register('h008, 0, 'h3F, "IRQ_STATUS after W1C");
    send_and_wait(new_packet(2, 9, 'h2C, 32));
    wait_irq(1, 100, "after a second unmatched packet");
    set_feed(0);
    stop_feed_and_wait('hF);
    drain(5000);
    check_lines_done();

    // core_rst_n alone; a read during it gets ERROR
    #($urandom_range(2400) * 0.001);
    start_core_reset();
    fork
      begin
        ahb_access(0, 'h000, 2, 0, data, error, aborted);
        if (!error) begin
          fail($sformatf("AHB read during core reset answered OKAY with %h", data));
        end
      end
      end_core_reset(4);
    join
    wait_irq(0, 20, "after core reset cleared IRQ_STATUS");
    ahb_until_ready('h008, 0, 100);
    expect_register('h00C, 0, -1, "IRQ_ENABLE after core reset");
    expect_register('h400, 0, -1, "CTX_CFG after core reset");
    expect_register(port_register(2, PORT_UNMATCHED), 0, -1, "counter after core reset");
    purge_all();

    // an access in the first hclk cycle after each reset ends
    #($urandom_range(2400) * 0.001);
    hresetn = 1'b0;
    repeat (4) @(posedge hclk);
    #($urandom_range(2400) * 0.001);
    hresetn = 1'b1;
    ahb_until_ready('h000, 'h43534932, 50);
    #($urandom_range(800) * 0.001);
    core_rst_n = 1'b0;
    predict_core_reset();
    end_core_reset(4);
    ahb_until_ready('h000, 'h43534932, 100);

    // hresetn in each hclk cycle of a write
    for (int k = 0; k < 14; k++) begin
      ahb_read('h00C, old_value);
      value = (old_value ^ (1 << (k % 6))) & 'h3F;
      fork
        begin
          ahb_access(1, 'h00C, 2, value, data, error, aborted);
        end
        begin
          @(posedge hclk);
          repeat (k) @(posedge hclk);
          #($urandom_range(2400) * 0.001);
          hresetn = 1'b0;
          repeat (4) @(posedge hclk);
          #($urandom_range(2400) * 0.001);
          hresetn = 1'b1;
        end
      join
      for (int attempt = 0; attempt < 60; attempt++) begin
        ahb_access(0, 'h00C, 2, 0, data, error, aborted);
        if (!error && !aborted) begin
          break;
        end
      end
      if (error || aborted) begin
        fail("AHB did not recover after hresetn inside a transfer");
      end else if (data != old_value && data != value) begin
        fail($sformatf("IRQ_ENABLE reads %h after a write of %h cut by hresetn, was %h", data, value, old_value));
      end
    end

    // core_rst_n in each hclk cycle of a read
    for (int k = 0; k < 14; k++) begin
      fork
        begin
          ahb_access(0, 'h000, 2, 0, data, error, aborted);
          if (!error && data != 'h43534932) begin
            fail($sformatf("AHB read cut by core reset answered OKAY with %h", data));
          end
        end
        begin
          @(posedge hclk);
          repeat (k) @(posedge hclk);
          #($urandom_range(2400) * 0.001);
          core_rst_n = 1'b0;
          predict_core_reset();
          end_core_reset(4);
        end
      join
      ahb_until_ready('h000, 'h43534932, 100);
    end

    // a context write in the middle of its line closes the tile as forced
    expect_register('h010, TILES, 'h3F3F, "POOL before the forced close");
    write_config(1, config_word(1, 1, 'h2C));
    port_queue[1].push_back(new_packet(1, 1, 'h00, 77));
    port_queue[1].push_back(new_packet(1, 1, 'h2C, 2880));
    while (!(port_active[1] && port_long[1] && port_cycle[1] > 300)) begin
      @(posedge rx_byteclk[1]);
    end
    record = port_record[1];
    lines[record].mode = MODE_PREFIX;
    context_exact = 0;
    write_config(1, config_word(1, 1, 'h2C));
    wait_ports_idle('b0010);
    port_queue[1].push_back(new_packet(1, 1, 'h00, 78));
    port_queue[1].push_back(new_packet(1, 1, 'h2C, 700));
    wait_ports_idle('b0010);
    drain(8000);
    check_lines_done();
    if (!lines[record].ended || lines[record].next_word >= lines[record].words) begin
      fail($sformatf("the line cut by a context write was not closed early (%0d of %0d words, ended %0d)",
                     lines[record].next_word, lines[record].words, lines[record].ended));
    end
    expect_register('h010, TILES, 'h3F3F, "POOL at the end");
  endtask

  // port buffer overflow with clk_core slowed to a fifth

  localparam int TRAIN_PACKETS = 160;
  localparam int LONG_TRAIN_PACKETS = 600;

  // long packets with a bad crc, so that headers also arrive in the byte cycle in which an owed end
  // entry is written; such a packet must be lost whole, so every packet counts once, as a crc error
  // if it was received whole or as an overflow if it was not
  task automatic owed_long_starts();
    int crc_before [4];
    int overflows_before [4];
    int packets_before [4];
    int sent_before [4];
    int crc_rise [4];
    int overflow_rise [4];
    int crc_lines_before [4];
    int ovf_lines_before [4];
    for (int p = 0; p < 4; p++) begin
      ahb_read(port_register(p, PORT_CRC_ERRORS), crc_before[p]);
      ahb_read(port_register(p, PORT_OVERFLOWS), overflows_before[p]);
      ahb_read(port_register(p, PORT_PACKETS), packets_before[p]);
      sent_before[p] = sent_packets[p];
      crc_lines_before[p] = crc_lines[p];
      ovf_lines_before[p] = ovf_lines[p];
    end
    for (int p = 0; p < 4; p++) begin
      for (int n = 0; n < LONG_TRAIN_PACKETS; n++) begin
        packet_t packet;
        packet = new_packet(p, p, 'h2C, 1 + n % 8);
        packet.crc_xor = 1 + $urandom_range(65534);
        packet.mode = MODE_PREFIX;
        port_queue[p].push_back(packet);
      end
    end
    wait_ports_idle('hF);

    for (int p = 0; p < 4; p++) begin
      int sent;
      int crc_errors;
      int lost;
      int received;
      int value;
      sent = sent_packets[p] - sent_before[p];
      for (int attempt = 0; attempt < 40; attempt++) begin
        ahb_read(port_register(p, PORT_CRC_ERRORS), value);
        crc_errors = value - crc_before[p];
        ahb_read(port_register(p, PORT_OVERFLOWS), value);
        lost = value - overflows_before[p];
        if (crc_errors + lost >= sent) begin
          break;
        end
        cycles(200);
      end
      ahb_read(port_register(p, PORT_PACKETS), value);
      received = value - packets_before[p];
      $display("port %0d: %0d long packets with a bad crc, PORT_CRC_ERRORS rose by %0d, PORT_OVERFLOWS by %0d and PORT_PACKETS by %0d",
               p, sent, crc_errors, lost, received);
      if (crc_errors == 0) begin
        fail($sformatf("port %0d received no long packet whole", p));
      end
      if (received >= sent) begin
        fail($sformatf("port %0d lost no long packet whole to a full buffer", p));
      end
      if (crc_errors + lost != sent) begin
        fail($sformatf("port %0d: %0d long packets sent, PORT_CRC_ERRORS rose by %0d and PORT_OVERFLOWS by %0d", p, sent,
                       crc_errors, lost));
      end
      if (received < crc_errors || received - crc_errors > lost) begin
        fail($sformatf("port %0d: PORT_PACKETS rose by %0d, not %0d received whole plus up to %0d cut", p, received,
                       crc_errors, lost));
      end
      crc_rise[p] = crc_errors;
      overflow_rise[p] = lost;
    end

    // each packet received whole leaves as one line with end and crc, and a cut one at most with ovf
    drain(20000);
    check_lines_done();
    for (int p = 0; p < 4; p++) begin
      if (crc_lines[p] - crc_lines_before[p] != crc_rise[p]) begin
        fail($sformatf("port %0d: %0d lines left with crc, PORT_CRC_ERRORS rose by %0d", p, crc_lines[p] - crc_lines_before[p],
                       crc_rise[p]));
      end
      if (ovf_lines[p] - ovf_lines_before[p] > overflow_rise[p]) begin
        fail($sformatf("port %0d: %0d lines left with ovf, PORT_OVERFLOWS rose by %0d", p, ovf_lines[p] - ovf_lines_before[p],
                       overflow_rise[p]));
      end
    end
    expect_register('h008, IRQ_CRC | IRQ_OVERFLOW, IRQ_CRC | IRQ_OVERFLOW, "after the long packets");
  endtask

  task automatic test_overflow();
    int silent [4] = '{PORT_ECC_ERRORS, PORT_CRC_ERRORS, PORT_UNMATCHED, PORT_ALIGN};
    int value;
    int overflows;
    int packets;
    int longs [4] = '{0, 0, 0, 0};
    int overflows_before [4];
    int packets_before [4];
    int sent_before [4];
    configure_two_per_port();
    for (int frame = 0; frame < 2; frame++) begin
      for (int p = 0; p < 4; p++) begin
        packet_t packet;
        for (int v = 0; v < 2; v++) begin
          packet = new_packet(p, p + 8 * v, 'h00, 50 + frame);
          packet.gap = (v == 0) ? 700 : 4;
          port_queue[p].push_back(packet);
        end
        for (int n = 0; n < 6; n++) begin
          packet = new_packet(p, p + 8 * (n % 2), (n % 2 == 1) ? 'h2B : 'h2C, 2880);
          packet.mode = MODE_PREFIX;
          port_queue[p].push_back(packet);
          longs[p]++;
        end
        for (int v = 0; v < 2; v++) begin
          port_queue[p].push_back(new_packet(p, p + 8 * v, 'h01, 50 + frame));
        end
      end
      wait_ports_idle('hF);
    end

    // afterwards short lines with long gaps pass whole
    for (int p = 0; p < 4; p++) begin
      packet_t packet;
      packet = new_packet(p, p, 'h00, 60);
      packet.gap = 700;
      port_queue[p].push_back(packet);
      for (int n = 0; n < 6; n++) begin
        packet = new_packet(p, p, 'h2C, 100 + 17 * n);
        packet.gap = 300;
        port_queue[p].push_back(packet);
        longs[p]++;
      end
    end
    wait_ports_idle('hF);
    drain(20000);
    check_lines_done();

    // short packets while clk_core runs at a fortieth, so that the buffers fill and packets
    // start while an end entry is owed
    for (int p = 0; p < 4; p++) begin
      ahb_read(port_register(p, PORT_OVERFLOWS), overflows_before[p]);
      ahb_read(port_register(p, PORT_PACKETS), packets_before[p]);
      sent_before[p] = sent_packets[p];
    end
    core_period = core_period * 8.0;
    for (int p = 0; p < 4; p++) begin
      for (int n = 0; n < TRAIN_PACKETS; n++) begin
        port_queue[p].push_back(new_packet(p, p, 'h08, n));
      end
    end
    wait_ports_idle('hF);
    core_period = core_period / 8.0;

    // every short packet is counted once, as received or as lost
    for (int p = 0; p < 4; p++) begin
      int sent;
      int received;
      int lost;
      sent = sent_packets[p] - sent_before[p];
      for (int attempt = 0; attempt < 40; attempt++) begin
        ahb_read(port_register(p, PORT_PACKETS), packets);
        ahb_read(port_register(p, PORT_OVERFLOWS), value);
        received = packets - packets_before[p];
        lost = value - overflows_before[p];
        if (received + lost >= sent) begin
          break;
        end
        cycles(200);
      end
      if (lost == 0) begin
        fail($sformatf("port %0d lost no whole packet to a full buffer", p));
      end
      if (received + lost != sent) begin
        fail($sformatf("port %0d: %0d short packets sent, PORT_PACKETS rose by %0d and PORT_OVERFLOWS by %0d", p, sent,
                       received, lost));
      end
    end
    overflows = 0;
    for (int p = 0; p < 4; p++) begin
      ahb_read(port_register(p, PORT_OVERFLOWS), value);
      overflows += value;
      if (value == 0) begin
        fail($sformatf("port %0d never overflowed", p));
      end
      ahb_read(port_register(p, PORT_PACKETS), packets);
      if (packets > sent_packets[p] || packets + value < sent_packets[p]) begin
        fail($sformatf("port %0d: %0d packets sent, PORT_PACKETS %0d, PORT_OVERFLOWS %0d", p, sent_packets[p], packets, value));
      end

      // packets lost whole plus lines cut, each counted once
      if (value < sent_packets[p] - packets + ovf_lines[p] || value > sent_packets[p] - packets + longs[p]) begin
        fail($sformatf("port %0d: PORT_OVERFLOWS %0d is not %0d lost plus %0d to %0d cut", p, value,
                       sent_packets[p] - packets, ovf_lines[p], longs[p]));
      end
      foreach (silent[i]) begin
        expect_register(port_register(p, silent[i]), 0, 'hFFFF, $sformatf("port %0d after overflow", p));
      end
    end
    if (ovf_tiles == 0) begin
      fail("no tile carried ovf");
    end
    if (ovf_tiles > overflows) begin
      fail($sformatf("%0d tiles carry ovf but PORT_OVERFLOWS adds up to %0d", ovf_tiles, overflows));
    end
    expect_register('h008, IRQ_OVERFLOW, IRQ_OVERFLOW, "overflow bit");
    owed_long_starts();
  endtask

  // each byte-domain reset alone, mid-packet

  task automatic reset_port_mid_packet(int p, int round);
    packet_t first;
    packet_t second;
    bit abort;
    int length;
    repeat (150 + $urandom_range(350)) @(posedge rx_byteclk[p]);
    while (!(port_active[p] && port_long[p] && port_cycle[p] >= 30 && port_cycle[p] + 12 < port_cycles[p])) begin
      @(posedge rx_byteclk[p]);
    end
    abort = round % 2 == 0;
    length = (round == 0) ? 4 : 4 + $urandom_range(3);
    #($urandom_range(3000) * 0.001);
    disturb_port(p, longint'(30 * 3200), MODE_PREFIX);
    if (verbose) begin
      $display("%0.3f port %0d reset for %0d cycles, abort %0d, in burst cycle %0d of %0d", $realtime, p, length, abort, port_cycle[p], port_cycles[p]);
    end
    if (abort) begin
      port_abort[p] = 1;
    end
    grace_until[p] = 1.0e12;
    rx_rst_n[p] = 1'b0;
    repeat (length) @(posedge rx_byteclk[p]);
    #($urandom_range(3000) * 0.001);
    first = random_line(p, p, 'h2C);
    first.wc = 300 + $urandom_range(700);
    first.gap = abort ? 0 : 4;
    first.mode = MODE_WHOLE_OR_NONE;
    second = random_line(p, p + 8, 'h2B);
    second.gap = 4;
    second.mode = MODE_EXACT;
    port_queue[p].push_front(second);
    port_queue[p].push_front(first);
    grace_until[p] = $realtime + 64 * 3.2;
    rx_rst_n[p] = 1'b1;
  endtask

  task automatic reset_port_rounds(int p);
    for (int round = 0; round < 3; round++) begin
      reset_port_mid_packet(p, round);
    end
  endtask

  task automatic test_port_reset();
    configure_two_per_port();
    feed_wc_min = 400;
    feed_long_percent = 30;
    start_feeders();
    set_feed('hF);
    cycles(500);
    fork
      reset_port_rounds(0);
      reset_port_rounds(1);
      reset_port_rounds(2);
      reset_port_rounds(3);
    join
    cycles(1500);
    stop_feed_and_wait('hF);
    drain(20000);
    check_lines_done();
    for (int p = 0; p < 4; p++) begin
      int packets;
      int silent [5] = '{PORT_ECC_ERRORS, PORT_CRC_ERRORS, PORT_OVERFLOWS, PORT_UNMATCHED, PORT_ALIGN};
      foreach (silent[i]) begin
        expect_register(port_register(p, silent[i]), 0, 'hFFFF, $sformatf("port %0d after its resets", p));
      end
      ahb_read(port_register(p, PORT_PACKETS), packets);
      if (packets > sent_packets[p] || packets < sent_packets[p] - 6) begin
        fail($sformatf("port %0d: %0d packets sent, PORT_PACKETS %0d", p, sent_packets[p], packets));
      end
    end
    for (int c = 0; c < 8; c++) begin
      expect_register('h40C + 16 * c, 0, 'hFFFF, "CTX_DROPS after port resets");
    end
  endtask

  // core_rst_n alone while rx_byteclk3 is stopped mid-packet

  task automatic test_core_reset();
    int data;
    bit error;
    bit aborted;
    configure_two_per_port();
    feed_long_percent = 40;
    start_feeders();
    set_feed('hF);
    set_out(OUT_RANDOM, 80);
    cycles(2500);
    while (!(port_active[3] && port_long[3] && port_cycle[3] > 40 && port_cycle[3] + 40 < port_cycles[3])) begin
      @(posedge rx_byteclk[3]);
    end
    byte_running[3] = 0;
    cycles(200 + $urandom_range(200));

    #($urandom_range(800) * 0.001);
    start_core_reset();
    for (int p = 0; p < 4; p++) begin
      port_exact[p] = 0;
    end
    fork
      begin
        ahb_access(0, 'h000, 2, 0, data, error, aborted);
        if (!error) begin
          fail($sformatf("AHB read during core reset answered OKAY with %h", data));
        end
      end
      end_core_reset(4);
    join
    while (reset_quiet > 0) begin
      @(posedge clk_core);
    end
    purge_all();
    ahb_until_ready('h000, 'h43534932, 100);

    // ports 0 to 2 stop, the contexts come back, and traffic resumes
    stop_feed_and_wait('b0111);
    cycles(300);
    configure_two_per_port();
    clear_counters();
    for (int p = 0; p < 3; p++) begin
      port_exact[p] = 1;
    end
    set_feed('b0111);
    cycles(1500);

    // the stopped port returns; its first burst may still find the clear handshake running
    grace_until[3] = $realtime + 64 * 3.2;
    byte_running[3] = 1;
    cycles(6000);
    stop_feed_and_wait('hF);
    set_out(OUT_READY);
    drain(20000);
    check_lines_done();
    check_counters("after core reset");
  endtask

  // every reset together at its minimum length from a random state

  // the first burst starts in the first byte cycle after the port's reset ends
  task automatic restart_port_after_reset(int p);
    packet_t packet;
    repeat (4) @(posedge rx_byteclk[p]);
    #($urandom_range(3000) * 0.001);
    packet = new_packet(p, p, 'h2C, 200 + $urandom_range(400));
    packet.gap = 0;
    port_queue[p].push_front(packet);
    grace_until[p] = $realtime + 64 * 3.2;
    rx_rst_n[p] = 1'b1;
  endtask

  task automatic test_all_resets();
    int data;
    bit error;
    bit aborted;
    configure_two_per_port();
    feed_long_percent = 40;
    start_feeders();
    for (int round = 0; round < 3; round++) begin
      set_feed('hF);
      set_out(OUT_RANDOM, 50 + $urandom_range(50));
      cycles(1000 + $urandom_range(2000));

      #($urandom_range(2500) * 0.001);
      for (int p = 0; p < 4; p++) begin
        port_abort[p] = 1;
        grace_until[p] = 1.0e12;
        rx_rst_n[p] = 1'b0;
        port_exact[p] = 0;
      end
      hresetn = 1'b0;
      start_core_reset();
      fork
        end_core_reset(4);
        begin
          repeat (4) @(posedge hclk);
          #($urandom_range(2400) * 0.001);
          hresetn = 1'b1;
          ahb_access(0, 'h000, 2, 0, data, error, aborted);
          if (!error && !aborted && data != 'h43534932) begin
            fail($sformatf("AHB read in the first cycle after the resets answered OKAY with %h", data));
          end
        end
        restart_port_after_reset(0);
        restart_port_after_reset(1);
        restart_port_after_reset(2);
        restart_port_after_reset(3);
      join
      while (reset_quiet > 0) begin
        @(posedge clk_core);
      end
      purge_all();
      ahb_until_ready('h000, 'h43534932, 100);
      stop_feed_and_wait('hF);
      cycles(300);
      configure_two_per_port();
      clear_counters();
      for (int p = 0; p < 4; p++) begin
        port_exact[p] = 1;
      end
      context_exact = 1;
      set_feed('hF);
      cycles(2500);
      stop_feed_and_wait('hF);
      drain(20000);
      check_lines_done();
      check_counters($sformatf("after reset round %0d", round));
    end
  endtask


  // a one-cycle burst that cannot start a header, then a packet after exactly the minimum gap

  localparam int STRAY_GAP = 4;

  function automatic packet_t stray_burst(int p, int lanes);
    packet_t packet;
    packet = new_packet(p, 0, 'h08, 0);
    packet.stray_lanes = lanes;
    return packet;
  endfunction

  // the predictor forgets a line that was reported lost, so that the lines after it are judged alone
  function automatic void forget_line(int c, int record);
    foreach (pending[c][k]) begin
      if (pending[c][k] == record) begin
        pending[c].delete(k);
        break;
      end
    end
    line_low[c]--;
    line_high[c]--;
    expected_tiles[c] -= (lines[record].words + TILE_WORDS - 1) / TILE_WORDS;
  endfunction

  task automatic send_after_stray(int lanes, packet_t packet);
    int record;
    int p;
    int align_before;
    int packets_before;
    int align_after;
    int packets_after;
    p = packet.port;
    ahb_read(port_register(p, PORT_ALIGN), align_before);
    ahb_read(port_register(p, PORT_PACKETS), packets_before);
    port_queue[p].push_back(stray_burst(p, lanes));
    packet.gap = STRAY_GAP;
    port_queue[p].push_back(packet);
    wait_ports_idle(1 << p);
    record = port_record[p];
    drain(1500);
    ahb_read(port_register(p, PORT_ALIGN), align_after);
    ahb_read(port_register(p, PORT_PACKETS), packets_after);
    if (align_after - align_before != 1) begin
      fail($sformatf("lanes %b: PORT_ALIGN rose by %0d for one burst", 4'(lanes), align_after - align_before));
      expected_port[p][PORT_ALIGN] += align_after - align_before - 1;
    end
    if (packets_after - packets_before != 1) begin
      fail($sformatf("lanes %b: PORT_PACKETS rose by %0d for the packet after the burst", 4'(lanes), packets_after - packets_before));
      expected_port[p][PORT_PACKETS] += packets_after - packets_before - 1;
    end
    if (packet.dt >= 'h10 && (!lines[record].ended || lines[record].next_word != lines[record].words)) begin
      fail($sformatf("lanes %b: the packet of %0d bytes after a one-cycle burst did not leave whole", 4'(lanes), packet.wc));
      forget_line(0, record);
    end
  endtask

  task automatic test_stray_burst();
    int masks [$] = '{'h2, 'h4, 'h5, 'h6, 'h8, 'h9, 'hA, 'hB, 'hC, 'hD, 'hE};
    int frame;
    write_config(0, config_word(0, 0, 'h2A));

    // lines with no frame start yet
    foreach (masks[i]) begin
      send_after_stray(masks[i], new_packet(0, 0, 'h2A, 2 + $urandom_range(98)));
    end

    // a frame start behind a burst on lane 1 and on lane 2
    for (int lane = 1; lane <= 2; lane++) begin
      frame = 900 + lane;
      send_after_stray(1 << lane, new_packet(0, 0, 'h00, frame));
      expect_register('h404, frame, -1, $sformatf("CTX_FRAME after a frame start behind lane %0d alone", lane));
      send_and_wait(new_packet(0, 0, 'h2A, 2 + $urandom_range(98)));
      drain(1500);
      expect_register('h404, frame | (1 << 16), -1, $sformatf("CTX_FRAME after a line behind lane %0d alone", lane));
    end

    // the same inside the frame
    foreach (masks[i]) begin
      send_after_stray(masks[i], new_packet(0, 0, 'h2A, 2 + $urandom_range(98)));
    end
    drain(3000);
    check_lines_done();
    check_counters("after one-cycle bursts");
  endtask

  // a context write between two lines of the context, with the older line still queued

  localparam int ORDER_ROUNDS = 6;

  bit order_watch = 0;
  int order_flags [$];
  logic [63:0] order_stamps [$];

  task automatic watch_context_zero();
    forever begin
      @(posedge clk_core);
      if (order_watch && out_valid === 1'b1 && out_ready && out_desc && out_tag == 0) begin
        order_flags.push_back(int'(out_data[125:119]));
        order_stamps.push_back(out_data[63:0]);
      end
    end
  endtask

  // the write closes the open tile, drops the rest of the line and clears the line count and the frame start
  task automatic rewrite_context(int c);
    ahb_write('h400 + 16 * c, config_value[c]);
    fs_seen[c] = 0;
    frame_number[c] = 0;
    frame_id[c] = -1;
    line_low[c] = 0;
    line_high[c] = 0;
  endtask

  task automatic test_context_write_order();
    packet_t first;
    packet_t second;
    int first_record;
    bit cut;
    bit later;
    string write_kind;
    write_config(0, config_word(0, 0, 'h2A));
    write_config(1, config_word(1, 0, 'h2B));
    context_exact = 0;
    fork
      watch_context_zero();
    join_none

    for (int round = 0; round < ORDER_ROUNDS; round++) begin
      cut = round % 2 == 1;
      write_kind = cut ? "a context write that cut line A" : "a context write";
      order_flags.delete();
      order_stamps.delete();
      order_watch = 1;
      set_out(OUT_HOLD);
      cycles(4);
      port_queue[0].push_back(new_packet(0, 0, 'h00, 600 + round));
      port_queue[1].push_back(new_packet(1, 0, 'h00, 700 + round));
      wait_ports_idle('b0011);

      // two tiles on port 1: the reader holds the first, the second waits in the queue
      send_and_wait(new_packet(1, 0, 'h2B, 2048));

      // line A closes behind it, or is cut by the write
      if (!cut) begin
        first = new_packet(0, 0, 'h2A, 1 + $urandom_range(499));
        send_and_wait(first);
        first_record = port_record[0];
        cycles(200);
        rewrite_context(0);
      end else begin
        first = new_packet(0, 0, 'h2A, 300 + $urandom_range(200));
        port_queue[0].push_back(first);
        while (!(port_active[0] && port_long[0] && port_cycle[0] >= 20)) begin
          @(posedge rx_byteclk[0]);
        end
        first_record = port_record[0];
        lines[first_record].mode = MODE_PREFIX;
        rewrite_context(0);
        wait_ports_idle('b0001);
      end

      // line B carries nofs and ts 0
      second = new_packet(0, 0, 'h2A, 1 + $urandom_range(499));
      send_and_wait(second);
      cycles(200);
      set_out(OUT_READY);
      drain(8000);
      order_watch = 0;
      check_lines_done();
      if (cut && lines[first_record].ended && lines[first_record].next_word >= lines[first_record].words) begin
        fail($sformatf("round %0d: the context write did not cut line A (%0d of %0d words)", round,
                       lines[first_record].next_word, lines[first_record].words));
      end

      // the tiles of context 0 in the order they left
      later = 0;
      foreach (order_flags[i]) begin
        if ((order_flags[i] & FLAG_NOFS) != 0) begin
          later = 1;
          if (order_stamps[i] != 0) begin
            fail($sformatf("round %0d: ctx 0 tile with nofs has ts %h", round, order_stamps[i]));
          end
        end else if (later) begin
          fail($sformatf("round %0d: ctx 0 tile %0d of line A (flags %02h) left after line B, which followed %s",
                         round, i, order_flags[i], write_kind));
        end
      end
      if (order_flags.size() != 2) begin
        fail($sformatf("round %0d: %0d tiles of ctx 0 left, expected A and B", round, order_flags.size()));
      end
      purge_all();

      check_counters($sformatf("after round %0d", round));
      for (int c = 0; c < 2; c++) begin
        expect_register('h408 + 16 * c, expected_tiles[c], 'hFFFF, $sformatf("CTX_TILES %0d after round %0d", c, round));
        expect_register('h40C + 16 * c, 0, 'hFFFF, $sformatf("CTX_DROPS %0d after round %0d", c, round));
      end
      expect_register('h404, line_low[0] << 16, 'hFFFF0000, $sformatf("CTX_FRAME 0 line count after round %0d", round));
      expect_register('h414, (700 + round) | (1 << 16), -1, $sformatf("CTX_FRAME 1 after round %0d", round));
    end
  endtask

  // output rate with tiles waiting, and with short lines on every port

  localparam int RATE_LINES = 5;
  localparam int RATE_TILES = 4 * RATE_LINES;
  localparam int RATE_BEATS = RATE_TILES * (TILE_WORDS + 1);
  localparam int SHORT_LINES = 100;

  task automatic test_output_rate();
    int value;
    int beats;
    longint ready_cycle;
    longint first_cycle;
    longint last_cycle;
    int sizes [3] = '{1, 4, 8};
    for (int p = 0; p < 4; p++) begin
      write_config(p, config_word(p, 0, 'h2A));
    end

    // twenty full tiles wait behind a held output
    set_out(OUT_HOLD);
    cycles(4);
    for (int p = 0; p < 4; p++) begin
      for (int n = 0; n < RATE_LINES; n++) begin
        port_queue[p].push_back(new_packet(p, 0, 'h2A, 16 * TILE_WORDS));
      end
    end
    wait_ports_idle('hF);
    cycles(300);
    ahb_read('h010, value);
    if ((value & 'h3F) != TILES - RATE_TILES) begin
      fail($sformatf("POOL reads %h with %0d tiles closed behind a held output", value, RATE_TILES));
    end

    // one beat per cycle from the first to the last
    set_out(OUT_READY);
    @(posedge clk_core);
    ready_cycle = longint'(core_cycles);
    beats = 0;
    first_cycle = -1;
    last_cycle = -1;
    for (int cycle = 0; cycle < 4 * RATE_BEATS && beats < RATE_BEATS; cycle++) begin
      @(posedge clk_core);
      if (out_valid === 1'b1 && out_ready) begin
        beats++;
        last_cycle = longint'(core_cycles);
        if (first_cycle < 0) begin
          first_cycle = last_cycle;
        end
      end
    end
    $display("output rate: %0d beats in %0d cycles, first beat %0d cycles after out_ready", beats,
             last_cycle - first_cycle + 1, first_cycle - ready_cycle);
    if (beats != RATE_BEATS) begin
      fail($sformatf("%0d of %0d beats left", beats, RATE_BEATS));
    end else if (last_cycle - first_cycle + 1 != RATE_BEATS) begin
      fail($sformatf("%0d beats of %0d waiting tiles took %0d cycles from the first to the last", RATE_BEATS, RATE_TILES,
                     last_cycle - first_cycle + 1));
    end
    if (first_cycle - ready_cycle > 4) begin
      fail($sformatf("first beat %0d cycles after out_ready rose", first_cycle - ready_cycle));
    end
    drain(3000);
    check_lines_done();
    check_counters("after the held tiles");

    // short lines back to back on every port with out_ready high
    foreach (sizes[i]) begin
      for (int p = 0; p < 4; p++) begin
        port_queue[p].push_back(new_packet(p, 0, 'h00, 800 + i));
        for (int n = 0; n < SHORT_LINES; n++) begin
          port_queue[p].push_back(new_packet(p, 0, 'h2A, sizes[i]));
        end
      end
      wait_ports_idle('hF);
      drain(3000);
      check_lines_done();
      for (int p = 0; p < 4; p++) begin
        ahb_read('h40C + 16 * p, value);
        $display("lines of %0d bytes: ctx %0d dropped %0d of %0d", sizes[i], p, value & 'hFFFF, SHORT_LINES);
        if ((value & 'hFFFF) != 0) begin
          fail($sformatf("ctx %0d dropped %0d of %0d lines of %0d bytes", p, value & 'hFFFF, SHORT_LINES, sizes[i]));
        end
      end
      check_counters($sformatf("after lines of %0d bytes", sizes[i]));
    end
  endtask

  // one-word tiles among full ones, with tiles waiting and out_ready high

  localparam int SPLIT_ROUNDS = 3;
  localparam int SPLIT_TILES = 4 * 2 * SPLIT_ROUNDS;
  localparam int SPLIT_BEATS = 4 * SPLIT_ROUNDS * (TILE_WORDS + 3);
  localparam int BACKLOG_LINES = 6;
  localparam int BACKLOG_TILES = 4 * BACKLOG_LINES;
  localparam int BACKLOG_BEATS = BACKLOG_TILES * (TILE_WORDS + 1);
  localparam int JOINED_MIN = 8;
  localparam int FIRST_BEAT_CYCLES = 4;
  localparam int LEAD_CYCLES = 40;

  int left_words [4][$];
  int idle_after [2][2];
  bit one_word_feed = 0;
  bit one_word_feed_done = 0;

  // keys rise with the port number
  task automatic start_frames_in_port_order(int frame);
    for (int p = 0; p < 4; p++) begin
      send_and_wait(new_packet(p, context_vc(p), 'h00, frame + p));
    end
  endtask

  // Port 0 starts first, so that the tile which the reader takes before the others close is
  // context 0's, whose key is the lowest. The tiles then leave in key order.
  task automatic queue_tiles(int lines_per_port, bit one_word_between);
    for (int p = 0; p < 4; p++) begin
      if (p == 1) begin
        cycles(LEAD_CYCLES);
      end
      for (int n = 0; n < lines_per_port; n++) begin
        port_queue[p].push_back(new_packet(p, context_vc(p), context_dt(p), 16 * TILE_WORDS));
        if (one_word_between) begin
          port_queue[p].push_back(new_packet(p, context_vc(p), context_dt(p), 1 + $urandom_range(15)));
        end
      end
    end
    wait_ports_idle('hF);
    cycles(300);
  endtask

  task automatic feed_one_word_lines(int p);
    packet_t packet;
    while (one_word_feed) begin
      packet = new_packet(p, context_vc(p), context_dt(p), 1 + $urandom_range(15));
      packet.gap = 8 + $urandom_range(22);
      send_and_wait(packet);
    end
    one_word_feed_done = 1;
  endtask

  // From out_ready rising until full_target beats of full tiles and all_target beats in all have
  // left. Idle cycles are those without a beat between the first beat and the last. Each run of
  // them is counted in idle_after by the kinds of the tile before and the tile that it delays
  // (0 full, 1 one-word).
  task automatic measure_drain(int full_target, int all_target, output int beats, output int full_beats,
                               output int one_word_tiles, output int idle, output int startup, output int span);
    longint ready_cycle;
    longint first_cycle;
    longint last_cycle;
    bit in_full;
    bit previous_full;
    int gap;
    for (int p = 0; p < 4; p++) begin
      left_words[p].delete();
    end
    idle_after = '{'{0, 0}, '{0, 0}};
    gap = 0;
    set_out(OUT_READY);
    @(posedge clk_core);
    ready_cycle = longint'(core_cycles);
    beats = 0;
    full_beats = 0;
    one_word_tiles = 0;
    idle = 0;
    first_cycle = -1;
    last_cycle = -1;
    in_full = 1;
    previous_full = 1;
    for (int cycle = 0; cycle < 4 * (full_target + all_target) && (full_beats < full_target || beats < all_target); cycle++) begin
      @(posedge clk_core);
      if (out_ready !== 1'b1) begin
        fail("out_ready low while the drain is measured");
      end
      if (out_valid === 1'b1 && out_ready) begin
        if (out_desc) begin
          previous_full = in_full;
          in_full = out_data[114:108] == 7'(TILE_WORDS);
          if (!in_full) begin
            one_word_tiles++;
          end
          if (out_tag < 4) begin
            left_words[out_tag].push_back(int'(out_data[114:108]));
          end else begin
            fail($sformatf("a tile of ctx %0d, which is not enabled", out_tag));
          end
        end
        if (gap > 0) begin
          idle_after[!previous_full][!in_full] += gap;
          if (verbose) begin
            $display("%0d idle before beat %0d, %s of a %s tile after a %s tile", gap, beats, out_desc ? "descriptor" : "data",
                     in_full ? "full" : "one-word", previous_full ? "full" : "one-word");
          end
        end
        gap = 0;
        beats++;
        if (in_full) begin
          full_beats++;
        end
        last_cycle = longint'(core_cycles);
        if (first_cycle < 0) begin
          first_cycle = last_cycle;
        end
      end else if (first_cycle >= 0) begin
        idle++;
        gap++;
      end
    end
    startup = int'(first_cycle - ready_cycle);
    span = int'(last_cycle - first_cycle + 1);
  endtask

  function automatic void report_idle();
    $display("idle cycles in a full tile after a full one %0d, after a one-word one %0d; in a one-word tile after a full one %0d, after a one-word one %0d",
             idle_after[0][0], idle_after[1][0], idle_after[0][1], idle_after[1][1]);
  endfunction

  function automatic string left_list(int p);
    string text;
    text = "";
    foreach (left_words[p][i]) begin
      text = {text, (i == 0) ? "" : " ", $sformatf("%0d", left_words[p][i])};
    end
    return text;
  endfunction

  task automatic test_short_tiles();
    int value;
    int beats;
    int full_beats;
    int one_word_tiles;
    int idle;
    int startup;
    int span;
    string expected;
    for (int p = 0; p < 4; p++) begin
      write_config(p, config_word(p, 4 * p + 1, 'h2A + p));
    end

    // on each port three times a full tile and a one-word tile, behind a held output
    set_out(OUT_HOLD);
    cycles(4);
    start_frames_in_port_order(1000);
    queue_tiles(SPLIT_ROUNDS, 1);
    ahb_read('h010, value);
    if ((value & 'h3F) != TILES - SPLIT_TILES) begin
      fail($sformatf("POOL reads %h with %0d tiles closed behind a held output", value, SPLIT_TILES));
    end

    // one beat per cycle from the first to the last, a full tile after a one-word tile included
    measure_drain(0, SPLIT_BEATS, beats, full_beats, one_word_tiles, idle, startup, span);
    $display("full and one-word tiles: %0d beats in %0d cycles, %0d idle, first beat %0d cycles after out_ready", beats,
             span, idle, startup);
    report_idle();
    if (beats != SPLIT_BEATS) begin
      fail($sformatf("%0d of %0d beats left", beats, SPLIT_BEATS));
    end else if (span != SPLIT_BEATS) begin
      fail($sformatf("%0d beats of %0d waiting full and one-word tiles took %0d cycles from the first to the last",
                     SPLIT_BEATS, SPLIT_TILES, span));
    end
    if (startup > FIRST_BEAT_CYCLES) begin
      fail($sformatf("first beat %0d cycles after out_ready rose", startup));
    end
    expected = "";
    for (int n = 0; n < SPLIT_ROUNDS; n++) begin
      expected = {expected, (n == 0) ? "" : " ", $sformatf("%0d 1", TILE_WORDS)};
    end
    for (int p = 0; p < 4; p++) begin
      if (left_list(p) != expected) begin
        fail($sformatf("ctx %0d tiles left with %s words, expected %s", p, left_list(p), expected));
      end
    end
    drain(3000);
    check_lines_done();
    check_counters("after full and one-word tiles");

    // a backlog of full tiles drains while one-word tiles of port 0 join it ahead of later keys
    set_out(OUT_HOLD);
    cycles(4);
    start_frames_in_port_order(1100);
    queue_tiles(BACKLOG_LINES, 0);
    ahb_read('h010, value);
    if ((value & 'h3F) != TILES - BACKLOG_TILES) begin
      fail($sformatf("POOL reads %h with %0d tiles closed behind a held output", value, BACKLOG_TILES));
    end
    one_word_feed = 1;
    one_word_feed_done = 0;
    fork
      feed_one_word_lines(0);
    join_none
    measure_drain(BACKLOG_BEATS, 0, beats, full_beats, one_word_tiles, idle, startup, span);
    one_word_feed = 0;
    $display("backlog: %0d beats of %0d full tiles and %0d one-word tiles in %0d cycles, %0d idle, first beat %0d cycles after out_ready",
             beats, BACKLOG_TILES, one_word_tiles, span, idle, startup);
    report_idle();
    if (full_beats != BACKLOG_BEATS) begin
      fail($sformatf("%0d of %0d beats of the backlog left", full_beats, BACKLOG_BEATS));
    end else if (idle != 0) begin
      fail($sformatf("%0d idle cycles while the backlog drained: %0d beats of %0d full and %0d one-word tiles took %0d cycles",
                     idle, beats, BACKLOG_TILES, one_word_tiles, span));
    end
    if (startup > FIRST_BEAT_CYCLES) begin
      fail($sformatf("first beat %0d cycles after out_ready rose", startup));
    end
    if (one_word_tiles < JOINED_MIN) begin
      fail($sformatf("only %0d one-word tiles joined the backlog, fewer than %0d", one_word_tiles, JOINED_MIN));
    end
    expected = "";
    for (int n = 0; n < BACKLOG_LINES; n++) begin
      expected = {expected, (n == 0) ? "" : " ", $sformatf("%0d", TILE_WORDS)};
    end
    for (int p = 1; p < 4; p++) begin
      if (left_list(p) != expected) begin
        fail($sformatf("ctx %0d tiles left with %s words, expected %s", p, left_list(p), expected));
      end
    end
    for (int n = 0; n < one_word_tiles; n++) begin
      expected = {expected, " 1"};
    end
    if (left_list(0) != expected) begin
      fail($sformatf("ctx 0 tiles left with %s words, expected %s", left_list(0), expected));
    end
    while (!one_word_feed_done) begin
      @(posedge clk_core);
    end
    wait_ports_idle('b0001);
    drain(3000);
    check_lines_done();
    check_counters("after the backlog");
  endtask

  function automatic void prepare_test();
    deadline_ns = 120000.0;
    foreach (test_name[i]) begin
      if (test_name[i] == ",") begin
        deadline_ns += 120000.0;
      end
    end
    if (test_name == "overflow") begin
      core_period = core_period * 5.0;
      deadline_ns = 200000.0;
    end
  endfunction

  task automatic run_one_test(string name);
    case (name)
      "workload", "packet_errors", "frames", "pool": run_case(name);
      "backpressure": test_backpressure();
      "registers": test_registers();
      "overflow": test_overflow();
      "port_reset": test_port_reset();
      "core_reset": test_core_reset();
      "all_resets": test_all_resets();
      "stray_burst": test_stray_burst();
      "context_write_order": test_context_write_order();
      "output_rate": test_output_rate();
      "short_tiles": test_short_tiles();
      default: fail($sformatf("no test named %s", name));
    endcase
  endtask

  // a run can name several tests, separated by commas; a core reset between them clears the
  // design and the predictor, so that a failure in one does not spill into the next.
  task automatic run_test();
    string names [$];
    string list;
    int start;
    list = test_name;
    start = 0;
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list[i] == ",") begin
        names.push_back(list.substr(start, i - 1));
        start = i + 1;
      end
    end
    foreach (names[i]) begin
      if (i > 0) begin
        cycles(20);
        start_core_reset();
        end_core_reset(4);
        while (reset_quiet > 0) begin
          @(posedge clk_core);
        end
        purge_all();
        set_out(OUT_READY);
        context_exact = 1;
        ahb_until_ready('h000, 'h43534932, 100);
      end
      test_name = names[i];
      test_errors = 0;
      run_one_test(names[i]);
      if (names.size() > 1) begin
        $display("test %s: %0d errors", names[i], test_errors);
      end
    end
  endtask
