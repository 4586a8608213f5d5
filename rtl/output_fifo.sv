module output_fifo
  import csi_pkg::*;
(
  input  logic         clk,
  input  logic         rst,

  input  logic         beat_valid,
  input  logic [127:0] beat_data,
  input  logic [4:0]   beat_tag,
  input  logic         beat_desc,
  input  logic         beat_last,
  output logic         beat_taken,

  output logic         out_valid,
  input  logic         out_ready,
  output logic [127:0] out_data,
  output logic [4:0]   out_tag,
  output logic         out_desc,
  output logic         out_last
);

  // the output register is the last of the OUTPUT_DEPTH slots
  localparam int STORE_DEPTH = OUTPUT_DEPTH - 1;

  typedef struct packed {
    logic [127:0] data;
    logic [4:0]   tag;
    logic         desc;
    logic         last;
  } beat_t;

  beat_t [STORE_DEPTH-1:0] store;
  logic [3:0]              write_pointer;
  logic [3:0]              read_pointer;
  logic [3:0]              stored;
  logic                    stored_any;
  logic                    fill;

  // beats enter the store and never the output register directly, which keeps out_ready off the store enables
  always_ff @(posedge clk) begin
    if (beat_valid) begin
      store[write_pointer] <= {beat_data, beat_tag, beat_desc, beat_last};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
    end else if (beat_valid) begin
      write_pointer <= write_pointer == 4'(STORE_DEPTH - 1) ? '0 : write_pointer + 4'd1;
    end
  end

  // refill the output register
  assign stored_any = stored != '0;
  assign fill = stored_any && (!out_valid || out_ready);

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pointer <= '0;
    end else if (fill) begin
      read_pointer <= read_pointer == 4'(STORE_DEPTH - 1) ? '0 : read_pointer + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stored <= '0;
    end else if (beat_valid && !fill) begin
      stored <= stored + 4'd1;
    end else if (fill && !beat_valid) begin
      stored <= stored - 4'd1;
    end
  end

  // output register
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
      out_data <= store[read_pointer].data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_tag <= '0;
      out_desc <= 1'b0;
      out_last <= 1'b0;
    end else if (fill) begin
      out_tag <= store[read_pointer].tag;
      out_desc <= store[read_pointer].desc;
      out_last <= store[read_pointer].last;
    end
  end

  // credit back to the reader
  always_ff @(posedge clk) begin
    if (rst) begin
      beat_taken <= 1'b0;
    end else begin
      beat_taken <= out_valid && out_ready;
    end
  end

  // hazards
  assert property (@(posedge clk) disable iff (rst) beat_valid -> stored < 4'(STORE_DEPTH) || fill);
  assert property (@(posedge clk) disable iff (rst) stored <= 4'(STORE_DEPTH));

endmodule
