`timescale 1ns/1ps

// Bound into status_sync by make snapshot-hold, because the sign-off bench may not reach inside the design.
// The fabric may take the snapshot at any edge until its acknowledge has fallen, so the snapshot must hold
// while the request, the fabric's synchronizer or acknowledge, or the core's synchronized acknowledge is high.
module status_snapshot_checker (
  input logic         core_clk,
  input logic         fabric_clk,
  input logic         core_rst,
  input logic         fabric_rst,
  input logic         request_q,
  input logic         request_meta,
  input logic         request_sync,
  input logic         acknowledge_q,
  input logic         acknowledge_sync,
  input logic [128:0] snapshot
);

  logic [128:0] held;
  logic         busy;
  bit           core_reset_seen;
  bit           fabric_reset_seen;
  bit           armed;
  bit           core_rst_previous;
  int           resets_caught;

  initial begin
    core_reset_seen = 1'b0;
    fabric_reset_seen = 1'b0;
    armed = 1'b0;
    core_rst_previous = 1'b0;
    resets_caught = 0;
  end

  // values before the edge, as the fabric's capture flops see them
  always @(posedge core_clk or posedge fabric_clk) begin
    if (armed && busy && snapshot !== held)
      $error("status snapshot changed while the crossing was busy: %h to %h (request %b, synchronizer %b%b, acknowledge %b, synchronized acknowledge %b)",
             held, snapshot, request_q, request_meta, request_sync, acknowledge_q, acknowledge_sync);
    held = snapshot;
    busy = request_q | request_meta | request_sync | acknowledge_q | acknowledge_sync;

    // armed once both domains have been reset, since the handshake flops start unknown
    core_reset_seen |= core_rst === 1'b1;
    fabric_reset_seen |= fabric_rst === 1'b1;
    if (core_reset_seen && fabric_reset_seen && core_rst === 1'b0)
      armed = 1'b1;
  end

  // core resets whose logic reset found the request raised and sampled by the fabric but not acknowledged
  always @(posedge core_clk) begin
    if (armed && core_rst && !core_rst_previous && request_q && (request_meta || request_sync) && !acknowledge_q)
      resets_caught++;
    core_rst_previous = core_rst;
  end

  final
    $display("snapshot checker: %0d core resets began with the request in the fabric's synchronizer", resets_caught);

endmodule

bind status_sync status_snapshot_checker u_snapshot_checker (
  .core_clk         (core_clk),
  .fabric_clk       (fabric_clk),
  .core_rst         (core_rst),
  .fabric_rst       (fabric_rst),
  .request_q        (request_q),
  .request_meta     (u_request_sync.meta_q),
  .request_sync     (request_sync),
  .acknowledge_q    (acknowledge_q),
  .acknowledge_sync (acknowledge_sync),
  .snapshot         ({snapshot_baseline_q, snapshot_carry_q, snapshot_core_ready_q, snapshot_pass_count_q,
                      snapshot_truncated_count_q, snapshot_dropped_count_q, snapshot_berror_count_q,
                      snapshot_berror_addr_q, snapshot_stray_count_q})
);
