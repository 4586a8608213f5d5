package csi_pkg;

  localparam int PORTS = 4;
  localparam int BANKS = 8;
  localparam int TILES = 32;
  localparam int TILE_WORDS = 64;
  localparam int OUTPUT_DEPTH = 16;
  localparam int OUTPUT_SLOTS = OUTPUT_DEPTH - 1;
  localparam int DESCRIPTOR_SLOTS = 3;

  // buffer entry kinds, side[1:0]
  localparam logic [1:0] ENTRY_PAYLOAD = 2'd0;
  localparam logic [1:0] ENTRY_LONG = 2'd1;
  localparam logic [1:0] ENTRY_SHORT = 2'd2;
  localparam logic [1:0] ENTRY_END = 2'd3;

  // scheduler request kinds
  localparam logic [1:0] REQUEST_WORD = 2'd0;
  localparam logic [1:0] REQUEST_START = 2'd1;
  localparam logic [1:0] REQUEST_SHORT = 2'd2;
  localparam logic [1:0] REQUEST_END = 2'd3;

  localparam logic [5:0] DT_FRAME_START = 6'h00;
  localparam logic [5:0] DT_FRAME_END = 6'h01;

  // unpacker request to the write scheduler
  typedef struct packed {
    logic [1:0] kind;
    logic [3:0] vc;
    logic [5:0] dt;
    logic [15:0] field;
    logic corrected;
    logic [4:0] bytes;
    logic crc_error;
    logic truncated;
    logic overflow;
    logic ecc_error;
    logic align_error;
    logic [7:0] lost;
  } request_t;

  // context configuration, as in CTX_CFG
  typedef struct packed {
    logic enable;
    logic [1:0] port;
    logic [3:0] vc;
    logic [5:0] dt;
  } context_cfg_t;

  // descriptor flags, out_data[125:119]
  typedef struct packed {
    logic nofs;
    logic ovf;
    logic forced;
    logic corr;
    logic trunc;
    logic crc;
    logic line_end;
  } tile_flags_t;

  // closed tile on its way to the queue
  typedef struct packed {
    logic [4:0] context_id;
    logic [4:0] tile;
    logic [15:0] frame;
    logic [15:0] line;
    logic [11:0] offset;
    logic [6:0] words;
    logic [3:0] bytes;
    tile_flags_t flags;
  } tile_desc_t;

  // per-port events for the counters
  typedef struct packed {
    logic packet;
    logic corrected;
    logic ecc_error;
    logic crc_error;
    logic [8:0] overflows;
    logic unmatched;
    logic align_error;
  } port_events_t;

endpackage
