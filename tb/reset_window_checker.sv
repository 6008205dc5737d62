`timescale 1ns/1ps

// Ready and valid outputs must be low at every edge from the fourth after the
// reset input falls to the fourth after it rises. The input passes two
// synchronizer flops, and the port registers take one more edge to clear and
// one more to leave reset.
module reset_window_checker #(
  parameter int WIDTH = 1,
  parameter string NAME = "port"
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] quiet,
  input  logic             stop,
  output logic             failed_flag,
  output longint           edge_count,
  output longint           fall_edge,
  output longint           rise_edge
);

  int low_edges;
  int high_edges;
  int last_low_run;

  initial begin
    low_edges = 0;
    high_edges = 0;
    last_low_run = 0;
    edge_count = 0;
    fall_edge = -1;
    rise_edge = -1;
    failed_flag = 1'b0;
  end

  always @(posedge clk) begin
    logic in_window;

    edge_count = edge_count + 1;
    if (!rst_n) begin
      if (low_edges == 0)
        fall_edge = edge_count;
      low_edges++;
      high_edges = 0;
    end else begin
      if (low_edges != 0) begin
        last_low_run = low_edges;
        rise_edge = edge_count;
      end
      low_edges = 0;
      high_edges++;
    end

    in_window = (low_edges >= 4) || (rst_n && last_low_run >= 4 && high_edges <= 4);
    if (in_window && quiet != '0 && !failed_flag && !stop) begin
      $display("%s reset at %0.1f ns: output 0b%b high at edge %0d after the reset input %s", NAME, $realtime,
               quiet, rst_n ? high_edges : low_edges, rst_n ? "rose" : "fell");
      failed_flag <= 1'b1;
    end
  end

endmodule
