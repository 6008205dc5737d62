module face_setup (
  input  logic             clk,
  input  logic             rst,
  input  logic             test_en,

  input  logic             tri_valid,
  input  logic [287:0]     tri_vertex,
  input  logic [23:0]      tri_primitive,
  input  logic             tri_end_of_pass,
  input  logic             tri_reject,

  // the sign bit of the near distance is ignored
  /* verilator lint_off UNUSEDSIGNAL */
  /* verilator lint_off SYMRSVDWORD */
  input  logic [31:0]      near,
  /* verilator lint_on SYMRSVDWORD */
  /* verilator lint_on UNUSEDSIGNAL */

  output logic [5:0]       push_valid,
  output logic [5:0][42:0] push_record,
  output logic [5:0]       setup_credit_return
);

  // seed of the reciprocal s = round(2^19 / (257 + 2i)), within 1026..2040, and
  // s * (2^15 + 2^8 i) modulo 2^20, whose low eight bits are zero
  function automatic logic [128*23-1:0] reciprocal_table();
    logic [128*23-1:0] table_bits;
    int divisor;
    int seed;
    for (int i = 0; i < 128; i++) begin
      divisor = 257 + 2 * i;
      seed = ((1 << 20) + divisor) / (2 * divisor);
      table_bits[23*i +: 23] = {12'(seed * (128 + i)), 11'(seed)};
    end
    return table_bits;
  endfunction

  localparam logic [128*23-1:0] RECIPROCAL_TABLE = reciprocal_table();

  // carry-save adder, three rows to two
  function automatic logic [51:0] add_rows(input logic [25:0] a, input logic [25:0] b, input logic [25:0] c);
    logic [24:0] carry;
    carry = (a[24:0] & b[24:0]) | (a[24:0] & c[24:0]) | (b[24:0] & c[24:0]);
    return {carry, 1'b0, a ^ b ^ c};
  endfunction

  // twelve rows to two in five levels, modulo 2^26
  function automatic logic [51:0] reduce_rows(input logic [12*26-1:0] rows);
    logic [51:0] level1a, level1b, level1c, level1d;
    logic [51:0] level2a, level2b;
    logic [51:0] level3a, level3b;
    logic [51:0] level4;
    level1a = add_rows(rows[0 +: 26], rows[26 +: 26], rows[52 +: 26]);
    level1b = add_rows(rows[78 +: 26], rows[104 +: 26], rows[130 +: 26]);
    level1c = add_rows(rows[156 +: 26], rows[182 +: 26], rows[208 +: 26]);
    level1d = add_rows(rows[234 +: 26], rows[260 +: 26], rows[286 +: 26]);
    level2a = add_rows(level1a[25:0], level1a[51:26], level1b[25:0]);
    level2b = add_rows(level1b[51:26], level1c[25:0], level1c[51:26]);
    level3a = add_rows(level2a[25:0], level2a[51:26], level2b[25:0]);
    level3b = add_rows(level2b[51:26], level1d[25:0], level1d[51:26]);
    level4  = add_rows(level3a[25:0], level3a[51:26], level3b[25:0]);
    return add_rows(level4[25:0], level4[51:26], level3b[51:26]);
  endfunction

  // projection j divides coordinate NUMERATOR[j] by coordinate DENOMINATOR[j]
  // j = 0..5: y/x, z/x, x/y, z/y, x/z, y/z
  localparam logic [11:0] NUMERATOR   = {2'd1, 2'd0, 2'd2, 2'd0, 2'd2, 2'd1};
  localparam logic [11:0] DENOMINATOR = {2'd2, 2'd2, 2'd1, 2'd1, 2'd0, 2'd0};

  // per face: projection and negation of u (column) and v (row)
  localparam logic [17:0] U_PROJECTION = {3'd4, 3'd4, 3'd2, 3'd2, 3'd1, 3'd1};
  localparam logic [5:0]  U_NEGATED    = 6'b100001;
  localparam logic [17:0] V_PROJECTION = {3'd5, 3'd5, 3'd3, 3'd3, 3'd0, 3'd0};
  localparam logic [5:0]  V_NEGATED    = 6'b111011;

  // vertex sequencing
  logic [1:0]       feed_q;
  logic             vertex_load;
  logic [2:0][31:0] vertex_in;
  logic [6:1]       valid_q;
  logic [6:1]       first_q;
  logic [6:1]       last_q;

  // vertex k of tri_vertex is read k cycles after tri_valid, intake holds it that long
  assign vertex_load = tri_valid | feed_q[0] | feed_q[1];
  assign vertex_in = ({96{tri_valid}} & tri_vertex[95:0])
                   | ({96{feed_q[0]}} & tri_vertex[191:96])
                   | ({96{feed_q[1]}} & tri_vertex[287:192]);

  always_ff @(posedge clk) begin
    if (rst) begin
      feed_q  <= '0;
      valid_q <= '0;
      first_q <= '0;
      last_q  <= '0;
    end else begin
      feed_q  <= {feed_q[0], tri_valid};
      valid_q <= {valid_q[5:1], vertex_load};
      first_q <= {first_q[5:1], tri_valid};
      last_q  <= {last_q[5:1], feed_q[1]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst) assert (!(tri_valid && feed_q != 2'b00)) else $error("triangles less than three cycles apart");
  end

  // stage 1: seed lookup
  logic [2:0][10:0] seed_in;
  logic [2:0][11:0] base_in;
  logic             stage1_clk;
  logic [2:0][31:0] vertex1_q;
  logic [2:0][10:0] seed1_q;
  logic [2:0][11:0] base1_q;

  for (genvar k = 0; k < 3; k++) begin : g_seed
    assign {base_in[k], seed_in[k]} = RECIPROCAL_TABLE[23*vertex_in[k][22:16] +: 23];
  end

  clock_gate u_cg_stage1 (.clk(clk), .enable(vertex_load), .test_en(test_en), .gated_clk(stage1_clk));

  always_ff @(posedge stage1_clk) begin
    vertex1_q <= vertex_in;
    seed1_q   <= seed_in;
    base1_q   <= base_in;
  end

  // stage 2: first newton product, plane tests
  logic [2:0][8:0]  offset_in;
  logic [2:0]       exact_in;
  logic [2:0]       sign_in;
  logic [2:0][7:0]  exponent_in;
  logic [2:0][10:0] fraction_in;
  logic [2:0]       near_or_closer;
  logic [2:0]       nonzero_in;
  logic [2:0][2:0]  larger;   // larger[b][a]: |b| > |a|

  for (genvar k = 0; k < 3; k++) begin : g_first_newton
    logic [12*26-1:0] rows;
    logic [51:0]      sum_rows;
    logic [19:0]      product;

    // p = s * {1, f[22:8]} is only needed modulo 2^20, see stage 3
    for (genvar r = 0; r < 8; r++) begin : g_row
      assign rows[26*r +: 26] = vertex1_q[k][8+r] ? {15'b0, seed1_q[k]} << r : 26'd0;
    end
    assign rows[26*8 +: 26]  = {6'b0, base1_q[k], 8'b0};
    assign rows[26*9 +: 78]  = '0;

    assign sum_rows = reduce_rows(rows);
    assign product = 20'(sum_rows[25:0] + sum_rows[51:26]);
    assign offset_in[k] = ~product[19:11];
    assign exact_in[k] = product[10:0] == 11'd0;

    assign sign_in[k]        = vertex1_q[k][31];
    assign exponent_in[k]    = vertex1_q[k][30:23];
    assign fraction_in[k]    = vertex1_q[k][22:12];
    assign near_or_closer[k] = vertex1_q[k][30:0] <= near[30:0];
    assign nonzero_in[k]     = vertex1_q[k][30:23] != 8'd0;
  end

  for (genvar b = 0; b < 3; b++) begin : g_compare
    for (genvar a = 0; a < 3; a++) begin : g_axis
      // operands in axis order, so both directions share one comparator
      if (a == b) begin : g_same
        assign larger[b][a] = 1'b0;
      end else if (b < a) begin : g_lower
        assign larger[b][a] = vertex1_q[b][30:0] > vertex1_q[a][30:0];
      end else begin : g_upper
        assign larger[b][a] = vertex1_q[a][30:0] < vertex1_q[b][30:0];
      end
    end
  end

  logic             stage2_clk;
  logic [2:0][8:0]  offset2_q;
  logic [2:0]       exact2_q;
  logic [2:0][10:0] seed2_q;
  logic [2:0]       sign2_q;
  logic [2:0][7:0]  exponent2_q;
  logic [2:0][10:0] fraction2_q;
  logic [11:0]      compare2_q;

  clock_gate u_cg_stage2 (.clk(clk), .enable(valid_q[1]), .test_en(test_en), .gated_clk(stage2_clk));

  always_ff @(posedge stage2_clk) begin
    offset2_q   <= offset_in;
    exact2_q    <= exact_in;
    seed2_q     <= seed1_q;
    sign2_q     <= sign_in;
    exponent2_q <= exponent_in;
    fraction2_q <= fraction_in;
    compare2_q  <= {nonzero_in, near_or_closer, larger[2][1], larger[1][2], larger[2][0], larger[0][2],
                    larger[1][0], larger[0][1]};
  end

  // stage 3: second newton product as carry-save rows
  // 2^27 - p lies within 2^26 +- 2^19 for every fraction, so (2^27 - p) >> 11 equals
  // 2^15 + signed(~p[19:11]) + (p[10:0] == 0). the reciprocal is bits 25:15 of
  // s * 2^15 + s * signed(~p[19:11]) + s * (p[10:0] == 0), within 1023..2047 for
  // every fraction, so the clamp at 2048 never acts.
  logic [2:0][22:0] scaled_rows;

  for (genvar k = 0; k < 3; k++) begin : g_second_newton
    logic [12*26-1:0] rows;
    logic [25:0]      seed;
    logic [51:0]      sum_rows;
    logic             low_carry;

    assign seed = {15'b0, seed2_q[k]};

    for (genvar r = 0; r < 8; r++) begin : g_row
      assign rows[26*r +: 26] = offset2_q[k][r] ? seed << r : 26'd0;
    end

    // the sign digit enters as ~(s << 8) + 1, its +1 in the free bit 0 of s << 15
    assign rows[26*8 +: 26]  = offset2_q[k][8] ? ~(seed << 8) : 26'd0;
    assign rows[26*9 +: 26]  = (seed << 15) | {25'b0, offset2_q[k][8]};
    assign rows[26*10 +: 26] = exact2_q[k] ? seed : 26'd0;
    assign rows[26*11 +: 26] = 26'd0;

    // the low fifteen bits only pass their carry on
    assign sum_rows = reduce_rows(rows);
    assign low_carry = 1'((17'(sum_rows[14:0]) + 17'(sum_rows[40:26])) >> 15);
    assign scaled_rows[k] = {low_carry, sum_rows[51:41], sum_rows[25:15]};
  end

  logic             stage3_clk;
  logic [2:0][22:0] scaled3_q;
  logic [2:0]       sign3_q;
  logic [2:0][7:0]  exponent3_q;
  logic [2:0][10:0] fraction3_q;
  logic [11:0]      compare3_q;

  clock_gate u_cg_stage3 (.clk(clk), .enable(valid_q[2]), .test_en(test_en), .gated_clk(stage3_clk));

  always_ff @(posedge stage3_clk) begin
    scaled3_q   <= scaled_rows;
    sign3_q     <= sign2_q;
    exponent3_q <= exponent2_q;
    fraction3_q <= fraction2_q;
    compare3_q  <= compare2_q;
  end

  // stage 4: reciprocal
  logic [2:0][10:0] reciprocal_in;

  for (genvar k = 0; k < 3; k++) begin : g_reciprocal
    assign reciprocal_in[k] = scaled3_q[k][10:0] + scaled3_q[k][21:11] + {10'b0, scaled3_q[k][22]};
  end

  logic             stage4_clk;
  logic [2:0][10:0] reciprocal4_q;
  logic [2:0]       sign4_q;
  logic [2:0][7:0]  exponent4_q;
  logic [2:0][10:0] fraction4_q;
  logic [11:0]      compare4_q;

  clock_gate u_cg_stage4 (.clk(clk), .enable(valid_q[3]), .test_en(test_en), .gated_clk(stage4_clk));

  always_ff @(posedge stage4_clk) begin
    reciprocal4_q <= reciprocal_in;
    sign4_q       <= sign3_q;
    exponent4_q   <= exponent3_q;
    fraction4_q   <= fraction3_q;
    compare4_q    <= compare3_q;
  end

  // stage 5: projection products as carry-save rows
  logic [5:0][45:0] projection_rows;

  for (genvar j = 0; j < 6; j++) begin : g_projection
    localparam int NUM = int'(NUMERATOR[2*j +: 2]);
    localparam int DEN = int'(DENOMINATOR[2*j +: 2]);

    logic [12*26-1:0] rows;
    logic [25:0]      numerator;
    logic [5:0]       unused_bits;

    assign numerator = {14'b0, 1'b1, fraction4_q[NUM]};

    for (genvar r = 0; r < 11; r++) begin : g_row
      assign rows[26*r +: 26] = reciprocal4_q[DEN][r] ? numerator << r : 26'd0;
    end
    assign rows[26*11 +: 26] = 26'd0;

    // the product stays below 2^23
    assign {unused_bits[5:3], projection_rows[j][45:23], unused_bits[2:0], projection_rows[j][22:0]} =
      reduce_rows(rows);
  end

  logic             stage5_clk;
  logic [5:0][45:0] projection5_q;
  logic [2:0]       sign5_q;
  logic [2:0][7:0]  exponent5_q;
  logic [11:0]      compare5_q;

  clock_gate u_cg_stage5 (.clk(clk), .enable(valid_q[4]), .test_en(test_en), .gated_clk(stage5_clk));

  always_ff @(posedge stage5_clk) begin
    projection5_q <= projection_rows;
    sign5_q       <= sign4_q;
    exponent5_q   <= exponent4_q;
    compare5_q    <= compare4_q;
  end

  // stage 6: projection products, shift amounts
  logic [5:0][22:0] product_in;
  logic [5:0][6:0]  shift_in;   // zero, saturate, right shift

  for (genvar j = 0; j < 6; j++) begin : g_projection_sum
    localparam int NUM = int'(NUMERATOR[2*j +: 2]);
    localparam int DEN = int'(DENOMINATOR[2*j +: 2]);

    logic signed [9:0] distance;

    assign product_in[j] = projection5_q[j][22:0] + projection5_q[j][45:23];

    assign distance = $signed({2'b0, exponent5_q[DEN]}) - $signed({2'b0, exponent5_q[NUM]}) + 10'sd10;
    assign shift_in[j][6] = exponent5_q[NUM] == 8'd0 || distance > 10'sd22;
    assign shift_in[j][5] = distance <= 10'sd0;
    assign shift_in[j][4:0] = distance[4:0];
  end

  logic             stage6_clk;
  logic [5:0][22:0] product6_q;
  logic [5:0][6:0]  shift6_q;
  logic [2:0]       sign6_q;
  logic [11:0]      compare6_q;

  clock_gate u_cg_stage6 (.clk(clk), .enable(valid_q[5]), .test_en(test_en), .gated_clk(stage6_clk));

  always_ff @(posedge stage6_clk) begin
    product6_q <= product_in;
    shift6_q   <= shift_in;
    sign6_q    <= sign5_q;
    compare6_q <= compare5_q;
  end

  // stage 7: scaling, tile coordinates, plane tests, rectangle
  logic [5:0][3:0] tile_up;
  logic [5:0][3:0] tile_down;

  for (genvar j = 0; j < 6; j++) begin : g_tile
    logic [22:0] shifted;
    logic [13:0] projection;
    logic [5:0]  ceiling;

    assign shifted = product6_q[j] >> shift6_q[j][4:0];
    assign projection = shift6_q[j][6] ? 14'd0
                      : (shift6_q[j][5] || shifted[22:14] != 9'd0) ? 14'h3FFF
                      : shifted[13:0];

    // tiles of +projection and -projection, (c + 4096) >>> 9 clamped to 0..15
    assign tile_up[j] = projection[13:12] != 2'd0 ? 4'd15 : {1'b1, projection[11:9]};
    assign ceiling = {1'b0, projection[13:9]} + {5'b0, projection[8:0] != 9'd0};
    assign tile_down[j] = ceiling >= 6'd8 ? 4'd0 : 4'(6'd8 - ceiling);
  end

  logic [2:0][2:0] larger6;
  logic [2:0]      near_or_closer6;
  logic [2:0]      nonzero6;

  assign {nonzero6, near_or_closer6, larger6[2][1], larger6[1][2], larger6[2][0], larger6[0][2], larger6[1][0],
          larger6[0][1]} = compare6_q;
  assign larger6[0][0] = 1'b0;
  assign larger6[1][1] = 1'b0;
  assign larger6[2][2] = 1'b0;

  // triangle fields, three triangles in flight
  logic             final_vertex;
  logic [1:0]       field_write_q;
  logic [1:0]       field_read_q;
  logic [2:0][25:0] field;

  assign final_vertex = valid_q[6] & last_q[6];

  always_ff @(posedge clk) begin
    if (rst) begin
      field_write_q <= '0;
      field_read_q  <= '0;
    end else begin
      if (tri_valid) field_write_q <= field_write_q == 2'd2 ? 2'd0 : field_write_q + 2'd1;
      if (final_vertex) field_read_q <= field_read_q == 2'd2 ? 2'd0 : field_read_q + 2'd1;
    end
  end

  for (genvar e = 0; e < 3; e++) begin : g_field
    logic        field_clk;
    logic [25:0] field_q;

    clock_gate u_cg_field (
      .clk       (clk),
      .enable    (tri_valid && field_write_q == 2'(e)),
      .test_en   (test_en),
      .gated_clk (field_clk)
    );

    always_ff @(posedge field_clk) field_q <= {tri_reject, tri_end_of_pass, tri_primitive};

    assign field[e] = field_q;
  end

  logic [23:0] primitive7;
  logic        end_of_pass7;
  logic        reject7;

  assign {reject7, end_of_pass7, primitive7} = field_read_q == 2'd2 ? field[2]
                                             : field_read_q == 2'd1 ? field[1]
                                             : field[0];

  logic             rectangle_clk;
  logic             record_clk;
  logic [5:0]       push7;
  logic [5:0]       push_valid_q;
  logic [5:0]       credit_return_q;
  logic             end_of_pass_q;
  logic [23:0]      primitive_q;

  // the first two vertices gather in the rectangle bank, the last one goes straight to the record
  clock_gate u_cg_rectangle (
    .clk       (clk),
    .enable    (valid_q[6] & ~last_q[6]),
    .test_en   (test_en),
    .gated_clk (rectangle_clk)
  );

  clock_gate u_cg_record (.clk(clk), .enable(final_vertex), .test_en(test_en), .gated_clk(record_clk));

  for (genvar f = 0; f < 6; f++) begin : g_face
    localparam int AXIS    = f / 2;
    localparam int SIDE0   = AXIS == 0 ? 1 : 0;
    localparam int SIDE1   = AXIS == 2 ? 1 : 2;
    localparam int U_INDEX = int'(U_PROJECTION[3*f +: 3]);
    localparam int V_INDEX = int'(V_PROJECTION[3*f +: 3]);
    localparam int U_AXIS  = int'(NUMERATOR[2*U_INDEX +: 2]);
    localparam int V_AXIS  = int'(NUMERATOR[2*V_INDEX +: 2]);

    logic        negative;
    logic [1:0]  side_sign;
    logic [1:0]  side_nonzero;
    logic [1:0]  above;
    logic [1:0]  below;
    logic        behind;
    logic [3:0]  outside;
    logic [3:0]  column;
    logic [3:0]  row;
    logic [3:0]  x0;
    logic [3:0]  x1;
    logic [3:0]  y0;
    logic [3:0]  y1;
    logic        all_behind;
    logic        any_behind;
    logic [3:0]  all_outside;
    logic [3:0]  x0_q;
    logic [3:0]  x1_q;
    logic [3:0]  y0_q;
    logic [3:0]  y1_q;
    logic        all_behind_q;
    logic        any_behind_q;
    logic [3:0]  all_outside_q;
    logic        accept;
    logic [15:0] rectangle;
    logic        empty_q;
    logic        widened_q;
    logic [15:0] rectangle_q;

    // major distance below zero
    if (f % 2 == 0) begin : g_positive
      assign negative = sign6_q[AXIS];
    end else begin : g_negative
      assign negative = !sign6_q[AXIS] && nonzero6[AXIS];
    end

    assign side_sign    = {sign6_q[SIDE1], sign6_q[SIDE0]};
    assign side_nonzero = {nonzero6[SIDE1], nonzero6[SIDE0]};
    assign above        = {larger6[SIDE1][AXIS], larger6[SIDE0][AXIS]};
    assign below        = {larger6[AXIS][SIDE1], larger6[AXIS][SIDE0]};

    assign behind = negative || near_or_closer6[AXIS];
    for (genvar s = 0; s < 2; s++) begin : g_side
      assign outside[2*s] = negative ? (!side_sign[s] || below[s]) : (!side_sign[s] && above[s]);
      assign outside[2*s+1] = negative ? (side_sign[s] || !side_nonzero[s] || below[s])
                                       : (side_sign[s] && above[s]);
    end

    assign column = (sign6_q[U_AXIS] ^ U_NEGATED[f]) ? tile_down[U_INDEX] : tile_up[U_INDEX];
    assign row    = (sign6_q[V_AXIS] ^ V_NEGATED[f]) ? tile_down[V_INDEX] : tile_up[V_INDEX];

    assign x0          = first_q[6] || column < x0_q ? column : x0_q;
    assign x1          = first_q[6] || column > x1_q ? column : x1_q;
    assign y0          = first_q[6] || row < y0_q ? row : y0_q;
    assign y1          = first_q[6] || row > y1_q ? row : y1_q;
    assign all_behind  = behind && (first_q[6] || all_behind_q);
    assign any_behind  = behind || (!first_q[6] && any_behind_q);
    assign all_outside = outside & (first_q[6] ? 4'hF : all_outside_q);

    always_ff @(posedge rectangle_clk) begin
      x0_q          <= x0;
      x1_q          <= x1;
      y0_q          <= y0;
      y1_q          <= y1;
      all_behind_q  <= all_behind;
      any_behind_q  <= any_behind;
      all_outside_q <= all_outside;
    end

    // face decision
    assign accept = !reject7 && !all_behind && all_outside == 4'd0;
    assign push7[f] = accept || end_of_pass7;
    assign rectangle = !accept ? 16'h0000
                     : any_behind ? 16'hF0F0
                     : {y1, y0, x1, x0};

    always_ff @(posedge record_clk) begin
      empty_q     <= !accept;
      widened_q   <= accept && any_behind;
      rectangle_q <= rectangle;
    end

    assign push_record[f] = {end_of_pass_q, empty_q, widened_q, primitive_q, rectangle_q};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      push_valid_q    <= '0;
      credit_return_q <= '0;
    end else begin
      push_valid_q    <= {6{final_vertex}} & push7;
      credit_return_q <= {6{final_vertex}} & ~push7;
    end
  end

  always_ff @(posedge record_clk) begin
    end_of_pass_q <= end_of_pass7;
    primitive_q   <= primitive7;
  end

  assign push_valid          = push_valid_q;
  assign setup_credit_return = credit_return_q;

endmodule
