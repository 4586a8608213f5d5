module clear_handshake (
  input  logic clk,
  input  logic rst,
  input  logic peer_req,
  input  logic peer_ack,
  output logic req,
  output logic ack,
  output logic stopped,
  output logic stop_next,
  output logic zero
);

  logic       peer_req_seen;
  logic       peer_ack_seen;
  logic       want;
  logic       zeroed;
  logic [1:0] settle;
  logic       answered;
  logic       all_clear;
  logic       restart;

  sync_bit #(
    .WIDTH (2)
  ) u_peer_sync (
    .clk (clk),
    .d   ({peer_ack, peer_req}),
    .q   ({peer_ack_seen, peer_req_seen})
  );

  // the peer is stopped while its request is seen, or while it acknowledges ours
  assign zero = stopped && (peer_req_seen || (req && peer_ack_seen));
  assign answered = req && peer_ack_seen && zeroed;
  assign all_clear = !want && !req && !ack && !peer_req_seen && !peer_ack_seen;
  assign restart = stopped && zeroed && all_clear && settle == 2'd2;
  assign stop_next = rst || (!stopped && peer_req_seen);

  always_ff @(posedge clk) begin
    if (stop_next) begin
      stopped <= 1'b1;
    end else if (restart) begin
      stopped <= 1'b0;
    end
  end

  // after a reset the request rises once the last acknowledge is seen low
  always_ff @(posedge clk) begin
    if (rst) begin
      want <= 1'b1;
    end else if (!peer_ack_seen && !req) begin
      want <= 1'b0;
    end
  end

  // an acknowledge still unknown after power-up counts as low, so that a four-state
  // simulation leaves the clear
  always_ff @(posedge clk) begin
    if (peer_ack_seen || !want || rst) begin
      if (answered) begin
        req <= 1'b0;
      end
    end else begin
      req <= 1'b1;
    end
  end

  // a level changes only one cycle after the pointer it reports
  always_ff @(posedge clk) begin
    if (rst || restart) begin
      zeroed <= 1'b0;
    end else if (zero) begin
      zeroed <= 1'b1;
    end
  end

  // a reset keeps the acknowledge, which the peer may have seen, until the peer's request
  // is seen low
  always_ff @(posedge clk) begin
    if (peer_req_seen || !rst) begin
      ack <= peer_req_seen && (ack || zeroed);
    end else begin
      ack <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (all_clear) begin
      settle <= settle + 2'(settle != 2'd3);
    end else begin
      settle <= 2'd0;
    end
  end

endmodule
