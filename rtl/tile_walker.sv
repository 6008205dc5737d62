module tile_walker (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_en,

  input  logic        pop_valid,
  input  logic [42:0] pop_record,
  output logic        pop_ready,
  output logic        credit_return,

  output logic        append_valid,
  output logic [7:0]  append_tile,
  output logic [31:0] append_entry,
  output logic        append_terminate,
  input  logic        append_ready,

  input  logic        pass_complete,
  output logic        walk_done
);

  logic        busy_q;
  logic        sweep_q;
  logic        end_of_pass_q;
  logic        done_q;
  logic        credit_q;
  logic [3:0]  row_q;
  logic [3:0]  column_q;
  logic [3:0]  x0_q;
  logic [3:0]  x1_q;
  logic [3:0]  y1_q;
  logic [24:0] entry_q;

  logic       advance;
  logic       last_column;
  logic       last_row;
  logic       pop;
  logic       record_empty;
  logic       record_end_of_pass;

  assign record_empty       = pop_record[41];
  assign record_end_of_pass = pop_record[42];

  // the sweep walks the whole face
  assign advance     = busy_q & append_ready;
  assign last_column = column_q == (sweep_q ? 4'd15 : x1_q);
  assign last_row    = row_q == (sweep_q ? 4'd15 : y1_q);

  // the next record is taken with the last tile of the current one
  assign pop_ready = busy_q ? (~sweep_q & ~end_of_pass_q & last_column & last_row & append_ready) : ~done_q;
  assign pop       = pop_valid & pop_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      busy_q        <= 1'b0;
      sweep_q       <= 1'b0;
      end_of_pass_q <= 1'b0;
      done_q        <= 1'b0;
      credit_q      <= 1'b0;
      row_q         <= 4'd0;
      column_q      <= 4'd0;
    end else begin
      credit_q <= pop;

      if (pop) begin
        busy_q        <= ~record_empty | record_end_of_pass;
        sweep_q       <= record_empty;
        end_of_pass_q <= record_end_of_pass;
        row_q         <= record_empty ? 4'd0 : pop_record[11:8];
        column_q      <= record_empty ? 4'd0 : pop_record[3:0];
      end else if (advance) begin
        if (!last_column) begin
          column_q <= column_q + 4'd1;
        end else if (!last_row) begin
          column_q <= sweep_q ? 4'd0 : x0_q;
          row_q    <= row_q + 4'd1;
        end else if (sweep_q) begin
          busy_q  <= 1'b0;
          sweep_q <= 1'b0;
          done_q  <= 1'b1;
        end else if (end_of_pass_q) begin
          sweep_q  <= 1'b1;
          row_q    <= 4'd0;
          column_q <= 4'd0;
        end else begin
          busy_q <= 1'b0;
        end
      end

      if (pass_complete) done_q <= 1'b0;
    end
  end

  // record fields
  logic record_clk;

  clock_gate u_cg_record (.clk(clk), .enable(pop), .test_en(test_en), .gated_clk(record_clk));

  always_ff @(posedge record_clk) begin
    x0_q    <= pop_record[3:0];
    x1_q    <= pop_record[7:4];
    y1_q    <= pop_record[15:12];
    entry_q <= pop_record[40:16];
  end

  assign append_valid     = busy_q;
  assign append_tile      = {row_q, column_q};
  assign append_terminate = sweep_q;
  assign append_entry     = sweep_q ? 32'hFFFF_FFFF : {7'b0, entry_q};
  assign credit_return    = credit_q;
  assign walk_done        = done_q;

endmodule
