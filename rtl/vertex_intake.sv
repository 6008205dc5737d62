module vertex_intake #(
  parameter int SKEW_DEPTH = 8
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         port_rst,
  input  logic         test_en,

  input  logic         vtx_valid,
  input  logic [127:0] vtx_data,
  output logic         vtx_ready,

  input  logic         core_ready,
  input  logic         pass_complete,
  input  logic [5:0]   setup_credit_return,
  input  logic [5:0]   walker_credit_return,

  output logic         tri_valid,
  output logic [287:0] tri_vertex,
  output logic [23:0]  tri_primitive,
  output logic         tri_end_of_pass,
  output logic         tri_reject,
  output logic         pass_start
);

  localparam int CREDIT_BITS = $clog2(SKEW_DEPTH + 1);

  // beat decode, subnormal flush
  logic [95:0] beat_vertex;
  logic        beat_special;

  always_comb begin
    beat_special = 1'b0;
    for (int k = 0; k < 3; k++) begin
      beat_vertex[32*k +: 32] = vtx_data[32*k+30 -: 8] == 8'd0 ? 32'd0 : vtx_data[32*k +: 32];
      beat_special |= vtx_data[32*k+30 -: 8] == 8'hFF;
    end
  end

  // credits
  logic [5:0][CREDIT_BITS-1:0] credit_q;
  logic                        credit_available;
  logic                        complete_q;
  logic                        release_triangle;

  always_comb begin
    credit_available = 1'b1;
    for (int f = 0; f < 6; f++) credit_available &= credit_q[f] != '0;
  end

  assign release_triangle = complete_q & credit_available;

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int f = 0; f < 6; f++) credit_q[f] <= CREDIT_BITS'(SKEW_DEPTH);
    end else begin
      for (int f = 0; f < 6; f++)
        credit_q[f] <= credit_q[f] - CREDIT_BITS'(release_triangle)
                     + CREDIT_BITS'(setup_credit_return[f]) + CREDIT_BITS'(walker_credit_return[f]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      for (int f = 0; f < 6; f++)
        assert (int'(credit_q[f]) + int'(setup_credit_return[f]) + int'(walker_credit_return[f]) <= SKEW_DEPTH)
          else $error("credit return beyond the queue depth on face %0d", f);
    end
  end

  // assembly: slots 0..2 hold the triangle, the skid holds a first vertex that
  // arrived while a complete triangle was waiting for credits
  logic       ready_q;
  logic [1:0] slot_q;
  logic       skid_valid_q;
  logic       skid_special_q;
  logic       special_q;
  logic       closed_q;
  logic       in_pass_q;
  logic       accept;
  logic       to_skid;
  logic [2:0] slot_load;
  logic       from_skid;
  logic       drop;
  logic       skid_valid_d;
  logic       closed_d;

  assign vtx_ready = ready_q & ~port_rst;
  assign accept    = vtx_valid & vtx_ready;

  always_comb begin
    from_skid = skid_valid_q & release_triangle;
    to_skid   = accept & complete_q & ~release_triangle;
    slot_load = '0;
    if (from_skid) slot_load[0] = 1'b1;
    else if (accept && !to_skid) slot_load[slot_q] = 1'b1;
    // a special triangle without end of pass is dropped as its third vertex arrives
    drop = slot_load[2] & (special_q | beat_special) & ~vtx_data[120];
    skid_valid_d = to_skid | (skid_valid_q & ~release_triangle);
    closed_d = (closed_q & ~pass_complete) | (slot_load[2] & vtx_data[120]);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q        <= 1'b0;
      slot_q         <= 2'd0;
      complete_q     <= 1'b0;
      skid_valid_q   <= 1'b0;
      skid_special_q <= 1'b0;
      special_q      <= 1'b0;
      closed_q       <= 1'b0;
      in_pass_q      <= 1'b0;
    end else begin
      ready_q      <= core_ready & ~closed_d & ~skid_valid_d & ~port_rst;
      skid_valid_q <= skid_valid_d;
      closed_q     <= closed_d;
      if (to_skid) skid_special_q <= beat_special;

      if (slot_load[0]) special_q <= from_skid ? skid_special_q : beat_special;
      else if (slot_load[1] || slot_load[2]) special_q <= special_q | beat_special;

      if (slot_load[0]) slot_q <= 2'd1;
      else if (slot_load[1]) slot_q <= 2'd2;
      else if (slot_load[2]) slot_q <= 2'd0;

      if (slot_load[2]) complete_q <= ~drop;
      else if (release_triangle) complete_q <= 1'b0;

      if (release_triangle) in_pass_q <= ~tri_end_of_pass;
    end
  end

  // vertex banks
  logic                  skid_clk;
  logic [95:0]           skid_q;
  logic [2:0]            slot_clk;
  logic [95:0]           vertex0_q;
  logic [95:0]           vertex1_q;
  logic [95:0]           vertex2_q;
  logic [23:0]           primitive_q;
  logic                  end_of_pass_q;

  clock_gate u_cg_skid (.clk(clk), .enable(to_skid), .test_en(test_en), .gated_clk(skid_clk));

  always_ff @(posedge skid_clk) skid_q <= beat_vertex;

  for (genvar s = 0; s < 3; s++) begin : g_slot
    clock_gate u_cg_slot (.clk(clk), .enable(slot_load[s]), .test_en(test_en), .gated_clk(slot_clk[s]));
  end

  always_ff @(posedge slot_clk[0]) vertex0_q <= from_skid ? skid_q : beat_vertex;
  always_ff @(posedge slot_clk[1]) vertex1_q <= beat_vertex;

  always_ff @(posedge slot_clk[2]) begin
    vertex2_q     <= beat_vertex;
    primitive_q   <= vtx_data[119:96];
    end_of_pass_q <= vtx_data[120];
  end

  assign tri_valid       = release_triangle;
  assign tri_vertex      = {vertex2_q, vertex1_q, vertex0_q};
  assign tri_primitive   = primitive_q;
  assign tri_end_of_pass = end_of_pass_q;
  assign tri_reject      = special_q;
  assign pass_start      = release_triangle & ~in_pass_q;

endmodule
