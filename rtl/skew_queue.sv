module skew_queue #(
  parameter int DEPTH = 8
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_en,

  input  logic        push_valid,
  input  logic [42:0] push_record,

  output logic        pop_valid,
  output logic [42:0] pop_record,
  input  logic        pop_ready
);

  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS   = $clog2(DEPTH + 1);

  logic [POINTER_BITS-1:0] write_q;
  logic [POINTER_BITS-1:0] read_q;
  logic [COUNT_BITS-1:0]   count_q;
  logic                    pop;

  assign pop_valid = count_q != '0;
  assign pop       = pop_valid & pop_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_q <= '0;
      read_q  <= '0;
      count_q <= '0;
    end else begin
      if (push_valid) write_q <= write_q == POINTER_BITS'(DEPTH - 1) ? '0 : write_q + 1'b1;
      if (pop)        read_q  <= read_q == POINTER_BITS'(DEPTH - 1) ? '0 : read_q + 1'b1;
      count_q <= count_q + COUNT_BITS'(push_valid) - COUNT_BITS'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst) assert (!(push_valid && count_q == COUNT_BITS'(DEPTH) && !pop)) else $error("skew queue overflow");
  end

  // entries
  logic [DEPTH-1:0][42:0] entry;

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic        entry_clk;
    logic [42:0] entry_q;

    clock_gate u_cg_entry (
      .clk       (clk),
      .enable    (push_valid && write_q == POINTER_BITS'(e)),
      .test_en   (test_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) entry_q <= push_record;

    assign entry[e] = entry_q;
  end

  assign pop_record = entry[read_q];

endmodule
