// Control ring: a shift register on ring_clk between ring_in and ring_out.
// Capture loads the mode and status fields, shift moves one bit toward
// ring_out, and update hands the mode field to the core by a four-phase
// request and acknowledge. An update that arrives while one is pending is
// ignored, and the mode register stays still until the core has finished.
module bpu_ring
  import bpu_pkg::*;
(
  input  logic                 ring_clk,
  input  logic                 reset,
  input  logic                 ring_in,
  input  logic                 ring_shift,
  input  logic                 ring_capture,
  input  logic                 ring_update,
  output logic                 ring_out,
  output logic                 mode_request,
  output logic [MODE_BITS-1:0] mode,
  input  logic                 mode_acknowledge,
  input  logic                 core_idle,
  input  logic                 core_held,
  input  logic                 bist_done,
  input  logic [MEM_COUNT-1:0] bist_fail
);

  logic [RING_BITS-1:0]   chain;
  logic [STATUS_BITS-1:0] status;
  logic                   acknowledge_sync;
  logic                   idle_sync;
  logic                   held_sync;
  logic                   done_sync;
  logic                   done_seen;
  logic [MEM_COUNT-1:0]   fail_held;
  logic                   pending;
  logic                   reset_seen;
  logic [MODE_BITS-1:0]   mode_view;

  // status from the core
  bpu_sync u_acknowledge_sync (
    .clk     (ring_clk),
    .async_in(mode_acknowledge),
    .sync_out(acknowledge_sync)
  );

  bpu_sync u_idle_sync (
    .clk     (ring_clk),
    .async_in(core_idle),
    .sync_out(idle_sync)
  );

  bpu_sync u_held_sync (
    .clk     (ring_clk),
    .async_in(core_held),
    .sync_out(held_sync)
  );

  bpu_sync u_done_sync (
    .clk     (ring_clk),
    .async_in(bist_done),
    .sync_out(done_sync)
  );

  // The fail bits are stable from before done rises until the next run
  // ends, so they are taken on the rising edge of the synchronized done, and
  // again on every edge of a ring reset. done_seen is a status bit that
  // follows the synchronized done on every edge, through a reset too, so a
  // capture on the first edge after a reset reads done and the fail bits
  // together, as the TAP status gives them.
  always_ff @(posedge ring_clk) begin
    done_seen <= done_sync;
  end

  always_ff @(posedge ring_clk) begin
    if (done_sync && (!done_seen || reset)) begin
      fail_held <= bist_fail;
    end
  end

  assign pending = mode_request | acknowledge_sync;

  assign status[0] = pending;
  assign status[1] = idle_sync;
  assign status[2] = held_sync;
  assign status[3] = done_seen;
  assign status[4] = done_seen & ~(|fail_held);
  assign status[15:5] = done_seen ? fail_held : '0;

  // shift register, capture before shift
  always_ff @(posedge ring_clk) begin
    if (reset) begin
      chain <= '0;
    end else if (ring_capture) begin
      chain <= {status, mode_view};
    end else if (ring_shift) begin
      chain <= {ring_in, chain[RING_BITS-1:1]};
    end
  end

  assign ring_out = chain[0];

  // mode request
  always_ff @(posedge ring_clk) begin
    if (reset) begin
      mode_request <= 1'b0;
    end else if (ring_update && !pending) begin
      mode_request <= 1'b1;
    end else if (acknowledge_sync) begin
      mode_request <= 1'b0;
    end
  end

  // A core that saw the request before a ring reset may still copy the mode
  // field for a few clk cycles, so the register holds through the reset and
  // is cleared as it ends, unless the core acknowledged the update.
  always_ff @(posedge ring_clk) begin
    reset_seen <= reset;
  end

  // A capture on the edge that clears the register reads it as cleared.
  assign mode_view = (reset_seen && !pending) ? '0 : mode;

  always_ff @(posedge ring_clk) begin
    if (!reset && ring_update && !pending) begin
      mode <= chain[MODE_BITS-1:0];
    end else if (reset_seen && !reset && !pending) begin
      mode <= '0;
    end
  end

endmodule
