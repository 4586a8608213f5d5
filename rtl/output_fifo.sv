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
  output logic         descriptor_busy,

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
  // descriptor, which fills it at once, or by a read, whose data fills it when it returns.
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
  // the pointer. A descriptor slot between two tiles' reads is stepped over, and so is a descriptor
  // slot of the previous lap that is still held, since the next read then goes to the slot after it.
  // The pointer leaves a descriptor slot as soon as the read behind it waits, because once that slot
  // is drained and reserved again it would take the older read's return.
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

  // slot data
  // One write bus serves the returns and the descriptors. A descriptor that meets a return waits in
  // the hold register for the next cycle without one, and the reader pops no tile while it waits.
  logic         hold_valid;
  logic [127:0] hold_data;
  logic [3:0]   hold_slot;
  logic         descriptor_write;
  logic [3:0]   descriptor_slot;
  logic [127:0] write_data;

  assign descriptor_write = !return_valid && (hold_valid || (reserve_valid && reserve_desc));
  assign descriptor_slot = hold_valid ? hold_slot : reserve_pointer;
  assign descriptor_busy = hold_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      hold_valid <= 1'b0;
    end else if (return_valid && reserve_valid && reserve_desc) begin
      hold_valid <= 1'b1;
    end else if (!return_valid) begin
      hold_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (return_valid && reserve_valid && reserve_desc) begin
      hold_data <= reserve_data;
      hold_slot <= reserve_pointer;
    end
  end

  always_comb begin
    if (return_valid) begin
      write_data = return_data;
    end else if (hold_valid) begin
      write_data = hold_data;
    end else begin
      write_data = reserve_data;
    end
  end

  for (genvar index = 0; index < OUTPUT_SLOTS; index++) begin : gen_slot
    always_ff @(posedge clk) begin
      if ((return_valid && return_slot == 4'(index)) || (descriptor_write && descriptor_slot == 4'(index))) begin
        data[index] <= write_data;
      end
    end
  end

  // slot state
  logic fill;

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
          if ((return_valid && return_slot == 4'(index)) || (descriptor_write && descriptor_slot == 4'(index))) begin
            filled[index] <= 1'b1;
          end else if (reserve_valid && reserve_pointer == 4'(index)) begin
            filled[index] <= 1'b0;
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
      out_data <= data[read_pointer] & head_keep;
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
  assert property (@(posedge clk) disable iff (rst) !(hold_valid && reserve_valid && reserve_desc));
  assert property (@(posedge clk) disable iff (rst) return_valid -> waiting[return_slot]);
  assert property (@(posedge clk) disable iff (rst)
    !(return_valid && reserve_valid && !reserve_desc && return_slot == reserve_pointer));

endmodule
