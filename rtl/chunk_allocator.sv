module chunk_allocator (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_en,

  input  logic [5:0]  chunk_want,
  output logic [5:0]  chunk_grant,
  output logic [31:7] chunk_addr,
  output logic        chunk_exhausted,

  input  logic [31:7] pool_base,
  input  logic [31:7] pool_limit,
  input  logic        pass_start
);

  logic [25:0] next_q;
  logic [25:0] after_q;
  logic        dry_q;
  logic        rewind_q;
  logic [5:0]  priority_q;
  logic [5:0]  grant_q;
  logic [31:7] addr_q;
  logic        exhausted_q;

  logic [5:0] masked;
  logic [5:0] candidates;
  logic [5:0] pick;
  logic       grant_any;
  logic       advance;
  logic       load;
  logic       alloc_clk;

  // round robin; a face drops its want in the cycle its grant arrives
  assign masked     = chunk_want & priority_q;
  assign candidates = (|masked) ? masked : chunk_want;
  assign pick       = candidates & ~(candidates - 6'd1);

  // no grant at the rewind edge, when the pointer still belongs to the old
  // pool, nor in the cycle after it, while the pool is compared with its limit
  assign grant_any = (|pick) & ~pass_start & ~rewind_q;
  assign advance   = grant_any & ~dry_q;
  assign load      = grant_any | pass_start | rewind_q;

  clock_gate u_cg_alloc (.clk(clk), .enable(load | rst), .test_en(test_en), .gated_clk(alloc_clk));

  // dry_q is chunk + 128 > limit for the pointer, that is chunk >= limit in
  // 128-byte units, kept one step ahead so that no carry chain meets a grant
  always_ff @(posedge alloc_clk) begin
    if (rst) begin
      next_q      <= '0;
      after_q     <= 26'd1;
      dry_q       <= 1'b1;
      priority_q  <= '1;
      addr_q      <= '0;
      exhausted_q <= 1'b0;
    end else if (pass_start) begin
      next_q  <= {1'b0, pool_base};
      after_q <= {1'b0, pool_base} + 26'd1;
    end else if (rewind_q) begin
      dry_q <= next_q[25] | (next_q[24:0] >= pool_limit);
    end else begin
      priority_q  <= ~((pick << 1) - 6'd1);
      addr_q      <= next_q[24:0];
      exhausted_q <= dry_q;
      if (advance) begin
        next_q  <= after_q;
        after_q <= after_q + 26'd1;
        dry_q   <= after_q[25] | (after_q[24:0] >= pool_limit);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      grant_q  <= '0;
      rewind_q <= 1'b0;
    end else begin
      grant_q  <= grant_any ? pick : 6'd0;
      rewind_q <= pass_start;
    end
  end

  assign chunk_grant     = grant_q;
  assign chunk_addr      = addr_q;
  assign chunk_exhausted = exhausted_q;

endmodule
