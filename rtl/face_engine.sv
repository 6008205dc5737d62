module face_engine #(
  parameter int FACE       = 0,
  parameter int SKEW_DEPTH = 8
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_en,

  input  logic         push_valid,
  input  logic [42:0]  push_record,
  output logic         credit_return,

  output logic         tail_req_valid,
  output logic         tail_req_write,
  output logic [7:0]   tail_req_tile,
  output logic [31:0]  tail_req_data,
  input  logic         tail_req_ready,
  input  logic         tail_rsp_valid,
  input  logic [31:0]  tail_rsp_data,

  output logic         chunk_want,
  input  logic         chunk_grant,
  input  logic         chunk_exhausted,
  input  logic [31:7]  chunk_addr,

  output logic         evict_valid,
  output logic [31:5]  evict_addr,
  output logic [255:0] evict_data,
  output logic [31:0]  evict_strb,
  output logic         evict_urgent,
  output logic         evict_blocked,
  input  logic         evict_ready,

  input  logic [31:7]  list_base,
  input  logic         pass_start,
  input  logic         pass_complete,
  output logic         done,
  output logic         drop_event,
  output logic         truncate_event
);

  logic        pop_valid;
  logic [42:0] pop_record;
  logic        pop_ready;
  logic        append_valid;
  logic [7:0]  append_tile;
  logic [31:0] append_entry;
  logic        append_terminate;
  logic        append_ready;
  logic        walk_done;
  logic        combiner_idle;

  skew_queue #(.DEPTH(SKEW_DEPTH)) u_queue (
    .clk         (clk),
    .rst         (rst),
    .test_en     (test_en),
    .push_valid  (push_valid),
    .push_record (push_record),
    .pop_valid   (pop_valid),
    .pop_record  (pop_record),
    .pop_ready   (pop_ready)
  );

  tile_walker u_walker (
    .clk              (clk),
    .rst              (rst),
    .test_en          (test_en),
    .pop_valid        (pop_valid),
    .pop_record       (pop_record),
    .pop_ready        (pop_ready),
    .credit_return    (credit_return),
    .append_valid     (append_valid),
    .append_tile      (append_tile),
    .append_entry     (append_entry),
    .append_terminate (append_terminate),
    .append_ready     (append_ready),
    .pass_complete    (pass_complete),
    .walk_done        (walk_done)
  );

  write_combiner #(.FACE(FACE)) u_combiner (
    .clk              (clk),
    .rst              (rst),
    .test_en          (test_en),
    .append_valid     (append_valid),
    .append_tile      (append_tile),
    .append_entry     (append_entry),
    .append_terminate (append_terminate),
    .append_ready     (append_ready),
    .tail_req_valid   (tail_req_valid),
    .tail_req_write   (tail_req_write),
    .tail_req_tile    (tail_req_tile),
    .tail_req_data    (tail_req_data),
    .tail_req_ready   (tail_req_ready),
    .tail_rsp_valid   (tail_rsp_valid),
    .tail_rsp_data    (tail_rsp_data),
    .chunk_want       (chunk_want),
    .chunk_grant      (chunk_grant),
    .chunk_exhausted  (chunk_exhausted),
    .chunk_addr       (chunk_addr),
    .evict_valid      (evict_valid),
    .evict_addr       (evict_addr),
    .evict_data       (evict_data),
    .evict_strb       (evict_strb),
    .evict_urgent     (evict_urgent),
    .evict_blocked    (evict_blocked),
    .evict_ready      (evict_ready),
    .list_base        (list_base),
    .pass_start       (pass_start),
    .idle             (combiner_idle),
    .drop_event       (drop_event),
    .truncate_event   (truncate_event)
  );

  assign done = walk_done & combiner_idle;

endmodule
