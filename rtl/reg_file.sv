module reg_file
  import csi_pkg::*;
#(
  parameter int CONTEXTS = 16
) (
  input  logic                         clk,
  input  logic                         rst,

  input  logic                         access_valid,
  input  logic                         access_write,
  input  logic [11:2]                  access_addr,
  input  logic [31:0]                  access_wdata,
  output logic                         access_done,
  output logic [31:0]                  access_rdata,

  output context_cfg_t [CONTEXTS-1:0]  context_cfg,
  output logic                         context_write,
  output logic [4:0]                   context_write_id,
  input  logic [CONTEXTS-1:0][15:0]    context_frame,
  input  logic [CONTEXTS-1:0][15:0]    context_line,
  input  logic                         tile_closed,
  input  logic [4:0]                   tile_closed_context,
  input  logic                         line_dropped,
  input  logic [4:0]                   line_dropped_context,
  input  port_events_t [PORTS-1:0]     port_events,
  input  logic [5:0]                   free_tiles,
  input  logic [5:0]                   queued_tiles,
  output logic                         irq_level
);

  // global registers by word offset
  localparam int GLOBAL_REGISTERS = 5;
  localparam int ID = 0;
  localparam int PARAMS = 1;
  localparam int IRQ_STATUS = 2;
  localparam int IRQ_ENABLE = 3;
  localparam int POOL = 4;

  localparam logic [31:0] ID_VALUE = 32'h4353_4932;
  // revision 1 was the metal change of release 1.3, 2 the mask set of release 1.4, 3 that of release 1.5
  localparam logic [3:0] REVISION = 4'd3;
  localparam logic [31:0] PARAMS_VALUE = {8'd0, REVISION, 4'(PORTS), 8'(TILES), 8'(CONTEXTS)};

  // port counters by word offset within the port
  localparam int PORT_REGISTERS = 7;
  localparam int PORT_PACKETS = 0;
  localparam int PORT_CORRECTED = 1;
  localparam int PORT_ECC_ERRORS = 2;
  localparam int PORT_CRC_ERRORS = 3;
  localparam int PORT_OVERFLOWS = 4;
  localparam int PORT_UNMATCHED = 5;
  localparam int PORT_ALIGN = 6;

  // context registers by word offset within the context
  localparam int CONTEXT_REGISTERS = 4;
  localparam int CTX_CFG = 0;
  localparam int CTX_FRAME = 1;
  localparam int CTX_TILES = 2;
  localparam int CTX_DROPS = 3;

  // interrupt bits
  localparam int IRQ_BITS = 6;
  localparam int IRQ_ECC_ERROR = 0;
  localparam int IRQ_CRC_ERROR = 1;
  localparam int IRQ_OVERFLOW = 2;
  localparam int IRQ_POOL_EMPTY = 3;
  localparam int IRQ_UNMATCHED = 4;
  localparam int IRQ_ALIGN_ERROR = 5;

  // address decode
  logic                          decode_valid;
  logic                          decode_write;
  logic [GLOBAL_REGISTERS-1:0]   global_select;
  logic [PORTS-1:0]              port_select;
  logic [PORT_REGISTERS-1:0]     port_register;
  logic [CONTEXTS-1:0]           context_select;
  logic [CONTEXT_REGISTERS-1:0]  context_register;

  always_ff @(posedge clk) begin
    if (rst) begin
      decode_valid <= 1'b0;
    end else begin
      decode_valid <= access_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (access_valid) begin
      decode_write <= access_write;
      for (int r = 0; r < GLOBAL_REGISTERS; r++) begin
        global_select[r] <= access_addr[11:5] == 7'd0 && access_addr[4:2] == 3'(r);
      end
      for (int p = 0; p < PORTS; p++) begin
        port_select[p] <= access_addr[11:7] == 5'b00010 && access_addr[6:5] == 2'(p);
      end
      for (int r = 0; r < PORT_REGISTERS; r++) begin
        port_register[r] <= access_addr[4:2] == 3'(r);
      end
      for (int c = 0; c < CONTEXTS; c++) begin
        context_select[c] <= access_addr[11:10] == 2'b01 && access_addr[9:4] == 6'(c);
      end
      for (int r = 0; r < CONTEXT_REGISTERS; r++) begin
        context_register[r] <= access_addr[3:2] == 2'(r);
      end
    end
  end

  // The bridge holds the address and write data until it sees access_done, so the second
  // stage still uses them.
  logic register_write;
  logic config_write;

  assign access_done = decode_valid;
  assign register_write = decode_valid && decode_write;
  assign config_write = register_write && |context_select && context_register[CTX_CFG];

  // interrupt
  logic [IRQ_BITS-1:0] irq_event;
  logic [IRQ_BITS-1:0] irq_status;
  logic [IRQ_BITS-1:0] irq_enable;
  logic [IRQ_BITS-1:0] status_clear;

  always_comb begin
    irq_event = '0;
    for (int p = 0; p < PORTS; p++) begin
      irq_event[IRQ_ECC_ERROR] |= port_events[p].ecc_error;
      irq_event[IRQ_CRC_ERROR] |= port_events[p].crc_error;
      irq_event[IRQ_OVERFLOW] |= |port_events[p].overflows;
      irq_event[IRQ_UNMATCHED] |= port_events[p].unmatched;
      irq_event[IRQ_ALIGN_ERROR] |= port_events[p].align_error;
    end
    irq_event[IRQ_POOL_EMPTY] = line_dropped;
  end

  assign status_clear = access_wdata[IRQ_BITS-1:0] & {IRQ_BITS{register_write && global_select[IRQ_STATUS]}};

  // an event in the cycle of its clear keeps the bit set
  always_ff @(posedge clk) begin
    if (rst) begin
      irq_status <= '0;
    end else begin
      irq_status <= (irq_status & ~status_clear) | irq_event;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      irq_enable <= '0;
    end else if (register_write && global_select[IRQ_ENABLE]) begin
      irq_enable <= access_wdata[IRQ_BITS-1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      irq_level <= 1'b0;
    end else begin
      irq_level <= |(irq_status & irq_enable);
    end
  end

  // port counters
  logic [PORTS-1:0][PORT_REGISTERS-1:0][8:0]  port_increment;
  logic [PORTS-1:0][PORT_REGISTERS-1:0][15:0] port_count;

  for (genvar p = 0; p < PORTS; p++) begin : gen_port
    assign port_increment[p][PORT_PACKETS] = 9'(port_events[p].packet);
    assign port_increment[p][PORT_CORRECTED] = 9'(port_events[p].corrected);
    assign port_increment[p][PORT_ECC_ERRORS] = 9'(port_events[p].ecc_error);
    assign port_increment[p][PORT_CRC_ERRORS] = 9'(port_events[p].crc_error);
    assign port_increment[p][PORT_OVERFLOWS] = port_events[p].overflows;
    assign port_increment[p][PORT_UNMATCHED] = 9'(port_events[p].unmatched);
    assign port_increment[p][PORT_ALIGN] = 9'(port_events[p].align_error);

    for (genvar r = 0; r < PORT_REGISTERS; r++) begin : gen_counter
      logic        clear;
      logic [16:0] sum;

      assign clear = register_write && port_select[p] && port_register[r];
      assign sum = {1'b0, port_count[p][r]} + 17'(port_increment[p][r]);

      always_ff @(posedge clk) begin
        if (rst) begin
          port_count[p][r] <= '0;
        end else if (clear) begin
          port_count[p][r] <= '0;
        end else if (port_increment[p][r] != 9'd0) begin
          port_count[p][r] <= sum[16] ? 16'hFFFF : sum[15:0];
        end
      end
    end
  end

  // context registers
  logic [CONTEXTS-1:0][15:0] context_tiles;
  logic [CONTEXTS-1:0][15:0] context_drops;

  for (genvar c = 0; c < CONTEXTS; c++) begin : gen_context
    logic tiles_clear;
    logic drops_clear;
    logic tiles_count;
    logic drops_count;

    assign tiles_clear = register_write && context_select[c] && context_register[CTX_TILES];
    assign drops_clear = register_write && context_select[c] && context_register[CTX_DROPS];
    assign tiles_count = tile_closed && tile_closed_context == 5'(c) && context_tiles[c] != 16'hFFFF;
    assign drops_count = line_dropped && line_dropped_context == 5'(c) && context_drops[c] != 16'hFFFF;

    always_ff @(posedge clk) begin
      if (rst) begin
        context_cfg[c] <= '0;
      end else if (config_write && context_select[c]) begin
        context_cfg[c].enable <= access_wdata[0];
        context_cfg[c].port <= access_wdata[5:4];
        context_cfg[c].vc <= access_wdata[11:8];
        context_cfg[c].dt <= access_wdata[21:16];
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        context_tiles[c] <= '0;
      end else if (tiles_clear) begin
        context_tiles[c] <= '0;
      end else if (tiles_count) begin
        context_tiles[c] <= context_tiles[c] + 16'd1;
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        context_drops[c] <= '0;
      end else if (drops_clear) begin
        context_drops[c] <= '0;
      end else if (drops_count) begin
        context_drops[c] <= context_drops[c] + 16'd1;
      end
    end
  end

  // configuration write to the scheduler
  always_ff @(posedge clk) begin
    if (rst) begin
      context_write <= 1'b0;
    end else begin
      context_write <= config_write;
    end
  end

  always_ff @(posedge clk) begin
    if (config_write) begin
      context_write_id <= access_addr[8:4];
    end
  end

  // read data, from the registered decode
  logic [GLOBAL_REGISTERS-1:0][31:0]               global_read;
  logic [PORTS*PORT_REGISTERS-1:0][15:0]           port_read;
  logic [CONTEXTS*CONTEXT_REGISTERS-1:0][31:0]     context_read;

  assign global_read[ID] = ID_VALUE & {32{global_select[ID]}};
  assign global_read[PARAMS] = PARAMS_VALUE & {32{global_select[PARAMS]}};
  assign global_read[IRQ_STATUS] = 32'(irq_status) & {32{global_select[IRQ_STATUS]}};
  assign global_read[IRQ_ENABLE] = 32'(irq_enable) & {32{global_select[IRQ_ENABLE]}};
  assign global_read[POOL] = {18'd0, queued_tiles, 2'd0, free_tiles} & {32{global_select[POOL]}};

  for (genvar p = 0; p < PORTS; p++) begin : gen_port_read
    for (genvar r = 0; r < PORT_REGISTERS; r++) begin : gen_register
      assign port_read[p * PORT_REGISTERS + r] = port_count[p][r] & {16{port_select[p] && port_register[r]}};
    end
  end

  for (genvar c = 0; c < CONTEXTS; c++) begin : gen_context_read
    logic [CONTEXT_REGISTERS-1:0] select;

    assign select = context_register & {CONTEXT_REGISTERS{context_select[c]}};
    assign context_read[c * CONTEXT_REGISTERS + CTX_CFG] = {10'd0, context_cfg[c].dt, 4'd0, context_cfg[c].vc, 2'd0, context_cfg[c].port, 3'd0, context_cfg[c].enable} & {32{select[CTX_CFG]}};
    assign context_read[c * CONTEXT_REGISTERS + CTX_FRAME] = {context_line[c], context_frame[c]} & {32{select[CTX_FRAME]}};
    assign context_read[c * CONTEXT_REGISTERS + CTX_TILES] = 32'(context_tiles[c]) & {32{select[CTX_TILES]}};
    assign context_read[c * CONTEXT_REGISTERS + CTX_DROPS] = 32'(context_drops[c]) & {32{select[CTX_DROPS]}};
  end

  always_comb begin
    access_rdata = '0;
    for (int i = 0; i < GLOBAL_REGISTERS; i++) begin
      access_rdata |= global_read[i];
    end
    for (int i = 0; i < PORTS * PORT_REGISTERS; i++) begin
      access_rdata |= 32'(port_read[i]);
    end
    for (int i = 0; i < CONTEXTS * CONTEXT_REGISTERS; i++) begin
      access_rdata |= context_read[i];
    end
  end

  assert property (@(posedge clk) disable iff (rst) !(decode_valid && access_valid));
  assert property (@(posedge clk) disable iff (rst) !(tile_closed && tile_closed_context >= 5'(CONTEXTS)));
  assert property (@(posedge clk) disable iff (rst) !(line_dropped && line_dropped_context >= 5'(CONTEXTS)));

endmodule
