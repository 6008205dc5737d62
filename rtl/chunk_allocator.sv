module chunk_allocator (
  input  logic             clk,
  input  logic             rst,
  input  logic             test_en,

  input  logic [5:0]       chunk_want,
  output logic [5:0]       chunk_grant,
  output logic [5:0][31:7] chunk_addr,
  output logic [5:0]       chunk_exhausted,

  input  logic [31:7]      pool_base,
  input  logic [31:7]      pool_limit,
  input  logic             pass_start
);

  logic [24:0]      next_q;
  logic [24:0]      room_q;
  logic             rewind_q;
  logic [5:0]       grant_q;
  logic [24:0]      addr_q;
  logic [5:0][2:0]  offset_q;
  logic [5:0]       exhausted_q;

  logic [5:0]       pick;
  logic [5:0][2:0]  offset;
  logic [2:0]       count;
  logic [6:0]       short;
  logic [5:0]       exhausted;
  logic             grant_any;
  logic             load;
  logic [3:0]       next_low;
  logic [21:0]      next_high_up;
  logic [3:0]       room_low;
  logic [21:0]      room_high_down;
  logic             alloc_clk;

  // every face that asks gets a chunk in the same cycle, from consecutive
  // chunks in face order; a face drops its want in the cycle its grant arrives.
  // no grant at the rewind edge, when the pointer still belongs to the old
  // pool, nor in the cycle after it, while the room is worked out
  assign pick      = chunk_want & {6{~pass_start & ~rewind_q}};
  assign grant_any = |pick;
  assign load      = grant_any | pass_start | rewind_q;

  always_comb begin
    logic [2:0] below;
    below = 3'd0;
    for (int f = 0; f < 6; f++) begin
      offset[f] = below;
      below     = below + 3'(pick[f]);
    end
    count = below;
  end

  // short[k]: the room holds k chunks or fewer, so the chunk k places ahead
  // of the pointer is past POOL_LIMIT; from registers alone
  always_comb begin
    for (int k = 0; k < 7; k++)
      short[k] = (room_q[24:3] == 22'd0) & (room_q[2:0] <= 3'(k));
    for (int f = 0; f < 6; f++)
      exhausted[f] = short[offset[f]];
  end

  // pointer and room move by the grant count; the wanted count only selects
  // between high parts that come from registers
  assign next_high_up   = next_q[24:3] + 22'd1;
  assign room_high_down = room_q[24:3] - 22'd1;
  assign next_low       = {1'b0, next_q[2:0]} + {1'b0, count};
  assign room_low       = {1'b0, room_q[2:0]} - {1'b0, count};

  clock_gate u_cg_alloc (.clk(clk), .enable(load | rst), .test_en(test_en), .gated_clk(alloc_clk));

  always_ff @(posedge alloc_clk) begin
    if (rst) begin
      next_q      <= '0;
      room_q      <= '0;
      addr_q      <= '0;
      offset_q    <= '0;
      exhausted_q <= '0;
    end else if (pass_start) begin
      next_q <= pool_base;
    end else if (rewind_q) begin
      room_q <= (next_q < pool_limit) ? pool_limit - next_q : 25'd0;
    end else begin
      addr_q      <= next_q;
      offset_q    <= offset;
      exhausted_q <= exhausted;
      next_q      <= {next_low[3] ? next_high_up : next_q[24:3], next_low[2:0]};
      room_q      <= short[count] ? 25'd0 : {room_low[3] ? room_high_down : room_q[24:3], room_low[2:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      grant_q  <= '0;
      rewind_q <= 1'b0;
    end else begin
      grant_q  <= pick;
      rewind_q <= pass_start;
    end
  end

  // a face's chunk is the cycle's first chunk plus the grants to lower faces;
  // an exhausted grant's address is never used
  always_comb
    for (int f = 0; f < 6; f++)
      chunk_addr[f] = addr_q + 25'(offset_q[f]);

  assign chunk_grant     = grant_q;
  assign chunk_exhausted = exhausted_q;

endmodule
