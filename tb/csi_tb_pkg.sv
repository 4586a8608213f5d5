package csi_tb_pkg;

  localparam int TILE_WORDS = 64;
  localparam int TILES = 32;
  localparam int MAX_CONTEXTS = 32;

  localparam int ALIGN_NONE = 0;
  localparam int ALIGN_FIFTH_BYTE = 1;
  localparam int ALIGN_RERISE = 2;
  localparam int ALIGN_MIDDLE = 3;
  localparam int ALIGN_MIDDLE_BYTE = 40;

  localparam int IRQ_ECC = 1;
  localparam int IRQ_CRC = 2;
  localparam int IRQ_OVERFLOW = 4;
  localparam int IRQ_POOL = 8;
  localparam int IRQ_UNMATCHED = 16;
  localparam int IRQ_ALIGN = 32;

  localparam int FLAG_END = 1;
  localparam int FLAG_CRC = 2;
  localparam int FLAG_TRUNC = 4;
  localparam int FLAG_CORR = 8;
  localparam int FLAG_FORCED = 16;
  localparam int FLAG_OVF = 32;
  localparam int FLAG_NOFS = 64;

  // how much a line record may deviate from its exact tiling
  localparam int MODE_EXACT = 0;
  localparam int MODE_WHOLE_OR_NONE = 1;
  localparam int MODE_PREFIX = 2;
  localparam int MODE_LOOSE = 3;

  localparam int PORT_PACKETS = 0;
  localparam int PORT_CORRECTED = 1;
  localparam int PORT_ECC_ERRORS = 2;
  localparam int PORT_CRC_ERRORS = 3;
  localparam int PORT_OVERFLOWS = 4;
  localparam int PORT_UNMATCHED = 5;
  localparam int PORT_ALIGN = 6;

  typedef struct {
    int port;
    int vc;
    int dt;
    int wc;
    int seq;
    int header_xor;
    int crc_xor;
    int send_bytes;
    int skew[4];
    int gap;
    int align;
    int fs_id;
    int mode;
    int stray_lanes;
  } packet_t;

  typedef struct {
    int seq;
    int port;
    int received;
    int words;
    int line_low;
    int line_high;
    int fs_id;
    int frame;
    bit nofs;
    bit corr;
    bit crc;
    bit trunc;
    int mode;
    int next_word;
    int tiles;
    bit ended;
  } line_t;

  typedef struct {
    logic [63:0] ts;
    int frame;
    int line;
    int offset;
    int words;
    int bytes;
    int flags;
    int seq;
  } descriptor_t;

  function automatic int ecc_column(int bit_index);
    case (bit_index)
      0: return 'h07;
      1: return 'h0B;
      2: return 'h0D;
      3: return 'h0E;
      4: return 'h13;
      5: return 'h15;
      6: return 'h16;
      7: return 'h19;
      8: return 'h1A;
      9: return 'h1C;
      10: return 'h23;
      11: return 'h25;
      12: return 'h26;
      13: return 'h29;
      14: return 'h2A;
      15: return 'h2C;
      16: return 'h31;
      17: return 'h32;
      18: return 'h34;
      19: return 'h38;
      20: return 'h1F;
      21: return 'h2F;
      22: return 'h37;
      23: return 'h3B;
      24: return 'h3D;
      25: return 'h3E;
      default: return 0;
    endcase
  endfunction

  function automatic int ecc_parity(int data);
    int parity = 0;
    for (int i = 0; i < 26; i++) begin
      if (data[i]) begin
        parity = parity ^ ecc_column(i);
      end
    end
    return parity;
  endfunction

  function automatic int header_word(int vc, int dt, int wc);
    int data;
    data = (dt & 'h3F) | ((vc & 3) << 6) | ((wc & 'hFFFF) << 8) | (((vc >> 2) & 3) << 24);
    return (data & 'hFFFFFF) | (ecc_parity(data) << 24) | (((data >> 24) & 3) << 30);
  endfunction

  // status 0 good, 1 corrected, 2 uncorrectable
  function automatic void decode_header(input int word, output int status, output int vc, output int dt, output int wc);
    int data;
    int syndrome;
    int ones;
    data = (word & 'hFFFFFF) | (((word >> 30) & 3) << 24);
    syndrome = ((word >> 24) & 'h3F) ^ ecc_parity(data);
    status = 0;
    if (syndrome != 0) begin
      status = 2;
      for (int i = 0; i < 26; i++) begin
        if (ecc_column(i) == syndrome) begin
          data = data ^ (1 << i);
          status = 1;
        end
      end
      ones = $countones(syndrome[5:0]);
      if (ones == 1) begin
        status = 1;
      end
    end
    dt = data & 'h3F;
    vc = ((data >> 6) & 3) | (((data >> 24) & 3) << 2);
    wc = (data >> 8) & 'hFFFF;
  endfunction

  function automatic int crc_step(int crc, int value);
    crc = crc ^ (value & 'hFF);
    for (int i = 0; i < 8; i++) begin
      if ((crc & 1) != 0) begin
        crc = (crc >> 1) ^ 'h8408;
      end else begin
        crc = crc >> 1;
      end
    end
    return crc & 'hFFFF;
  endfunction

  function automatic int unsigned mix(int unsigned seq, int unsigned word, int unsigned group);
    int unsigned x;
    x = (seq * 32'h9E3779B1) ^ (word * 32'h85EBCA77) ^ (group * 32'hC2B2AE3D);
    x = x ^ (x >> 15);
    x = x * 32'h2C1B3C6D;
    x = x ^ (x >> 12);
    return x;
  endfunction

  function automatic int payload_byte(int seq, int index);
    int word;
    int position;
    int unsigned value;
    word = index >> 4;
    position = index & 15;
    if (position < 2) begin
      return (seq >> (8 * position)) & 'hFF;
    end
    if (position < 4) begin
      return (word >> (8 * (position - 2))) & 'hFF;
    end
    value = mix(seq, word, position >> 2);
    return (value >> (8 * (position & 3))) & 'hFF;
  endfunction

  function automatic logic [127:0] payload_word(int seq, int word, int count);
    logic [127:0] value = '0;
    for (int i = 0; i < count; i++) begin
      value[8*i +: 8] = 8'(payload_byte(seq, 16 * word + i));
    end
    return value;
  endfunction

endpackage
