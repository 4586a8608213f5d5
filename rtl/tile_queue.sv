module tile_queue
  import csi_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  input  logic        insert_valid,
  input  logic [63:0] insert_key,
  input  tile_desc_t  insert_desc,

  input  logic        pop,
  output logic        head_valid,
  output logic [63:0] head_key,
  output tile_desc_t  head_desc,
  output logic [5:0]  count
);

  // sorted entries, head at 0
  logic [TILES-1:0]       entry_valid;
  logic [TILES-1:0][63:0] entry_key;
  tile_desc_t [TILES-1:0] entry_desc;

  assign head_valid = entry_valid[0];
  assign head_key = entry_key[0];
  assign head_desc = entry_desc[0];

  // key being placed
  logic             place_valid;
  logic [63:0]      place_key;
  tile_desc_t       place_desc;
  logic [TILES-1:0] place_ahead;

  // a plain compare maps to a carry chain, too slow beside the fanout to 32 entries
  function automatic logic key_after(input logic [63:0] key, input logic [63:0] other);
    logic [63:0] greater;
    logic [63:0] equal;
    for (int bit_index = 0; bit_index < 64; bit_index++) begin
      greater[bit_index] = key[bit_index] & ~other[bit_index];
      equal[bit_index] = ~(key[bit_index] ^ other[bit_index]);
    end
    for (int span = 1; span < 64; span = span * 2) begin
      for (int low = 0; low < 64; low = low + 2 * span) begin
        greater[low] = greater[low + span] | (equal[low + span] & greater[low]);
        equal[low] = equal[low + span] & equal[low];
      end
    end
    return greater[0];
  endfunction

  // insert arrives through a register here, so that the compare has the whole cycle
  logic        arrive_valid;
  logic [63:0] arrive_key;
  tile_desc_t  arrive_desc;

  always_ff @(posedge clk) begin
    if (rst) begin
      arrive_valid <= 1'b0;
    end else begin
      arrive_valid <= insert_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (insert_valid) begin
      arrive_key <= insert_key;
      arrive_desc <= insert_desc;
    end
  end

  // insert compare
  logic [TILES-1:0] ahead;
  logic             placed_ahead;
  logic [TILES-1:0] ahead_next;

  // an entry with an equal key stays ahead, so equal keys keep their insert order
  for (genvar i = 0; i < TILES; i++) begin : gen_compare
    assign ahead[i] = entry_valid[i] && !key_after(entry_key[i], arrive_key);
  end

  assign placed_ahead = place_valid && !key_after(place_key, arrive_key);

  // insert shift
  always_ff @(posedge clk) begin
    if (rst) begin
      place_valid <= 1'b0;
    end else begin
      place_valid <= arrive_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (arrive_valid) begin
      place_key <= arrive_key;
      place_desc <= arrive_desc;
      place_ahead <= ahead_next;
    end
  end

  // entries that stay ahead of the placed key, after this cycle's pop
  logic [TILES-1:0] stay;
  logic [TILES-1:0] stay_before;
  logic [TILES-1:0] from_place;
  logic [TILES-1:0] from_next;
  logic [TILES-1:0] from_previous;

  assign stay = pop ? {1'b0, place_ahead[TILES-1:1]} : place_ahead;
  assign stay_before = {stay[TILES-2:0], 1'b1};

  assign from_place = place_valid ? ~stay & stay_before : '0;
  assign from_next = pop ? (place_valid ? stay : '1) : '0;
  assign from_previous = (place_valid && !pop) ? ~stay & ~stay_before : '0;

  for (genvar i = 0; i < TILES; i++) begin : gen_entry
    logic        load;
    logic        valid_next;
    logic [63:0] key_next;
    tile_desc_t  desc_next;

    assign load = from_place[i] || from_next[i] || from_previous[i];

    // the compare result of a new key moves with the entry it was made on
    if (i == 0) begin : gen_head
      assign valid_next = from_place[i] || (from_next[i] && entry_valid[i+1]);
      assign key_next = from_place[i] ? place_key : entry_key[i+1];
      assign desc_next = from_place[i] ? place_desc : entry_desc[i+1];
      assign ahead_next[i] = from_place[i] ? placed_ahead : from_next[i] ? ahead[i+1] : ahead[i];
    end else if (i == TILES - 1) begin : gen_tail
      assign valid_next = from_place[i] || (from_previous[i] && entry_valid[i-1]);
      assign key_next = from_place[i] ? place_key : entry_key[i-1];
      assign desc_next = from_place[i] ? place_desc : entry_desc[i-1];
      assign ahead_next[i] = from_place[i] ? placed_ahead : from_previous[i] ? ahead[i-1] : from_next[i] ? 1'b0 : ahead[i];
    end else begin : gen_middle
      assign ahead_next[i] = from_place[i] ? placed_ahead : from_next[i] ? ahead[i+1] : from_previous[i] ? ahead[i-1] : ahead[i];

      always_comb begin
        if (from_place[i]) begin
          valid_next = 1'b1;
          key_next = place_key;
          desc_next = place_desc;
        end else if (from_next[i]) begin
          valid_next = entry_valid[i+1];
          key_next = entry_key[i+1];
          desc_next = entry_desc[i+1];
        end else begin
          valid_next = entry_valid[i-1];
          key_next = entry_key[i-1];
          desc_next = entry_desc[i-1];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        entry_valid[i] <= 1'b0;
      end else if (load) begin
        entry_valid[i] <= valid_next;
      end
    end

    always_ff @(posedge clk) begin
      if (load) begin
        entry_key[i] <= key_next;
        entry_desc[i] <= desc_next;
      end
    end
  end

  // tiles in the queue, from insert to pop
  always_ff @(posedge clk) begin
    if (rst) begin
      count <= '0;
    end else if (insert_valid && !pop) begin
      count <= count + 6'd1;
    end else if (pop && !insert_valid) begin
      count <= count - 6'd1;
    end
  end

  // hazards
  assert property (@(posedge clk) disable iff (rst) pop -> entry_valid[0]);
  assert property (@(posedge clk) disable iff (rst) insert_valid -> count < 6'(TILES));
  assert property (@(posedge clk) disable iff (rst) place_valid -> !entry_valid[TILES-1]);

  for (genvar i = 0; i < TILES - 1; i++) begin : gen_sorted
    assert property (@(posedge clk) disable iff (rst) entry_valid[i+1] -> entry_valid[i]);
    assert property (@(posedge clk) disable iff (rst) entry_valid[i+1] -> !key_after(entry_key[i], entry_key[i+1]));
  end

endmodule
