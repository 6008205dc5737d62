module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic port_rst,
  output logic logic_rst
);

  logic s1;
  logic s2;
  logic s3;

  // s1 and s2 stay out of the scan chains
  always_ff @(posedge clk) begin
    s1 <= rst_n_in;
    s2 <= s1;
    s3 <= s2;
  end

  // ports enter reset one edge ahead of the logic and leave it together
  assign port_rst  = test_mode ? ~rst_n_in : (~s2 | ~s3);
  assign logic_rst = test_mode ? ~rst_n_in : ~s3;

endmodule
