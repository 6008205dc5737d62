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
  logic        snapshot_load;
  logic        snapshot_clk;
  logic        reset_seen_q;
  logic [2:0]  reset_age_q;
  logic        request_clear;
  logic [3:0]  unsent;
  logic [3:0]  carry_q;

  logic        snapshot_baseline_q;
  logic        snapshot_core_ready_q;
  logic [15:0] snapshot_pass_count_q;
  logic [15:0] snapshot_truncated_count_q;
  logic [31:0] snapshot_dropped_count_q;
  logic [15:0] snapshot_berror_count_q;
  logic [31:5] snapshot_berror_addr_q;
  logic [15:0] snapshot_stray_count_q;
  logic [3:0]  snapshot_carry_q;

  // fabric side
  logic        request_sync;
  logic        acknowledge_q;
  logic        counts_valid_q;
  logic        skip_q;
  logic        capture;
  logic        store;
  logic        load_counts;
  logic        stored_clk;
  logic [3:0]  status_set_q;
  logic        baseline_seen_q;

  bit_sync u_acknowledge_sync (.clk(core_clk), .rst(core_rst), .d(acknowledge_q), .q(acknowledge_sync));

  assign core_idle     = ~request_q & ~acknowledge_sync;
  assign snapshot_load = core_idle & ~core_rst;

  // a core reset keeps a raised request for four edges, so that the fabric
  // samples it and takes the snapshot, which stays steady through the reset
  always_ff @(posedge core_clk) begin
    reset_seen_q <= core_rst;
    reset_age_q  <= {reset_age_q[1:0], core_rst};
  end

  assign request_clear = core_rst & reset_age_q[2];

  always_ff @(posedge core_clk) begin
    if (request_clear) begin
      request_q <= 1'b0;
    end else if (snapshot_load) begin
      request_q <= 1'b1;
    end else if (acknowledge_sync) begin
      request_q <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      baseline_done_q <= 1'b0;
    end else if (request_q && acknowledge_sync && snapshot_baseline_q) begin
      baseline_done_q <= 1'b1;
    end
  end

  // events that the snapshot does not hold yet when a core reset clears the
  // counts; the baseline after the reset carries them to the fabric
  assign unsent[0] = pass_count != snapshot_pass_count_q;
  assign unsent[1] = truncated_count != snapshot_truncated_count_q;
  assign unsent[2] = berror_count != snapshot_berror_count_q;
  assign unsent[3] = stray_count != snapshot_stray_count_q;

  always_ff @(posedge core_clk) begin
    if (core_rst && !reset_seen_q) begin
      carry_q <= carry_q | unsent;
    end else if (snapshot_load && !baseline_done_q) begin
      carry_q <= '0;
    end
  end

  // snapshot held without reset, loaded only while the crossing is idle
  clock_gate u_cg_snapshot (.clk(core_clk), .enable(snapshot_load), .test_en(test_en), .gated_clk(snapshot_clk));

  always_ff @(posedge snapshot_clk) begin
    snapshot_baseline_q        <= ~baseline_done_q;
    snapshot_carry_q           <= baseline_done_q ? 4'd0 : carry_q;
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
  assign store       = capture & ~skip_q;
  assign load_counts = store | fabric_rst;

  // the first request after a fabric reset may carry a snapshot loaded during
  // the reset, so it is acknowledged without being stored
  always_ff @(posedge fabric_clk) begin
    if (fabric_rst) begin
      acknowledge_q   <= 1'b0;
      skip_q          <= 1'b1;
      counts_valid_q  <= 1'b0;
      status_set_q    <= '0;
      baseline_seen_q <= 1'b0;
    end else begin
      acknowledge_q   <= request_sync;
      status_set_q    <= '0;
      baseline_seen_q <= 1'b0;
      if (capture) begin
        skip_q          <= 1'b0;
        baseline_seen_q <= snapshot_baseline_q;
      end
      if (store) begin
        counts_valid_q <= 1'b1;
        if (counts_valid_q && snapshot_baseline_q) begin
          status_set_q <= snapshot_carry_q;
        end else if (counts_valid_q) begin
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
