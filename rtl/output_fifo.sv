module output_fifo
  import csi_pkg::*;
(
  input  logic         clk,
  input  logic         rst,

  input  logic         reserve_valid,
  input  logic         reserve_desc,
  input  logic [127:0] reserve_data,
  input  logic [4:0]   reserve_tag,
  input  logic         reserve_last,
  input  logic [3:0]   reserve_bytes,
  input  logic [4:0]   reserve_tile,
  output logic         slot_freed,
  output logic         descriptor_full,

  input  logic         return_valid,
  input  logic [127:0] return_data,

  output logic         release_valid,
  output logic [4:0]   release_tile,

  output logic         out_valid,
  input  logic         out_ready,
  output logic [127:0] out_data,
  output logic [4:0]   out_tag,
  output logic         out_desc,
  output logic         out_last
);

  // The store holds OUTPUT_SLOTS slots ahead of the output register. A slot is reserved in order by a
  // descriptor, which counts as filled at once since its beat waits in the descriptor queue, or by a
  // read, whose data fills it when it returns.
  typedef struct packed {
    logic [4:0] tag;
    logic       desc;
    logic       last;
    logic [3:0] bytes;
    logic [4:0] tile;
  } slot_t;

  logic [127:0]             data [OUTPUT_SLOTS];
  slot_t [OUTPUT_SLOTS-1:0] slot;
  logic [OUTPUT_SLOTS-1:0]  reserved;
  logic [OUTPUT_SLOTS-1:0]  filled;
  logic [3:0]               reserve_pointer;
  logic [3:0]               return_pointer;
  logic [3:0]               read_pointer;

  function automatic logic [3:0] next_slot(logic [3:0] index);
    return index == 4'(OUTPUT_SLOTS - 1) ? '0 : index + 4'd1;
  endfunction

  // return target
  // Reads return in the order they were reserved, to the first slot that waits for data at or after
  // the pointer. A descriptor slot between two tiles' reads is stepped over. The pointer leaves a
  // descriptor slot as soon as the read behind it waits, because once that slot is drained and
  // reserved again it would take the older read's return.
  logic [OUTPUT_SLOTS-1:0] waiting;
  logic [3:0]              return_slot;

  always_comb begin
    for (int index = 0; index < OUTPUT_SLOTS; index++) begin
      waiting[index] = reserved[index] && !filled[index] && !slot[index].desc;
    end
  end

  assign return_slot = waiting[return_pointer] ? return_pointer : next_slot(return_pointer);

  always_ff @(posedge clk) begin
    if (rst) begin
      return_pointer <= '0;
    end else if (return_valid) begin
      return_pointer <= next_slot(return_slot);
    end else if (!waiting[return_pointer] && waiting[next_slot(return_pointer)]) begin
      return_pointer <= next_slot(return_pointer);
    end
  end

  // reservations
  always_ff @(posedge clk) begin
    if (rst) begin
      reserve_pointer <= '0;
    end else if (reserve_valid) begin
      reserve_pointer <= next_slot(reserve_pointer);
    end
  end

  always_ff @(posedge clk) begin
    if (reserve_valid) begin
      slot[reserve_pointer] <= {reserve_tag, reserve_desc, reserve_last, reserve_bytes, reserve_tile};
    end
  end

  // descriptor queue
  // A descriptor's beat goes at its pop into a queue of DESCRIPTOR_SLOTS entries, in the order of
  // reservation. The head is written into its slot in a cycle without a return, and when the output
  // comes to the head's slot first, the head moves from the queue to the output register. The reader
  // pops no tile while the queue is full. A descriptor's two top bits are 0 and are not stored.
  logic [125:0] descriptor [DESCRIPTOR_SLOTS];
  logic [3:0]   descriptor_slot [DESCRIPTOR_SLOTS];
  logic [1:0]   descriptor_write_pointer;
  logic [1:0]   descriptor_read_pointer;
  logic [2:0]   descriptor_count;
  logic [2:0]   descriptor_count_next;
  logic         descriptor_push;
  logic         descriptor_write;
  logic         descriptor_bypass;
  logic         descriptor_take;
  logic [125:0] head_descriptor;
  logic [3:0]   head_descriptor_slot;
  logic         fill;

  function automatic logic [1:0] next_descriptor(logic [1:0] index);
    return index == 2'(DESCRIPTOR_SLOTS - 1) ? '0 : index + 2'd1;
  endfunction

  assign head_descriptor = descriptor[descriptor_read_pointer];
  assign head_descriptor_slot = descriptor_slot[descriptor_read_pointer];
  assign descriptor_push = reserve_valid && reserve_desc;
  assign descriptor_write = descriptor_count != '0 && !return_valid;
  assign descriptor_bypass = descriptor_count != '0 && head_descriptor_slot == read_pointer;
  assign descriptor_take = descriptor_write || (fill && descriptor_bypass);

  always_comb begin
    descriptor_count_next = descriptor_count;
    if (descriptor_push && !descriptor_take) begin
      descriptor_count_next = descriptor_count + 3'd1;
    end else if (descriptor_take && !descriptor_push) begin
      descriptor_count_next = descriptor_count - 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      descriptor_write_pointer <= '0;
      descriptor_read_pointer <= '0;
      descriptor_count <= '0;
      descriptor_full <= 1'b0;
    end else begin
      if (descriptor_push) begin
        descriptor_write_pointer <= next_descriptor(descriptor_write_pointer);
      end
      if (descriptor_take) begin
        descriptor_read_pointer <= next_descriptor(descriptor_read_pointer);
      end
      descriptor_count <= descriptor_count_next;
      descriptor_full <= descriptor_count_next == 3'(DESCRIPTOR_SLOTS);
    end
  end

  for (genvar index = 0; index < DESCRIPTOR_SLOTS; index++) begin : gen_descriptor
    always_ff @(posedge clk) begin
      if (descriptor_push && descriptor_write_pointer == 2'(index)) begin
        descriptor[index] <= reserve_data[125:0];
        descriptor_slot[index] <= reserve_pointer;
      end
    end
  end

  // slot data
  // One write bus serves the returns and, in cycles without a return, the descriptor queue's head.
  logic [127:0] write_data;

  assign write_data = return_valid ? return_data : {2'b00, head_descriptor};

  for (genvar index = 0; index < OUTPUT_SLOTS; index++) begin : gen_slot
    always_ff @(posedge clk) begin
      if ((return_valid && return_slot == 4'(index)) || (descriptor_write && head_descriptor_slot == 4'(index))) begin
        data[index] <= write_data;
      end
    end
  end

  // slot state

  assign fill = reserved[read_pointer] && filled[read_pointer] && (!out_valid || out_ready);

  always_ff @(posedge clk) begin
    if (rst) begin
      reserved <= '0;
      filled <= '0;
    end else begin
      for (int index = 0; index < OUTPUT_SLOTS; index++) begin
        if (fill && read_pointer == 4'(index)) begin
          reserved[index] <= 1'b0;
          filled[index] <= 1'b0;
        end else begin
          if (reserve_valid && reserve_pointer == 4'(index)) begin
            reserved[index] <= 1'b1;
          end
          if (return_valid && return_slot == 4'(index)) begin
            filled[index] <= 1'b1;
          end else if (reserve_valid && reserve_pointer == 4'(index)) begin
            filled[index] <= reserve_desc;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pointer <= '0;
    end else if (fill) begin
      read_pointer <= next_slot(read_pointer);
    end
  end

  // tile release on its last return
  always_ff @(posedge clk) begin
    if (rst) begin
      release_valid <= 1'b0;
    end else begin
      release_valid <= return_valid && slot[return_slot].last;
    end
  end

  always_ff @(posedge clk) begin
    if (return_valid) begin
      release_tile <= slot[return_slot].tile;
    end
  end

  // output register
  // Bytes past a tile's last byte count are cleared here, on the way out of the store.
  slot_t        head;
  logic [127:0] head_keep;

  assign head = slot[read_pointer];

  always_comb begin
    for (int k = 0; k < 16; k++) begin
      head_keep[8*k +: 8] = {8{!head.last || head.bytes == 4'd0 || k < head.bytes}};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else if (fill) begin
      out_valid <= 1'b1;
    end else if (out_ready) begin
      out_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (fill) begin
      out_data <= descriptor_bypass ? {2'b00, head_descriptor} : data[read_pointer] & head_keep;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_tag <= '0;
      out_desc <= 1'b0;
      out_last <= 1'b0;
    end else if (fill) begin
      out_tag <= head.tag;
      out_desc <= head.desc;
      out_last <= head.last;
    end
  end

  // credit back to the reader
  always_ff @(posedge clk) begin
    if (rst) begin
      slot_freed <= 1'b0;
    end else begin
      slot_freed <= fill;
    end
  end

  // hazards
  assert property (@(posedge clk) disable iff (rst) reserve_valid -> !reserved[reserve_pointer]);
  assert property (@(posedge clk) disable iff (rst) descriptor_push -> !descriptor_full);
  assert property (@(posedge clk) disable iff (rst) descriptor_count <= 3'(DESCRIPTOR_SLOTS));
  assert property (@(posedge clk) disable iff (rst) descriptor_bypass -> slot[read_pointer].desc);
  assert property (@(posedge clk) disable iff (rst) return_valid -> waiting[return_slot]);
  assert property (@(posedge clk) disable iff (rst)
    !(return_valid && reserve_valid && !reserve_desc && return_slot == reserve_pointer));

endmodule
