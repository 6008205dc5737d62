module l2_return_stage (
  input  logic         clk,
  input  logic [287:0] d,
  output logic [287:0] q
);

  always_ff @(posedge clk) begin
    q <= d;
  end

endmodule
