module port_unpacker
  import csi_pkg::*;
(
  input  logic         clk,
  input  logic         rst,

  input  logic         entry_valid,
  input  logic [63:0]  entry,
  output logic         entry_ready,
  input  logic         buffer_clear,

  output logic         request_valid,
  output request_t     request,
  input  logic         request_ready,
  input  logic         answer_valid,
  input  logic         answer_drop,
  input  logic [2:0]   answer_bank,
  input  logic [7:0]   answer_row,

  output logic         write_valid,
  output logic [2:0]   write_bank,
  output logic [7:0]   write_row,
  output logic [127:0] write_data,
  input  logic         write_ack
);

  typedef enum logic [2:0] {
    CHANNEL_IDLE,
    CHANNEL_ASK,
    CHANNEL_ANSWER,
    CHANNEL_WRITE,
    CHANNEL_ACK
  } channel_t;

  channel_t         channel;
  channel_t         channel_next;
  logic             asking_word;
  logic             sealed;
  logic             sealed_next;
  logic             command_pending;
  logic             command_pending_next;
  request_t         command;
  logic             packet_open;
  logic             flush_pending;
  logic [4:0]       fill;
  logic [15:0][7:0] word;
  logic [2:0][7:0]  carry;
  logic [1:0]       carry_count;

  // entry decode
  logic        consume;
  logic [31:0] entry_data;
  logic [10:0] entry_side;
  logic [7:0]  entry_lost;
  logic [1:0]  entry_kind;
  logic [2:0]  entry_count;
  logic        take_payload;
  logic        take_header;
  logic        take_short;
  logic        take_end;

  assign entry_ready = !sealed && !command_pending && !flush_pending;
  assign consume = entry_valid && entry_ready;
  assign entry_data = entry[31:0];
  assign entry_side = entry[42:32];
  assign entry_lost = entry[55:48];
  assign entry_kind = entry_side[1:0];
  assign entry_count = entry_side[4:2];
  assign take_payload = consume && entry_kind == ENTRY_PAYLOAD;
  assign take_header = consume && entry_kind == ENTRY_LONG;
  assign take_short = consume && entry_kind == ENTRY_SHORT;
  assign take_end = consume && entry_kind == ENTRY_END;

  // payload byte placement
  logic [3:0][7:0]  rotated;
  logic [4:0]       total;
  logic [15:0][7:0] merged;
  logic [15:0][7:0] restarted;

  assign total = fill + 5'(entry_count);

  always_comb begin
    case (fill[1:0])
      2'd0: rotated = entry_data;
      2'd1: rotated = {entry_data[23:0], entry_data[31:24]};
      2'd2: rotated = {entry_data[15:0], entry_data[31:16]};
      default: rotated = {entry_data[7:0], entry_data[31:8]};
    endcase
  end

  always_comb begin
    for (int b = 0; b < 16; b++) begin
      if (5'(b) < fill) begin
        merged[b] = word[b];
      end else if (5'(b) < total) begin
        merged[b] = rotated[b % 4];
      end else begin
        merged[b] = '0;
      end
    end
    restarted = '0;
    for (int b = 0; b < 3; b++) begin
      if (2'(b) < carry_count) begin
        restarted[b] = carry[b];
      end
    end
  end

  // flush after a buffer clear
  logic flush_ready;
  logic flush_seal;
  logic flush_end;

  assign flush_ready = flush_pending && !sealed && !command_pending;
  assign flush_seal = flush_ready && fill != 5'd0;
  assign flush_end = flush_ready && fill == 5'd0 && packet_open;

  always_ff @(posedge clk) begin
    if (rst) begin
      flush_pending <= 1'b0;
    end else if (buffer_clear) begin
      flush_pending <= 1'b1;
    end else if (flush_ready && fill == 5'd0) begin
      flush_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      packet_open <= 1'b0;
    end else if (take_header) begin
      packet_open <= 1'b1;
    end else if (take_end || flush_end) begin
      packet_open <= 1'b0;
    end
  end

  // packing
  logic unseal;

  assign unseal = channel == CHANNEL_WRITE || (channel == CHANNEL_ANSWER && answer_valid && asking_word && answer_drop);

  always_comb begin
    sealed_next = sealed;
    if (unseal) begin
      sealed_next = 1'b0;
    end else if ((take_payload && total >= 5'd16) || (take_end && fill != 5'd0) || flush_seal) begin
      sealed_next = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sealed <= 1'b0;
      fill <= '0;
      carry_count <= '0;
    end else begin
      sealed <= sealed_next;
      if (unseal) begin
        fill <= 5'(carry_count);
        carry_count <= '0;
      end else if (take_payload && total >= 5'd16) begin
        fill <= 5'd16;
        carry_count <= 2'(total - 5'd16);
      end else if (take_payload) begin
        fill <= total;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (unseal) begin
      word <= restarted;
    end else if (take_payload) begin
      word <= merged;
    end
  end

  always_ff @(posedge clk) begin
    if (take_payload) begin
      carry <= rotated[2:0];
    end
  end

  // headers, short packets and ends
  logic command_done;

  assign command_done = channel == CHANNEL_ANSWER && answer_valid && !asking_word;

  always_comb begin
    command_pending_next = command_pending;
    if (take_header || take_short || take_end || flush_end) begin
      command_pending_next = 1'b1;
    end else if (command_done) begin
      command_pending_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      command_pending <= 1'b0;
    end else begin
      command_pending <= command_pending_next;
    end
  end

  request_t loaded;

  always_comb begin
    loaded = '0;
    if (flush_end) begin
      loaded.kind = REQUEST_END;
      loaded.truncated = 1'b1;
    end else begin
      loaded.kind = entry_kind == ENTRY_LONG ? REQUEST_START : entry_kind == ENTRY_SHORT ? REQUEST_SHORT : REQUEST_END;
      loaded.vc = entry_data[25:22];
      loaded.dt = entry_data[21:16];
      loaded.field = entry_data[15:0];
      loaded.corrected = entry_side[5];
      loaded.crc_error = entry_side[6];
      loaded.truncated = entry_side[7];
      loaded.overflow = entry_side[8];
      loaded.ecc_error = entry_side[9];
      loaded.align_error = entry_side[10];
      loaded.lost = entry_lost;
    end
  end

  always_ff @(posedge clk) begin
    if (take_header || take_short || take_end || flush_end) begin
      command <= loaded;
    end
  end

  // one request at a time
  logic channel_free;

  always_comb begin
    case (channel)
      CHANNEL_IDLE: channel_free = 1'b1;
      CHANNEL_ANSWER: channel_free = answer_valid && !(asking_word && !answer_drop);
      CHANNEL_ACK: channel_free = write_ack;
      default: channel_free = 1'b0;
    endcase
  end

  always_comb begin
    channel_next = channel;
    if (channel_free && (sealed_next || command_pending_next)) begin
      channel_next = CHANNEL_ASK;
    end else if (channel_free) begin
      channel_next = CHANNEL_IDLE;
    end else if (channel == CHANNEL_ASK && request_ready) begin
      channel_next = CHANNEL_ANSWER;
    end else if (channel == CHANNEL_ANSWER && answer_valid) begin
      channel_next = CHANNEL_WRITE;
    end else if (channel == CHANNEL_WRITE) begin
      channel_next = CHANNEL_ACK;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      channel <= CHANNEL_IDLE;
    end else begin
      channel <= channel_next;
    end
  end

  always_ff @(posedge clk) begin
    if (channel_free) begin
      asking_word <= sealed_next;
    end
  end

  always_ff @(posedge clk) begin
    if (channel == CHANNEL_ANSWER && answer_valid) begin
      write_bank <= answer_bank;
      write_row <= answer_row;
    end
  end

  assign request_valid = channel == CHANNEL_ASK;
  assign write_valid = channel == CHANNEL_WRITE;
  assign write_data = word;

  always_comb begin
    request = command;
    request.bytes = fill;
    if (asking_word) begin
      request.kind = REQUEST_WORD;
    end
  end

  // handshakes
  assert property (@(posedge clk) disable iff (rst) !answer_valid || channel == CHANNEL_ANSWER);
  assert property (@(posedge clk) disable iff (rst) !write_ack || channel == CHANNEL_ACK);
  assert property (@(posedge clk) disable iff (rst) !take_payload || (entry_count != 3'd0 && entry_count <= 3'd4));

endmodule
