// a side of a buffer clear zeroes its pointer, binary and gray, at least one of its own cycles before
// the level that tells the peer. No port shows that cycle, so this check is bound into every port_buffer
// of the RTL. It reaches inside the design, which signoff's bench must not, so only builds that define
// CLEAR_ORDER_CHECK include it.
package clear_order_pkg;
  int sides = 0;
  int drops = 0;
  int nonzero_drops = 0;
endpackage

module clear_order_check (
  input logic       clk,
  input logic       rst,
  input logic       req,
  input logic       ack,
  input logic [6:0] pointer,
  input logic [6:0] gray
);
  import clear_order_pkg::*;

  logic reset_seen = 1'b0;
  logic armed = 1'b0;
  logic req_was = 1'b0;
  logic ack_was = 1'b0;
  logic zero_was = 1'b0;
  logic pointer_used = 1'b0;
  real  edge_was = 0.0;

  initial begin
    sides++;
  end

  // levels and pointer one cycle back, checked once a reset has cleared the side
  always @(posedge clk) begin
    if (armed && req_was && !req) begin
      drops++;
      if (pointer_used) begin
        nonzero_drops++;
      end
      if (!zero_was) begin
        $error("clear order: request fell at %0.3f ns with its pointer not yet zero in the cycle before (%m)", edge_was);
      end
    end
    if (armed && !ack_was && ack && !zero_was) begin
      $error("clear order: acknowledge rose at %0.3f ns with its pointer not yet zero in the cycle before (%m)", edge_was);
    end

    reset_seen <= reset_seen || rst;
    armed <= reset_seen;
    req_was <= req;
    ack_was <= ack;
    zero_was <= pointer == 7'd0 && gray == 7'd0;
    edge_was = $realtime;
    if (req_was && !req) begin
      pointer_used <= 1'b0;
    end else if (pointer != 7'd0) begin
      pointer_used <= 1'b1;
    end
  end

endmodule

bind port_buffer clear_order_check u_write_order (
  .clk     (wr_clk),
  .rst     (wr_rst),
  .req     (wr_req),
  .ack     (wr_ack),
  .pointer (write_pointer),
  .gray    (write_gray)
);

bind port_buffer clear_order_check u_read_order (
  .clk     (rd_clk),
  .rst     (rd_rst),
  .req     (rd_req),
  .ack     (rd_ack),
  .pointer (read_pointer),
  .gray    (read_gray)
);
