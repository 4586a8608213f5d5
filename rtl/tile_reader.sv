module tile_reader
  import csi_pkg::*;
(
  input  logic         clk,
  input  logic         rst,

  input  logic         head_valid,
  input  logic [63:0]  head_key,
  input  tile_desc_t   head_desc,
  output logic         pop,

  output logic         read_valid,
  output logic [2:0]   read_bank,
  output logic [7:0]   read_row,

  output logic         reserve_valid,
  output logic         reserve_desc,
  output logic [127:0] reserve_data,
  output logic [4:0]   reserve_tag,
  output logic         reserve_last,
  output logic [3:0]   reserve_bytes,
  output logic [4:0]   reserve_tile,
  input  logic         slot_freed,
  input  logic         descriptor_full
);

  // tile being issued
  logic       issuing;
  logic [4:0] tile;
  logic [4:0] context_id;
  logic [5:0] last_word;
  logic [3:0] last_bytes;
  logic [5:0] next_word;
  logic       issue;

  // credits, one per fifo slot not yet reserved
  logic [4:0] credits;
  logic       credit_available;
  logic       spend;
  logic [4:0] credits_next;

  // The next tile is popped once every read of the current one has been issued, while its reads
  // are still in flight. Its slots are reserved behind theirs, so the fifo keeps the order.
  assign pop = !issuing && head_valid && credit_available && !descriptor_full;
  assign issue = issuing && credit_available;
  assign spend = pop || issue;

  always_comb begin
    credits_next = credits;
    if (spend && !slot_freed) begin
      credits_next = credits - 5'd1;
    end else if (slot_freed && !spend) begin
      credits_next = credits + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      credits <= 5'(OUTPUT_SLOTS);
      credit_available <= 1'b1;
    end else begin
      credits <= credits_next;
      credit_available <= credits_next != '0;
    end
  end

  // tile state
  always_ff @(posedge clk) begin
    if (rst) begin
      issuing <= 1'b0;
    end else if (pop) begin
      issuing <= 1'b1;
    end else if (issue && next_word == last_word) begin
      issuing <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      tile <= head_desc.tile;
      context_id <= head_desc.context_id;
      last_word <= 6'(head_desc.words - 7'd1);
      last_bytes <= head_desc.bytes;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      next_word <= '0;
    end else if (issue) begin
      next_word <= next_word + 6'd1;
    end
  end

  // bank reads
  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      read_bank <= tile[4:2];
      read_row <= {tile[1:0], next_word};
    end
  end

  // slot reservations
  // A tile without a frame start is queued by the time it closed, and its descriptor shows ts 0.
  logic [63:0] descriptor_ts;

  assign descriptor_ts = head_desc.flags.nofs ? '0 : head_key;

  assign reserve_valid = spend;
  assign reserve_desc = pop;
  assign reserve_data = {2'b00, head_desc.flags, head_desc.bytes, head_desc.words, head_desc.offset, head_desc.line,
                         head_desc.frame, descriptor_ts};
  assign reserve_tag = pop ? head_desc.context_id : context_id;
  assign reserve_last = issue && next_word == last_word;
  assign reserve_bytes = last_bytes;
  assign reserve_tile = tile;

  // hazards
  assert property (@(posedge clk) disable iff (rst) pop -> head_desc.words != '0 && head_desc.words <= 7'(TILE_WORDS));
  assert property (@(posedge clk) disable iff (rst) credits <= 5'(OUTPUT_SLOTS));
  assert property (@(posedge clk) disable iff (rst) slot_freed -> credits != 5'(OUTPUT_SLOTS));

endmodule
