`timescale 1ns / 1ps

module scan_shift_tb;

  `include "chains.svh"

  localparam real PERIOD = 10.0;

  logic test_clock = 0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  // every clock port on the one test clock, functional inputs idle
  csi_capture dut (
    .clk_core    (test_clock),
    .core_rst_n  (1'b1),
    .rx_byteclk0 (test_clock),
    .rx0_rst_n   (1'b1),
    .rx0_data    (32'h0),
    .rx0_valid   (4'h0),
    .rx_byteclk1 (test_clock),
    .rx1_rst_n   (1'b1),
    .rx1_data    (32'h0),
    .rx1_valid   (4'h0),
    .rx_byteclk2 (test_clock),
    .rx2_rst_n   (1'b1),
    .rx2_data    (32'h0),
    .rx2_valid   (4'h0),
    .rx_byteclk3 (test_clock),
    .rx3_rst_n   (1'b1),
    .rx3_data    (32'h0),
    .rx3_valid   (4'h0),
    .out_valid   (),
    .out_ready   (1'b1),
    .out_data    (),
    .out_tag     (),
    .out_desc    (),
    .out_last    (),
    .ts_value    (64'h0),
    .hclk        (test_clock),
    .hresetn     (1'b1),
    .hsel        (1'b0),
    .haddr       (12'h0),
    .htrans      (2'b00),
    .hwrite      (1'b0),
    .hsize       (3'b010),
    .hwdata      (32'h0),
    .hready      (1'b1),
    .hrdata      (),
    .hreadyout   (),
    .hresp       (),
    .irq         (),
    .test_mode   (1'b1),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  always #(PERIOD / 2) test_clock = !test_clock;

  function automatic int length_of(int chain);
    return LENGTHS[32*chain +: 32];
  endfunction

  // a different pseudo-random pattern for each chain
  logic pattern [CHAINS][PATTERN];


  task automatic make_patterns();
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic [15:0] state;
      state = 16'hace1 ^ 16'(chain * 16'h1f3d);
      for (int bit_index = 0; bit_index < PATTERN; bit_index++) begin
        pattern[chain][bit_index] = state[0];
        state = {state[0] ^ state[2] ^ state[3] ^ state[5], state[15:1]};
      end
    end
  endtask

  // Inputs change on the falling edge. Bit k enters on rising edge k, so after rising edge k + LENGTH - 1
  // the chain's last flop holds it, and scan_out shows it at falling edge k + LENGTH.
  int compared [CHAINS];
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];

  initial begin
    int longest;
    make_patterns();
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      longest = length_of(chain) > longest ? length_of(chain) : longest;
      first_mismatch[chain] = -1;
    end

    for (int edge_index = 0; edge_index < longest + PATTERN; edge_index++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        int bit_index;
        bit_index = edge_index - length_of(chain);
        if (bit_index >= 0 && bit_index < PATTERN) begin
          compared[chain]++;
          if (scan_out[chain] !== (pattern[chain][bit_index] ^ INVERTED[chain])) begin
            if (mismatches[chain] == 0) first_mismatch[chain] = bit_index;
            mismatches[chain]++;
          end
        end
        scan_in[chain] = edge_index < PATTERN ? pattern[chain][edge_index] : 1'b0;
      end
      @(negedge test_clock);
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("CHAIN %0d length %0d inverted %0d compared %0d mismatches %0d first %0d", chain, length_of(chain),
               INVERTED[chain], compared[chain], mismatches[chain], first_mismatch[chain]);
    end
    $display("RESULT shifted %0d cycles of %0.1f ns", longest + PATTERN, PERIOD);
    $finish;
  end

endmodule
