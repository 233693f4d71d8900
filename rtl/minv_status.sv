// Sticky status bits on core_clk
//
// Core events set sticky bits here, and their levels cross to the register file through its
// synchronizers, so an event of one cycle is never lost. A W1C write arrives as a four-phase
// handshake with a mask that is stable while the request is high. We apply the mask once per
// handshake, and an event in the same cycle wins over the clear.

module minv_status
  import minv_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [CORE_EVENTS-1:0] events,
  input  logic                   busy,
  output logic [CORE_EVENTS-1:0] status_sticky,
  output logic                   status_busy,
  input  logic                   clear_request,
  input  logic [CORE_EVENTS-1:0] clear_mask,
  output logic                   clear_acknowledge
);

  logic                   clear_request_sync;
  logic                   clear_apply;
  logic [CORE_EVENTS-1:0] clear_bits;

  minv_sync #(.WIDTH(1)) u_clear_request_sync (
    .clk (clk),
    .d   (clear_request),
    .q   (clear_request_sync)
  );

  always_comb begin
    clear_apply = clear_request_sync & ~clear_acknowledge;
    clear_bits = clear_apply ? clear_mask : '0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_sticky <= '0;
      status_busy <= 1'b0;
    end else begin
      status_sticky <= (status_sticky & ~clear_bits) | events;
      status_busy <= busy;
    end
  end

  // The acknowledge runs on through a core reset. Dropped by the reset, it would be raised again
  // afterwards for a request already answered, and the register side could take that for the
  // answer to its next clear.
  always_ff @(posedge clk) begin
    if (clear_apply) begin
      clear_acknowledge <= 1'b1;
    end else if (!clear_request_sync) begin
      clear_acknowledge <= 1'b0;
    end
  end

endmodule
