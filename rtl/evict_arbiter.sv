module evict_arbiter (
  input  logic              clk,
  input  logic              rst,
  input  logic              test_en,

  input  logic [5:0]        evict_valid,
  input  logic [5:0][31:5]  evict_addr,
  input  logic [5:0][255:0] evict_data,
  input  logic [5:0][31:0]  evict_strb,
  input  logic [5:0]        evict_urgent,
  input  logic [5:0]        evict_blocked,
  output logic [5:0]        evict_ready,

  output logic              line_valid,
  output logic [31:5]       line_addr,
  output logic [255:0]      line_data,
  output logic [31:0]       line_strb,
  input  logic              line_ready
);

  logic [5:0] grant_q;
  logic [5:0] priority_q;
  logic [5:0] offer;
  logic [5:0] blocked;
  logic [5:0] urgent;
  logic [5:0] waiting;
  logic [5:0] masked;
  logic [5:0] candidates;
  logic [5:0] pick;
  logic       advance;
  logic       priority_clk;

  // the grant is chosen a cycle ahead, so the wide select below starts at a flop
  assign offer       = grant_q & evict_valid;
  assign line_valid  = |offer;
  assign evict_ready = offer & {6{line_ready}};
  assign advance     = line_valid & line_ready;

  // round robin over the lines that stay valid, lowest index first above the
  // last one taken, among the blocked faces if any, else among the urgent ones
  assign blocked    = evict_valid & ~evict_ready & evict_blocked;
  assign urgent     = evict_valid & ~evict_ready & evict_urgent;
  assign waiting    = (|blocked) ? blocked : (|urgent) ? urgent : (evict_valid & ~evict_ready);
  assign masked     = waiting & priority_q;
  assign candidates = (|masked) ? masked : waiting;
  assign pick       = candidates & ~(candidates - 6'd1);

  always_ff @(posedge clk) begin
    if (rst) begin
      grant_q <= '0;
    end else begin
      grant_q <= pick;
    end
  end

  clock_gate u_cg_priority (.clk(clk), .enable(advance | rst), .test_en(test_en), .gated_clk(priority_clk));

  always_ff @(posedge priority_clk) begin
    if (rst) begin
      priority_q <= '1;
    end else begin
      priority_q <= ~((grant_q << 1) - 6'd1);
    end
  end

  // one-hot select of the granted line
  always_comb begin
    line_addr = '0;
    line_data = '0;
    line_strb = '0;
    for (int face = 0; face < 6; face++) begin
      line_addr = line_addr | (evict_addr[face] & {27{grant_q[face]}});
      line_data = line_data | (evict_data[face] & {256{grant_q[face]}});
      line_strb = line_strb | (evict_strb[face] & {32{grant_q[face]}});
    end
  end

endmodule
