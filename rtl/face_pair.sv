module face_pair #(
  parameter int PAIR       = 0,
  parameter int SKEW_DEPTH = 8
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              test_en,

  input  logic [1:0]        push_valid,
  input  logic [1:0][42:0]  push_record,
  output logic [1:0]        credit_return,

  output logic [1:0]        chunk_want,
  input  logic [1:0]        chunk_grant,
  input  logic [1:0]        chunk_exhausted,
  input  logic [1:0][31:7]  chunk_addr,

  output logic [1:0]        evict_valid,
  output logic [1:0][31:5]  evict_addr,
  output logic [1:0][255:0] evict_data,
  output logic [1:0][31:0]  evict_strb,
  output logic [1:0]        evict_urgent,
  output logic [1:0]        evict_blocked,
  input  logic [1:0]        evict_ready,

  input  logic [31:7]       list_base,
  input  logic              pass_start,
  input  logic              pass_complete,
  output logic [1:0]        done,
  output logic [1:0]        drop_event,
  output logic [1:0]        truncate_event,
  output logic              init_done
);

  logic [1:0]       tail_req_valid;
  logic [1:0]       tail_req_write;
  logic [1:0][7:0]  tail_req_tile;
  logic [1:0][31:0] tail_req_data;
  logic [1:0]       tail_req_ready;
  logic [1:0]       tail_rsp_valid;
  logic [1:0][31:0] tail_rsp_data;

  face_engine #(.FACE(2 * PAIR), .SKEW_DEPTH(SKEW_DEPTH)) u_face_even (
    .clk             (clk),
    .rst             (rst),
    .test_en         (test_en),
    .push_valid      (push_valid[0]),
    .push_record     (push_record[0]),
    .credit_return   (credit_return[0]),
    .tail_req_valid  (tail_req_valid[0]),
    .tail_req_write  (tail_req_write[0]),
    .tail_req_tile   (tail_req_tile[0]),
    .tail_req_data   (tail_req_data[0]),
    .tail_req_ready  (tail_req_ready[0]),
    .tail_rsp_valid  (tail_rsp_valid[0]),
    .tail_rsp_data   (tail_rsp_data[0]),
    .chunk_want      (chunk_want[0]),
    .chunk_grant     (chunk_grant[0]),
    .chunk_exhausted (chunk_exhausted[0]),
    .chunk_addr      (chunk_addr[0]),
    .evict_valid     (evict_valid[0]),
    .evict_addr      (evict_addr[0]),
    .evict_data      (evict_data[0]),
    .evict_strb      (evict_strb[0]),
    .evict_urgent    (evict_urgent[0]),
    .evict_blocked   (evict_blocked[0]),
    .evict_ready     (evict_ready[0]),
    .list_base       (list_base),
    .pass_start      (pass_start),
    .pass_complete   (pass_complete),
    .done            (done[0]),
    .drop_event      (drop_event[0]),
    .truncate_event  (truncate_event[0])
  );

  face_engine #(.FACE(2 * PAIR + 1), .SKEW_DEPTH(SKEW_DEPTH)) u_face_odd (
    .clk             (clk),
    .rst             (rst),
    .test_en         (test_en),
    .push_valid      (push_valid[1]),
    .push_record     (push_record[1]),
    .credit_return   (credit_return[1]),
    .tail_req_valid  (tail_req_valid[1]),
    .tail_req_write  (tail_req_write[1]),
    .tail_req_tile   (tail_req_tile[1]),
    .tail_req_data   (tail_req_data[1]),
    .tail_req_ready  (tail_req_ready[1]),
    .tail_rsp_valid  (tail_rsp_valid[1]),
    .tail_rsp_data   (tail_rsp_data[1]),
    .chunk_want      (chunk_want[1]),
    .chunk_grant     (chunk_grant[1]),
    .chunk_exhausted (chunk_exhausted[1]),
    .chunk_addr      (chunk_addr[1]),
    .evict_valid     (evict_valid[1]),
    .evict_addr      (evict_addr[1]),
    .evict_data      (evict_data[1]),
    .evict_strb      (evict_strb[1]),
    .evict_urgent    (evict_urgent[1]),
    .evict_blocked   (evict_blocked[1]),
    .evict_ready     (evict_ready[1]),
    .list_base       (list_base),
    .pass_start      (pass_start),
    .pass_complete   (pass_complete),
    .done            (done[1]),
    .drop_event      (drop_event[1]),
    .truncate_event  (truncate_event[1])
  );

  tail_unit u_tails (
    .clk            (clk),
    .rst            (rst),
    .test_en        (test_en),
    .even_req_valid (tail_req_valid[0]),
    .even_req_write (tail_req_write[0]),
    .even_req_tile  (tail_req_tile[0]),
    .even_req_data  (tail_req_data[0]),
    .even_req_ready (tail_req_ready[0]),
    .even_rsp_valid (tail_rsp_valid[0]),
    .even_rsp_data  (tail_rsp_data[0]),
    .odd_req_valid  (tail_req_valid[1]),
    .odd_req_write  (tail_req_write[1]),
    .odd_req_tile   (tail_req_tile[1]),
    .odd_req_data   (tail_req_data[1]),
    .odd_req_ready  (tail_req_ready[1]),
    .odd_rsp_valid  (tail_rsp_valid[1]),
    .odd_rsp_data   (tail_rsp_data[1]),
    .init_done      (init_done)
  );

endmodule
