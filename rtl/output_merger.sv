module output_merger
  import csi_pkg::*;
(
  input  logic         clk,
  input  logic         rst,

  input  logic         insert_valid,
  input  logic [63:0]  insert_key,
  input  tile_desc_t   insert_desc,
  output logic         release_valid,
  output logic [4:0]   release_tile,
  output logic [5:0]   queued_tiles,

  output logic         read_valid,
  output logic [2:0]   read_bank,
  output logic [7:0]   read_row,
  input  logic         read_return_valid,
  input  logic [127:0] read_return_data,

  output logic         out_valid,
  input  logic         out_ready,
  output logic [127:0] out_data,
  output logic [4:0]   out_tag,
  output logic         out_desc,
  output logic         out_last
);

  // A bank read returns 5 cycles after read_valid when no write holds its bank. Its slot is reserved
  // one cycle before read_valid, and the credit comes back 3 cycles after the return, through the slot,
  // its move to the output register and the registered free. The slots cover that loop, and the spare
  // ones absorb reads held at the bank by writes.
  localparam int READ_ROUND_TRIP = 5;
  localparam int CREDIT_LOOP = READ_ROUND_TRIP + 4;

  logic         pop;
  logic         head_valid;
  logic [63:0]  head_key;
  tile_desc_t   head_desc;
  logic         reserve_valid;
  logic         reserve_desc;
  logic [127:0] reserve_data;
  logic [4:0]   reserve_tag;
  logic         reserve_last;
  logic [3:0]   reserve_bytes;
  logic [4:0]   reserve_tile;
  logic         slot_freed;
  logic         descriptor_full;

  tile_queue u_queue (
    .clk          (clk),
    .rst          (rst),
    .insert_valid (insert_valid),
    .insert_key   (insert_key),
    .insert_desc  (insert_desc),
    .pop          (pop),
    .head_valid   (head_valid),
    .head_key     (head_key),
    .head_desc    (head_desc),
    .count        (queued_tiles)
  );

  tile_reader u_reader (
    .clk               (clk),
    .rst               (rst),
    .head_valid        (head_valid),
    .head_key          (head_key),
    .head_desc         (head_desc),
    .pop               (pop),
    .read_valid        (read_valid),
    .read_bank         (read_bank),
    .read_row          (read_row),
    .reserve_valid     (reserve_valid),
    .reserve_desc      (reserve_desc),
    .reserve_data      (reserve_data),
    .reserve_tag       (reserve_tag),
    .reserve_last      (reserve_last),
    .reserve_bytes     (reserve_bytes),
    .reserve_tile      (reserve_tile),
    .slot_freed        (slot_freed),
    .descriptor_full   (descriptor_full)
  );

  output_fifo u_fifo (
    .clk             (clk),
    .rst             (rst),
    .reserve_valid   (reserve_valid),
    .reserve_desc    (reserve_desc),
    .reserve_data    (reserve_data),
    .reserve_tag     (reserve_tag),
    .reserve_last    (reserve_last),
    .reserve_bytes   (reserve_bytes),
    .reserve_tile    (reserve_tile),
    .slot_freed      (slot_freed),
    .descriptor_full (descriptor_full),
    .return_valid    (read_return_valid),
    .return_data     (read_return_data),
    .release_valid   (release_valid),
    .release_tile    (release_tile),
    .out_valid       (out_valid),
    .out_ready       (out_ready),
    .out_data        (out_data),
    .out_tag         (out_tag),
    .out_desc        (out_desc),
    .out_last        (out_last)
  );

  assert property (@(posedge clk) disable iff (rst) CREDIT_LOOP <= OUTPUT_SLOTS);

endmodule
