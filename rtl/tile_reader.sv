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
  input  logic         read_return_valid,
  input  logic [127:0] read_return_data,

  output logic         beat_valid,
  output logic [127:0] beat_data,
  output logic [4:0]   beat_tag,
  output logic         beat_desc,
  output logic         beat_last,
  input  logic         beat_taken,

  output logic         release_valid,
  output logic [4:0]   release_tile
);

  // tile being read
  logic       busy;
  logic       issuing;
  logic [4:0] tile;
  logic [4:0] context_id;
  logic [5:0] last_word;
  logic [3:0] last_bytes;
  logic [5:0] next_word;
  logic [5:0] returned;
  logic       issue;
  logic       last_return;

  // credits, one per output slot not yet promised
  logic [4:0] credits;
  logic       credit_available;
  logic       spend;
  logic [4:0] credits_next;

  assign pop = !busy && head_valid && credit_available;
  assign issue = issuing && credit_available;
  assign spend = pop || issue;
  assign last_return = read_return_valid && returned == last_word;

  always_comb begin
    credits_next = credits;
    if (spend && !beat_taken) begin
      credits_next = credits - 5'd1;
    end else if (beat_taken && !spend) begin
      credits_next = credits + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      credits <= 5'(OUTPUT_DEPTH);
      credit_available <= 1'b1;
    end else begin
      credits <= credits_next;
      credit_available <= credits_next != '0;
    end
  end

  // tile state
  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      issuing <= 1'b0;
    end else if (pop) begin
      busy <= 1'b1;
      issuing <= 1'b1;
    end else begin
      if (last_return) begin
        busy <= 1'b0;
      end
      if (issue && next_word == last_word) begin
        issuing <= 1'b0;
      end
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

  always_ff @(posedge clk) begin
    if (pop) begin
      returned <= '0;
    end else if (read_return_valid) begin
      returned <= returned + 6'd1;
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

  // beats into the output fifo
  logic [127:0] descriptor;
  logic [15:0]  byte_keep;
  logic [127:0] data_keep;

  assign descriptor = {2'b00, head_desc.flags, head_desc.bytes, head_desc.words, head_desc.offset, head_desc.line, head_desc.frame, head_key};

  always_comb begin
    for (int k = 0; k < 16; k++) begin
      byte_keep[k] = !last_return || last_bytes == 4'd0 || k < last_bytes;
    end
  end

  always_comb begin
    for (int k = 0; k < 16; k++) begin
      data_keep[8*k +: 8] = {8{byte_keep[k]}};
    end
  end

  assign beat_valid = pop || read_return_valid;
  assign beat_desc = pop;
  assign beat_last = last_return;
  assign beat_tag = pop ? head_desc.context_id : context_id;
  assign beat_data = pop ? descriptor : read_return_data & data_keep;

  // release after the last read returned
  always_ff @(posedge clk) begin
    if (rst) begin
      release_valid <= 1'b0;
    end else begin
      release_valid <= last_return;
    end
  end

  assign release_tile = tile;

  // hazards
  assert property (@(posedge clk) disable iff (rst) read_return_valid -> busy);
  assert property (@(posedge clk) disable iff (rst) pop -> head_desc.words != '0 && head_desc.words <= 7'(TILE_WORDS));
  assert property (@(posedge clk) disable iff (rst) credits <= 5'(OUTPUT_DEPTH));
  assert property (@(posedge clk) disable iff (rst) beat_taken -> credits != 5'(OUTPUT_DEPTH));

endmodule
