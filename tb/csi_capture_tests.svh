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

  task automatic test_overflow();
    int silent [4] = '{PORT_ECC_ERRORS, PORT_CRC_ERRORS, PORT_UNMATCHED, PORT_ALIGN};
    int value;
    int overflows;
    int packets;
    int longs [4] = '{0, 0, 0, 0};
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


  function automatic void prepare_test();
    deadline_ns = 120000.0;
    if (test_name == "overflow") begin
      core_period = core_period * 5.0;
      deadline_ns = 200000.0;
    end
  endfunction

  task automatic run_test();
    case (test_name)
      "workload", "packet_errors", "frames", "pool": run_case(test_name);
      "backpressure": test_backpressure();
      "registers": test_registers();
      "overflow": test_overflow();
      "port_reset": test_port_reset();
      "core_reset": test_core_reset();
      "all_resets": test_all_resets();
      default: fail($sformatf("no test named %s", test_name));
    endcase
  endtask
