module header_decoder
  import csi_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        word_valid,
  input  logic [31:0] word_data,
  input  logic [2:0]  word_bytes,
  input  logic        word_first,
  input  logic        word_last,
  input  logic        align_error,
  output logic        entry_valid,
  output logic [63:0] entry
);

  // parity column of header bits D0 to D25, D0 in the low six bits
  localparam logic [155:0] COLUMN = {
    6'h3E, 6'h3D, 6'h3B, 6'h37, 6'h2F, 6'h1F, 6'h38, 6'h34, 6'h32, 6'h31, 6'h2C, 6'h2A, 6'h29,
    6'h26, 6'h25, 6'h23, 6'h1C, 6'h1A, 6'h19, 6'h16, 6'h15, 6'h13, 6'h0E, 6'h0D, 6'h0B, 6'h07
  };

  localparam logic [5:0] DT_LONG_FIRST = 6'h10;

  function automatic logic [15:0] crc_byte(input logic [15:0] crc, input logic [7:0] value);
    logic [15:0] next;
    next = crc ^ {8'h00, value};
    for (int step = 0; step < 8; step++) begin
      next = next[0] ? (next >> 1) ^ 16'h8408 : next >> 1;
    end
    return next;
  endfunction

  // header ecc
  logic [25:0] header_bits;
  logic [5:0]  computed_parity;
  logic [5:0]  syndrome;
  logic [25:0] flip;
  logic [25:0] fixed_bits;
  logic        parity_error;
  logic        corrected;
  logic        uncorrectable;
  logic        long_packet;

  assign header_bits = {word_data[31:30], word_data[23:0]};

  always_comb begin
    for (int parity = 0; parity < 6; parity++) begin
      computed_parity[parity] = 1'b0;
      for (int index = 0; index < 26; index++) begin
        computed_parity[parity] = computed_parity[parity] ^ (header_bits[index] & COLUMN[6*index+parity]);
      end
    end
  end

  assign syndrome = word_data[29:24] ^ computed_parity;

  always_comb begin
    for (int index = 0; index < 26; index++) begin
      flip[index] = syndrome == COLUMN[6*index +: 6];
    end
  end

  assign fixed_bits = header_bits ^ flip;
  assign parity_error = syndrome != 6'd0 && (syndrome & (syndrome - 6'd1)) == 6'd0;
  assign corrected = |flip || parity_error;

  // a header shorter than four bytes has no parity to check
  assign uncorrectable = (syndrome != 6'd0 && !corrected) || word_bytes != 3'd4;
  assign long_packet = fixed_bits[5:0] >= DT_LONG_FIRST;

  // packet state
  logic        active;
  logic [15:0] remaining;
  logic [15:0] crc;
  logic        crc_low_seen;
  logic [7:0]  crc_low;

  logic        header;
  logic        payload_word;
  logic [2:0]  payload_bytes;
  logic [3:0][7:0] word_byte;
  logic        has_low;
  logic        has_high;
  logic [15:0] received_crc;
  logic [15:0] crc_after;
  logic        complete;
  logic        truncate;
  logic        header_alone;

  assign header = word_valid && word_first;
  assign payload_word = word_valid && !word_first && active;
  assign word_byte = word_data;

  always_comb begin
    if (remaining >= 16'd4 || 3'(remaining) >= word_bytes) begin
      payload_bytes = word_bytes;
    end else begin
      payload_bytes = 3'(remaining);
    end
  end

  assign has_low = !crc_low_seen && payload_bytes < word_bytes;
  assign has_high = crc_low_seen || payload_bytes + 3'd1 < word_bytes;

  always_comb begin
    if (crc_low_seen) begin
      received_crc = {word_byte[0], crc_low};
    end else begin
      received_crc = {word_byte[2'(payload_bytes + 3'd1)], word_byte[2'(payload_bytes)]};
    end
  end

  always_comb begin
    crc_after = crc;
    for (int index = 0; index < 4; index++) begin
      if (3'(index) < payload_bytes) begin
        crc_after = crc_byte(crc_after, word_byte[index]);
      end
    end
  end

  assign complete = payload_word && has_high;
  assign truncate = payload_word && word_last && !has_high;
  assign header_alone = header && !uncorrectable && long_packet && word_last;

  always_ff @(posedge clk) begin
    if (rst || align_error) begin
      active <= 1'b0;
    end else if (header) begin
      active <= !uncorrectable && long_packet && !word_last;
    end else if (complete || truncate) begin
      active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (header) begin
      remaining <= fixed_bits[23:8];
      crc <= 16'hFFFF;
      crc_low_seen <= 1'b0;
    end else if (payload_word) begin
      remaining <= remaining - 16'(payload_bytes);
      crc <= crc_after;
      crc_low_seen <= crc_low_seen || has_low;
    end
  end

  always_ff @(posedge clk) begin
    if (payload_word && has_low) begin
      crc_low <= word_byte[2'(payload_bytes)];
    end
  end

  // entries
  logic        direct_valid;
  logic [63:0] direct_entry;
  logic        end_pending;
  logic        end_crc_error;
  logic        end_truncated;
  logic        end_align;
  logic [63:0] end_entry;

  assign direct_valid = header || (payload_word && payload_bytes != 3'd0);

  always_comb begin
    direct_entry = '0;
    if (header && uncorrectable) begin
      direct_entry[33:32] = ENTRY_END;
      direct_entry[41] = 1'b1;
    end else if (header) begin
      direct_entry[15:0] = fixed_bits[23:8];
      direct_entry[21:16] = fixed_bits[5:0];
      direct_entry[25:22] = {fixed_bits[25:24], fixed_bits[7:6]};
      direct_entry[33:32] = long_packet ? ENTRY_LONG : ENTRY_SHORT;
      direct_entry[37] = corrected;
    end else begin
      direct_entry[31:0] = word_data;
      direct_entry[33:32] = ENTRY_PAYLOAD;
      direct_entry[36:34] = payload_bytes;
    end
  end

  always_comb begin
    end_entry = '0;
    end_entry[33:32] = ENTRY_END;
    end_entry[38] = end_crc_error;
    end_entry[39] = end_truncated;
    end_entry[42] = end_align;
  end

  // an end entry leaves one cycle after its word, in the gap before the next burst
  always_ff @(posedge clk) begin
    if (rst) begin
      end_pending <= 1'b0;
    end else begin
      end_pending <= complete || truncate || header_alone || align_error;
    end
  end

  always_ff @(posedge clk) begin
    end_crc_error <= complete && received_crc != crc_after;
    end_truncated <= truncate || header_alone || (align_error && active);
    end_align <= align_error;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= 1'b0;
    end else begin
      entry_valid <= end_pending || direct_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (end_pending || direct_valid) begin
      entry <= end_pending ? end_entry : direct_entry;
    end
  end

  assert property (@(posedge clk) disable iff (rst) !(end_pending && direct_valid));
  assert property (@(posedge clk) disable iff (rst) !(word_valid && align_error));
  assert property (@(posedge clk) disable iff (rst) !(header && active));

endmodule
