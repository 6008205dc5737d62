module status_sync (
  input  logic        core_clk,
  input  logic        core_rst,
  input  logic        fabric_clk,
  input  logic        fabric_rst,
  input  logic        test_en,

  input  logic        core_ready,
  input  logic [15:0] pass_count,
  input  logic [15:0] truncated_count,
  input  logic [31:0] dropped_count,
  input  logic [15:0] berror_count,
  input  logic [31:5] berror_addr,
  input  logic [15:0] stray_count,
  output logic        baseline_done,

  output logic        fabric_core_ready,
  output logic [15:0] fabric_pass_count,
  output logic [15:0] fabric_truncated_count,
  output logic [31:0] fabric_dropped_count,
  output logic [15:0] fabric_berror_count,
  output logic [31:5] fabric_berror_addr,
  output logic [15:0] fabric_stray_count,
  output logic [3:0]  status_set,
  output logic        baseline_seen
);

  // core side
  logic        request_q;
  logic        baseline_done_q;
  logic        acknowledge_sync;
  logic        core_idle;
  logic        snapshot_clk;

  logic        snapshot_baseline_q;
  logic        snapshot_core_ready_q;
  logic [15:0] snapshot_pass_count_q;
  logic [15:0] snapshot_truncated_count_q;
  logic [31:0] snapshot_dropped_count_q;
  logic [15:0] snapshot_berror_count_q;
  logic [31:5] snapshot_berror_addr_q;
  logic [15:0] snapshot_stray_count_q;

  // fabric side
  logic        request_sync;
  logic        acknowledge_q;
  logic        counts_valid_q;
  logic        capture;
  logic        load_counts;
  logic        stored_clk;
  logic [3:0]  status_set_q;
  logic        baseline_seen_q;

  bit_sync u_acknowledge_sync (.clk(core_clk), .rst(core_rst), .d(acknowledge_q), .q(acknowledge_sync));

  assign core_idle = ~request_q & ~acknowledge_sync;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      request_q       <= 1'b0;
      baseline_done_q <= 1'b0;
    end else begin
      if (core_idle) begin
        request_q <= 1'b1;
      end else if (acknowledge_sync) begin
        request_q <= 1'b0;
      end

      if (request_q && acknowledge_sync && snapshot_baseline_q) begin
        baseline_done_q <= 1'b1;
      end
    end
  end

  // snapshot held without reset, loaded only while the crossing is idle
  clock_gate u_cg_snapshot (.clk(core_clk), .enable(core_idle), .test_en(test_en), .gated_clk(snapshot_clk));

  always_ff @(posedge snapshot_clk) begin
    snapshot_baseline_q        <= ~baseline_done_q;
    snapshot_core_ready_q      <= core_ready;
    snapshot_pass_count_q      <= pass_count;
    snapshot_truncated_count_q <= truncated_count;
    snapshot_dropped_count_q   <= dropped_count;
    snapshot_berror_count_q    <= berror_count;
    snapshot_berror_addr_q     <= berror_addr;
    snapshot_stray_count_q     <= stray_count;
  end

  assign baseline_done = baseline_done_q;

  // fabric side
  bit_sync u_request_sync (.clk(fabric_clk), .rst(fabric_rst), .d(request_q), .q(request_sync));

  assign capture     = request_sync & ~acknowledge_q;
  assign load_counts = capture | fabric_rst;

  always_ff @(posedge fabric_clk) begin
    if (fabric_rst) begin
      acknowledge_q   <= 1'b0;
      counts_valid_q  <= 1'b0;
      status_set_q    <= '0;
      baseline_seen_q <= 1'b0;
    end else begin
      acknowledge_q   <= request_sync;
      status_set_q    <= '0;
      baseline_seen_q <= 1'b0;
      if (capture) begin
        counts_valid_q  <= 1'b1;
        baseline_seen_q <= snapshot_baseline_q;
        if (counts_valid_q && !snapshot_baseline_q) begin
          status_set_q[0] <= snapshot_pass_count_q != fabric_pass_count;
          status_set_q[1] <= snapshot_truncated_count_q != fabric_truncated_count;
          status_set_q[2] <= snapshot_berror_count_q != fabric_berror_count;
          status_set_q[3] <= snapshot_stray_count_q != fabric_stray_count;
        end
      end
    end
  end

  clock_gate u_cg_stored (.clk(fabric_clk), .enable(load_counts), .test_en(test_en), .gated_clk(stored_clk));

  always_ff @(posedge stored_clk) begin
    if (fabric_rst) begin
      fabric_core_ready      <= 1'b0;
      fabric_pass_count      <= '0;
      fabric_truncated_count <= '0;
      fabric_dropped_count   <= '0;
      fabric_berror_count    <= '0;
      fabric_berror_addr     <= '0;
      fabric_stray_count     <= '0;
    end else begin
      fabric_core_ready      <= snapshot_core_ready_q;
      fabric_pass_count      <= snapshot_pass_count_q;
      fabric_truncated_count <= snapshot_truncated_count_q;
      fabric_dropped_count   <= snapshot_dropped_count_q;
      fabric_berror_count    <= snapshot_berror_count_q;
      fabric_berror_addr     <= snapshot_berror_addr_q;
      fabric_stray_count     <= snapshot_stray_count_q;
    end
  end

  assign status_set    = status_set_q;
  assign baseline_seen = baseline_seen_q;

endmodule
