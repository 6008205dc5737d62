module config_sync (
  input  logic         fabric_clk,
  input  logic         fabric_rst,
  input  logic         core_clk,
  input  logic         core_rst,
  input  logic         test_en,

  input  logic         send,
  input  logic         resend,
  input  logic [106:0] payload,
  output logic         pending,

  output logic [106:0] core_config,
  output logic         config_received
);

  // fabric side
  logic         request_q;
  logic         waiting_q;
  logic         resend_q;
  logic         committed_q;
  logic         acknowledge_sync;
  logic         fabric_idle;
  logic         start;
  logic [106:0] payload_q;
  logic         payload_clk;

  // core side
  logic         request_sync;
  logic         acknowledge_q;
  logic         capture;
  logic         config_clk;

  bit_sync u_acknowledge_sync (.clk(fabric_clk), .rst(fabric_rst), .d(acknowledge_q), .q(acknowledge_sync));

  assign fabric_idle = ~request_q & ~acknowledge_sync;
  assign start       = fabric_idle & (waiting_q | (resend_q & committed_q));

  always_ff @(posedge fabric_clk) begin
    if (fabric_rst) begin
      request_q   <= 1'b0;
      waiting_q   <= 1'b0;
      resend_q    <= 1'b0;
      committed_q <= 1'b0;
    end else begin
      if (start) begin
        request_q <= 1'b1;
      end else if (acknowledge_sync) begin
        request_q <= 1'b0;
      end

      if (send) begin
        waiting_q <= 1'b1;
      end else if (start) begin
        waiting_q <= 1'b0;
      end

      if (resend) begin
        resend_q <= 1'b1;
      end else if (start) begin
        resend_q <= 1'b0;
      end

      if (start && waiting_q) begin
        committed_q <= 1'b1;
      end
    end
  end

  // payload held without reset
  // a fabric reset must not change it while the core may still capture a request already in flight
  clock_gate u_cg_payload (
    .clk       (fabric_clk),
    .enable    (start & waiting_q),
    .test_en   (test_en),
    .gated_clk (payload_clk)
  );

  always_ff @(posedge payload_clk) begin
    payload_q <= payload;
  end

  assign pending = send | waiting_q | request_q;

  // core side
  bit_sync u_request_sync (.clk(core_clk), .rst(core_rst), .d(request_q), .q(request_sync));

  assign capture = request_sync & ~acknowledge_q;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      acknowledge_q   <= 1'b0;
      config_received <= 1'b0;
    end else begin
      acknowledge_q <= request_sync;
      if (capture) begin
        config_received <= 1'b1;
      end
    end
  end

  clock_gate u_cg_config (.clk(core_clk), .enable(capture | core_rst), .test_en(test_en), .gated_clk(config_clk));

  always_ff @(posedge config_clk) begin
    if (core_rst) begin
      core_config <= '0;
    end else begin
      core_config <= payload_q;
    end
  end

endmodule
