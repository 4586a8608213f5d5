`timescale 1ns / 1ps

module x_after_reset_tb;

  // defaults, overridden by plusargs
  real core_period = 0.8889;
  real byte_period = 3.2;
  real hclk_period = 2.5;
  int reset_cycles = 4;
  int check_cycles = 2000;

  logic clk_core = 0;
  logic hclk = 0;
  logic [3:0] byte_clk = '0;
  logic core_rst_n = 0;
  logic hresetn = 0;
  logic [3:0] byte_rst_n = '0;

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

  // idle inputs
  csi_capture dut (
    .clk_core    (clk_core),
    .core_rst_n  (core_rst_n),
    .rx_byteclk0 (byte_clk[0]),
    .rx0_rst_n   (byte_rst_n[0]),
    .rx0_data    (32'h0),
    .rx0_valid   (4'h0),
    .rx_byteclk1 (byte_clk[1]),
    .rx1_rst_n   (byte_rst_n[1]),
    .rx1_data    (32'h0),
    .rx1_valid   (4'h0),
    .rx_byteclk2 (byte_clk[2]),
    .rx2_rst_n   (byte_rst_n[2]),
    .rx2_data    (32'h0),
    .rx2_valid   (4'h0),
    .rx_byteclk3 (byte_clk[3]),
    .rx3_rst_n   (byte_rst_n[3]),
    .rx3_data    (32'h0),
    .rx3_valid   (4'h0),
    .out_valid   (out_valid),
    .out_ready   (1'b1),
    .out_data    (out_data),
    .out_tag     (out_tag),
    .out_desc    (out_desc),
    .out_last    (out_last),
    .ts_value    (64'h0),
    .hclk        (hclk),
    .hresetn     (hresetn),
    .hsel        (1'b0),
    .haddr       (12'h0),
    .htrans      (2'b00),
    .hwrite      (1'b0),
    .hsize       (3'b010),
    .hwdata      (32'h0),
    .hready      (1'b1),
    .hrdata      (hrdata),
    .hreadyout   (hreadyout),
    .hresp       (hresp),
    .irq         (irq),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (16'h0),
    .scan_out    (scan_out)
  );

  // watched signals
  localparam int OUTPUTS = 22;
  wire [OUTPUTS-1:0] outputs = {scan_out, irq, hresp, hreadyout, out_last, out_desc, out_valid};
  string output_name [OUTPUTS];

  `include "sram_pins.svh"

  initial begin
    output_name[0] = "out_valid";
    output_name[1] = "out_desc";
    output_name[2] = "out_last";
    output_name[3] = "hreadyout";
    output_name[4] = "hresp";
    output_name[5] = "irq";
    for (int i = 0; i < 16; i++) begin
      output_name[6 + i] = $sformatf("scan_out[%0d]", i);
    end
  end

  // clocks, each from its own phase
  initial begin
    #0.31;
    forever begin
      clk_core = 1;
      #(core_period / 2);
      clk_core = 0;
      #(core_period / 2);
    end
  end

  initial begin
    #0.57;
    forever begin
      hclk = 1;
      #(hclk_period / 2);
      hclk = 0;
      #(hclk_period / 2);
    end
  end

  for (genvar port = 0; port < 4; port++) begin : gen_byte_clock
    initial begin
      #(0.43 + 0.71 * port);
      forever begin
        byte_clk[port] = 1;
        #(byte_period / 2);
        byte_clk[port] = 0;
        #(byte_period / 2);
      end
    end
  end

  // resets, all asserted from the start, each released after its own clock's cycles
  int core_reset_cycles;
  int ahb_reset_cycles;
  int byte_reset_cycles [4];
  int released = 0;

  initial begin
    void'($value$plusargs("core_period=%f", core_period));
    void'($value$plusargs("byte_period=%f", byte_period));
    void'($value$plusargs("hclk_period=%f", hclk_period));
    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    void'($value$plusargs("check_cycles=%d", check_cycles));
    core_reset_cycles = reset_cycles;
    ahb_reset_cycles = reset_cycles;
    for (int port = 0; port < 4; port++) begin
      byte_reset_cycles[port] = reset_cycles;
    end
    void'($value$plusargs("core_rst_n=%d", core_reset_cycles));
    void'($value$plusargs("hresetn=%d", ahb_reset_cycles));
    for (int port = 0; port < 4; port++) begin
      int cycles;
      string format;
      format = $sformatf("rx%0d_rst_n=%%d", port);
      if ($value$plusargs(format, cycles)) byte_reset_cycles[port] = cycles;
    end
    $display("RESET core_rst_n %0d hresetn %0d rx_rst_n %0d %0d %0d %0d cycles", core_reset_cycles,
             ahb_reset_cycles, byte_reset_cycles[0], byte_reset_cycles[1], byte_reset_cycles[2],
             byte_reset_cycles[3]);
  end

  // A reset of zero cycles is never asserted at all.
  initial begin
    #0.001;
    if (core_reset_cycles == 0) core_rst_n = 1;
    repeat (core_reset_cycles) @(posedge clk_core);
    @(negedge clk_core);
    core_rst_n = 1;
    released++;
  end

  initial begin
    #0.001;
    if (ahb_reset_cycles == 0) hresetn = 1;
    repeat (ahb_reset_cycles) @(posedge hclk);
    @(negedge hclk);
    hresetn = 1;
    released++;
  end

  for (genvar port = 0; port < 4; port++) begin : gen_byte_reset
    initial begin
      #0.001;
      if (byte_reset_cycles[port] == 0) byte_rst_n[port] = 1;
      repeat (byte_reset_cycles[port]) @(posedge byte_clk[port]);
      @(negedge byte_clk[port]);
      byte_rst_n[port] = 1;
      released++;
    end
  end

  initial begin
    if ($test$plusargs("dump")) begin
      $dumpfile("x_after_reset.vcd");
      $dumpvars(0, dut);
    end
  end

  // checks at every edge of every clock from the last release on
  logic checking = 0;
  int samples = 0;
  int output_unknown [OUTPUTS];
  int sram_unknown [SRAM_PINS];
  realtime output_first [OUTPUTS];
  realtime sram_first [SRAM_PINS];

  task automatic sample();
    if (!checking) return;
    samples++;
    for (int i = 0; i < OUTPUTS; i++) begin
      if ($isunknown(outputs[i])) begin
        if (output_unknown[i] == 0) output_first[i] = $realtime;
        output_unknown[i]++;
      end
    end
    for (int i = 0; i < SRAM_PINS; i++) begin
      if ($isunknown(sram_pin[i])) begin
        if (sram_unknown[i] == 0) sram_first[i] = $realtime;
        sram_unknown[i]++;
      end
    end
  endtask

  always @(clk_core) sample();
  always @(hclk) sample();
  always @(byte_clk) sample();

  initial begin
    int bad_outputs;
    int bad_pins;
    realtime start;
    wait (released == 6);
    start = $realtime;
    checking = 1;
    sample();
    repeat (check_cycles) @(posedge clk_core);
    @(negedge clk_core);
    checking = 0;

    bad_outputs = 0;
    bad_pins = 0;
    for (int i = 0; i < OUTPUTS; i++) begin
      if (output_unknown[i] > 0) begin
        bad_outputs++;
        $display("UNKNOWN %s in %0d samples, first at %0.3f ns", output_name[i], output_unknown[i], output_first[i]);
      end
    end
    for (int i = 0; i < SRAM_PINS; i++) begin
      if (sram_unknown[i] > 0) begin
        bad_pins++;
        $display("UNKNOWN %s in %0d samples, first at %0.3f ns", sram_pin_name[i], sram_unknown[i], sram_first[i]);
      end
    end
    $display("RESULT outputs %0d unknown of %0d, sram pins %0d unknown of %0d, %0d core cycles from %0.3f ns, %0d samples",
             bad_outputs, OUTPUTS, bad_pins, SRAM_PINS, check_cycles, start, samples);
    $finish;
  end

endmodule
