module write_combiner #(
  parameter int FACE = 0
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_en,

  input  logic         append_valid,
  input  logic [7:0]   append_tile,
  input  logic [31:0]  append_entry,
  input  logic         append_terminate,
  output logic         append_ready,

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
  output logic         idle,
  output logic         drop_event,
  output logic         truncate_event
);

  localparam int LINES = 32;
  localparam int SPARES = 3;
  localparam logic [31:0] TERMINATOR = 32'hFFFF_FFFF;
  localparam logic [31:0] TAIL_FRESH = 32'h0000_0001;
  localparam logic [31:0] TAIL_TRUNCATED = 32'h0000_0002;
  localparam logic [2:0] FACE_INDEX = 3'(FACE);

  typedef enum logic [2:0] {
    MISS_IDLE,
    MISS_READ,
    MISS_WAIT,
    MISS_OPEN,
    MISS_TERMINATE
  } miss_state_t;

  // lowest set bit, through a prefix or of log depth
  function automatic logic [LINES-1:0] lowest(input logic [LINES-1:0] request);
    logic [LINES-1:0] below;
    below = request << 1;
    for (int shift = 1; shift < LINES; shift = shift * 2) begin
      below = below | (below << shift);
    end
    return request & ~below;
  endfunction

  // the bits above a one-hot pick, the priority for the next round
  function automatic logic [LINES-1:0] above(input logic [LINES-1:0] pick);
    logic [LINES-1:0] mask;
    mask = pick << 1;
    for (int shift = 1; shift < LINES; shift = shift * 2) begin
      mask = mask | (mask << shift);
    end
    return mask;
  endfunction

  // lowest set bit at or above the rotating priority, else the lowest set bit
  function automatic logic [LINES-1:0] rotate_pick(input logic [LINES-1:0] request,
                                                   input logic [LINES-1:0] priority_mask);
    logic [LINES-1:0] masked;
    masked = request & priority_mask;
    return (|masked) ? lowest(masked) : lowest(request);
  endfunction

  function automatic logic [4:0] encode(input logic [LINES-1:0] one_hot);
    logic [4:0] index;
    index = '0;
    for (int l = 0; l < LINES; l++) begin
      index = index | (one_hot[l] ? 5'(l) : 5'd0);
    end
    return index;
  endfunction

  function automatic logic [7:0] entry_range(input logic [2:0] first, input logic [3:0] last);
    logic [7:0] range;
    for (int s = 0; s < 8; s++) begin
      range[s] = (3'(s) >= first) && (4'(s) < last);
    end
    return range;
  endfunction

  function automatic logic [31:0] byte_strobe(input logic [7:0] entries);
    logic [31:0] strobe;
    for (int s = 0; s < 8; s++) begin
      strobe[4*s +: 4] = {4{entries[s]}};
    end
    return strobe;
  endfunction

  // state

  // append register and skid
  logic        s1_valid_q;
  logic [7:0]  s1_tile_q;
  logic [31:0] s1_entry_q;
  logic        s1_terminate_q;
  logic        skid_valid_q;
  logic [7:0]  skid_tile_q;
  logic [31:0] skid_entry_q;
  logic        skid_terminate_q;

  // lines
  logic [LINES-1:0]       open_q;
  logic [LINES-1:0]       evicting_q;
  logic [LINES-1:0][7:0]  tag_q;
  logic [LINES-1:0][31:5] segment_q;
  logic [LINES-1:0][2:0]  start_q;
  logic [LINES-1:0][3:0]  fill_q;
  logic [LINES-1:0]       truncated_q;

  // spare chunk for the next link
  logic        spare_valid_q;
  logic        spare_exhausted_q;
  logic [31:7] spare_addr_q;

  // miss handling and the tail request
  miss_state_t      miss_q;
  logic [31:0]      miss_value_q;
  logic [LINES-1:0] victim_priority_q;
  logic             tail_valid_q;
  logic             tail_write_q;
  logic [7:0]       tail_tile_q;
  logic [31:0]      tail_data_q;

  // line ram write port
  logic        write_valid_q;
  logic [6:0]  write_addr_q;
  logic [63:0] write_data_q;
  logic [1:0]  write_half_q;

  // eviction reader and staging
  logic             reading_q;
  logic             reading_evicting_q;
  logic [4:0]       read_line_q;
  logic [LINES-1:0] read_vector_q;
  logic [1:0]       read_word_q;
  logic             capture_q;
  logic [1:0]       capture_word_q;
  logic             holding_q;
  logic [2:0][63:0] buffer_q;
  logic [31:5]      read_addr_q;
  logic [7:0]       read_entries_q;
  logic [31:5]      buffer_addr_q;
  logic [7:0]       buffer_entries_q;
  logic             staged_q;
  logic [LINES-1:0] evict_priority_q;
  logic [31:5]      evict_addr_q;
  logic [7:0]       evict_entries_q;
  logic [255:0]     staging_q;
  logic             pending;
  logic             transfer;
  logic             reader_free;

  logic drop_q;
  logic truncate_q;

  logic [63:0] line_read_data;

  // append stage: tag compare and fill count, one append per cycle
  logic [LINES-1:0] hit_vector;
  logic [LINES-1:0] link_vector;
  logic [LINES-1:0] roll_vector;
  logic [LINES-1:0] wait_vector;
  logic [LINES-1:0] go_vector;
  logic             hit;
  logic [4:0]       hit_line;
  logic [31:5]      hit_segment;
  logic [2:0]       hit_start;
  logic [3:0]       hit_fill;
  logic             hit_truncated;
  logic             link_slot;

  // a line being read out is free for a rollover once its first word has
  // been read: a new segment writes word 0 first and at most one entry a
  // cycle after it, so every write lands after the read of its word
  logic [LINES-1:0] free_vector;
  logic [LINES-1:0] free_pick;
  logic             free_any;

  assign free_vector = ~open_q & ~evicting_q;
  assign free_pick   = lowest(free_vector);
  assign free_any    = |free_vector;

  // a miss opens a line only while the reader holds no free line, because
  // the free line picked may be the one being read, and a list that resumes
  // mid-segment may write word 3 before the reader has read it
  logic [LINES-1:0] vacant_pick;
  logic             vacant_any;

  assign vacant_pick   = free_pick;
  assign vacant_any    = free_any & ~(reading_q & reading_evicting_q & (read_word_q != 2'd0));

  logic data_ready;
  logic term_ready;

  assign data_ready = s1_valid_q & ~s1_terminate_q & (miss_q == MISS_IDLE);
  assign term_ready = s1_valid_q & s1_terminate_q & (miss_q == MISS_IDLE) & ~tail_valid_q;

  // every line decides for itself whether the append may proceed, so the
  // fill-count loop sees only the tag compare and its own state: a link needs
  // the spare, a full line with no free line to go to needs the reader
  always_comb begin
    hit_segment   = '0;
    hit_start     = '0;
    hit_fill      = '0;
    hit_truncated = 1'b0;
    link_slot     = 1'b0;
    for (int l = 0; l < LINES; l++) begin
      hit_vector[l]  = open_q[l] & (tag_q[l] == s1_tile_q);
      link_vector[l] = ~truncated_q[l] & (2'(segment_q[l]) == 2'd3) & (3'(fill_q[l]) == 3'd6);
      roll_vector[l] = link_vector[l] | (~truncated_q[l] & (3'(fill_q[l]) == 3'd7));
      wait_vector[l] = (link_vector[l] & ~spare_valid_q) | (roll_vector[l] & ~free_any & ~reader_free);
      go_vector[l]   = hit_vector[l] & ((data_ready & ~wait_vector[l]) | term_ready);
      hit_segment    = hit_segment | (segment_q[l] & {27{hit_vector[l]}});
      hit_start      = hit_start | (start_q[l] & {3{hit_vector[l]}});
      hit_fill       = hit_fill | (fill_q[l] & {4{hit_vector[l]}});
      hit_truncated  = hit_truncated | (truncated_q[l] & hit_vector[l]);
      link_slot      = link_slot | (link_vector[l] & hit_vector[l]);
    end
  end

  assign hit      = |hit_vector;
  assign hit_line = encode(hit_vector);

  logic hit_go;
  logic rolled;
  logic miss_start;
  logic terminate_done;
  logic s1_done;

  assign hit_go     = |go_vector;
  assign rolled     = data_ready & |(go_vector & roll_vector);
  assign miss_start = s1_valid_q & ~hit & (miss_q == MISS_IDLE);
  assign s1_done    = hit_go | terminate_done;

  logic reserve;
  logic truncate_now;
  logic consume_spare;
  logic write_line;
  logic [31:0] write_value;
  logic [31:5] next_segment;

  // an append that hits a full line with no free line may need the reader,
  // which then starts nothing else; decided from the compare alone
  assign reserve           = data_ready & ~free_any & |(hit_vector & roll_vector);
  assign truncate_now      = rolled & link_slot & spare_exhausted_q;
  assign consume_spare     = rolled & link_slot & ~spare_exhausted_q;
  assign write_line        = hit_go & ~hit_truncated;
  assign write_value       = s1_terminate_q ? TERMINATOR : s1_entry_q;
  assign next_segment      = link_slot ? {spare_addr_q, 2'b00} : {hit_segment[31:7], hit_segment[6:5] + 2'd1};

  // append register and skid, ready is a register output
  logic append_fire;
  logic s1_take;
  logic s1_clk;
  logic skid_clk;

  assign append_ready = ~skid_valid_q;
  assign append_fire  = append_valid & append_ready;
  assign s1_take      = ~s1_valid_q | s1_done;

  clock_gate u_cg_s1 (.clk(clk), .enable(s1_take & (skid_valid_q | append_fire)), .test_en(test_en),
                      .gated_clk(s1_clk));
  clock_gate u_cg_skid (.clk(clk), .enable(append_fire & ~s1_take), .test_en(test_en), .gated_clk(skid_clk));

  always_ff @(posedge s1_clk) begin
    if (skid_valid_q) begin
      s1_tile_q      <= skid_tile_q;
      s1_entry_q     <= skid_entry_q;
      s1_terminate_q <= skid_terminate_q;
    end else begin
      s1_tile_q      <= append_tile;
      s1_entry_q     <= append_entry;
      s1_terminate_q <= append_terminate;
    end
  end

  always_ff @(posedge skid_clk) begin
    skid_tile_q      <= append_tile;
    skid_entry_q     <= append_entry;
    skid_terminate_q <= append_terminate;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid_q   <= 1'b0;
      skid_valid_q <= 1'b0;
    end else begin
      if (s1_take) begin
        s1_valid_q <= skid_valid_q | append_fire;
      end
      if (s1_take) begin
        skid_valid_q <= 1'b0;
      end else if (append_fire) begin
        skid_valid_q <= 1'b1;
      end
    end
  end

  // line ram write

  logic write_clk;

  clock_gate u_cg_write (.clk(clk), .enable(write_line), .test_en(test_en), .gated_clk(write_clk));

  // the link shares the word of entry 30
  always_ff @(posedge write_clk) begin
    write_addr_q <= {hit_line, hit_fill[2:1]};
    write_data_q <= {hit_fill[0] ? write_value
                                 : (spare_exhausted_q ? TERMINATOR : {spare_addr_q, 7'd0}),
                     write_value};
    write_half_q <= hit_fill[0] ? 2'b10 : {~s1_terminate_q & link_slot, 1'b1};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid_q <= 1'b0;
    end else begin
      write_valid_q <= write_line;
    end
  end

  // miss handling

  logic [LINES-1:0] victim_pick;
  logic             victim_any;
  logic             victim_take;
  logic [31:0]      victim_tail;
  logic [7:0]       victim_tile;
  logic [LINES-1:0] has_data;
  logic [31:7]      fresh_chunk;
  logic [31:0]      miss_value;
  logic             response_now;
  logic             miss_value_fresh;
  logic             miss_value_truncated;
  logic             open_line;
  logic             terminate_stage;
  logic             terminate_tail_write;
  logic             read_issue;

  assign victim_pick = rotate_pick(open_q, victim_priority_q);
  assign victim_any  = |open_q;

  // with no free line a data miss first closes a victim and writes its tail back
  assign victim_take     = miss_start & ~s1_terminate_q & ~vacant_any & victim_any & ~tail_valid_q;

  always_comb begin
    victim_tail = '0;
    victim_tile = '0;
    for (int l = 0; l < LINES; l++) begin
      has_data[l] = ~truncated_q[l] & (fill_q[l] != {1'b0, start_q[l]});
      victim_tile = victim_tile | (tag_q[l] & {8{victim_pick[l]}});
      victim_tail = victim_tail | ((truncated_q[l] ? TAIL_TRUNCATED : {segment_q[l], 3'(fill_q[l]), 2'b00})
                                   & {32{victim_pick[l]}});
    end
  end

  // the tail response is used in the cycle it arrives when nothing else waits,
  // and kept for later otherwise
  assign response_now         = (miss_q == MISS_WAIT) & tail_rsp_valid;
  assign miss_value           = (miss_q == MISS_WAIT) ? tail_rsp_data : miss_value_q;
  assign miss_value_fresh     = miss_value == TAIL_FRESH;
  assign miss_value_truncated = miss_value == TAIL_TRUNCATED;

  assign read_issue = ((miss_q == MISS_READ) | (miss_start & (s1_terminate_q | vacant_any))) & ~tail_valid_q;
  assign open_line  = ((miss_q == MISS_OPEN) | (response_now & ~s1_terminate_q)) & vacant_any;

  // a terminate without a line: nothing to write for a truncated list, the
  // terminator alone for the others, and the tail back to fresh unless it is
  assign terminate_stage      = ~miss_value_truncated;
  assign terminate_tail_write = ~miss_value_fresh;
  assign terminate_done       = ((miss_q == MISS_TERMINATE) | (response_now & s1_terminate_q))
                                & (~terminate_stage | (~staged_q & ~transfer))
                                & (~terminate_tail_write | ~tail_valid_q);

  logic miss_value_clk;
  logic victim_priority_clk;
  logic fresh_clk;

  // first chunk of the list, ready before the tail response returns
  clock_gate u_cg_fresh (.clk(clk), .enable(read_issue), .test_en(test_en), .gated_clk(fresh_clk));

  always_ff @(posedge fresh_clk) begin
    fresh_chunk <= list_base + {14'd0, FACE_INDEX, s1_tile_q};
  end

  clock_gate u_cg_miss_value (.clk(clk), .enable((miss_q == MISS_WAIT) & tail_rsp_valid), .test_en(test_en),
                              .gated_clk(miss_value_clk));
  clock_gate u_cg_victim_priority (.clk(clk), .enable(victim_take | rst), .test_en(test_en),
                                   .gated_clk(victim_priority_clk));

  always_ff @(posedge miss_value_clk) begin
    miss_value_q <= tail_rsp_data;
  end

  always_ff @(posedge victim_priority_clk) begin
    if (rst) begin
      victim_priority_q <= '1;
    end else begin
      victim_priority_q <= above(victim_pick);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      miss_q <= MISS_IDLE;
    end else begin
      case (miss_q)
        MISS_IDLE: begin
          if (read_issue) begin
            miss_q <= MISS_WAIT;
          end else if (miss_start & (s1_terminate_q | vacant_any | victim_take)) begin
            miss_q <= MISS_READ;
          end
        end
        MISS_READ: begin
          if (read_issue) begin
            miss_q <= MISS_WAIT;
          end
        end
        MISS_WAIT: begin
          if (tail_rsp_valid) begin
            if (s1_terminate_q) begin
              if (terminate_done) begin
                miss_q <= MISS_IDLE;
              end else begin
                miss_q <= MISS_TERMINATE;
              end
            end else begin
              if (open_line) begin
                miss_q <= MISS_IDLE;
              end else begin
                miss_q <= MISS_OPEN;
              end
            end
          end
        end
        MISS_OPEN: begin
          if (open_line) begin
            miss_q <= MISS_IDLE;
          end
        end
        MISS_TERMINATE: begin
          if (terminate_done) begin
            miss_q <= MISS_IDLE;
          end
        end
        default: begin
          miss_q <= MISS_IDLE;
        end
      endcase
    end
  end

  // tail request register, held until accepted
  logic tail_load;
  logic tail_clk;

  assign tail_load = victim_take | read_issue | (hit_go & s1_terminate_q)
                     | (terminate_done & terminate_tail_write);

  clock_gate u_cg_tail (.clk(clk), .enable(tail_load), .test_en(test_en), .gated_clk(tail_clk));

  always_ff @(posedge tail_clk) begin
    if (victim_take) begin
      tail_write_q <= 1'b1;
      tail_tile_q  <= victim_tile;
      tail_data_q  <= victim_tail;
    end else if (read_issue) begin
      tail_write_q <= 1'b0;
      tail_tile_q  <= s1_tile_q;
      tail_data_q  <= '0;
    end else begin
      tail_write_q <= 1'b1;
      tail_tile_q  <= s1_tile_q;
      tail_data_q  <= TAIL_FRESH;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tail_valid_q <= 1'b0;
    end else if (tail_load) begin
      tail_valid_q <= 1'b1;
    end else if (tail_req_ready) begin
      tail_valid_q <= 1'b0;
    end
  end

  assign tail_req_valid = tail_valid_q;
  assign tail_req_write = tail_write_q;
  assign tail_req_tile  = tail_tile_q;
  assign tail_req_data  = tail_data_q;

  // eviction reader: three words into a buffer, the fourth held on the ram
  // output until the line moves to staging in one step
  logic [LINES-1:0] evict_pick;
  logic [4:0]       evict_line;
  logic             start_in_place;
  logic             start_terminator;
  logic             start_evicting;
  logic             start_read;
  logic             read_last;

  logic [31:5] evict_segment;
  logic [2:0]  evict_start;
  logic [3:0]  evict_fill;

  logic [LINES-1:0] evict_waiting;

  // the line in the reader stays marked until its last read
  assign evict_waiting = evicting_q & ~read_vector_q;
  assign evict_pick    = rotate_pick(evict_waiting, evict_priority_q);
  assign evict_line = encode(evict_pick);

  always_comb begin
    evict_segment = '0;
    evict_start   = '0;
    evict_fill    = '0;
    for (int l = 0; l < LINES; l++) begin
      evict_segment = evict_segment | (segment_q[l] & {27{evict_pick[l]}});
      evict_start   = evict_start | (start_q[l] & {3{evict_pick[l]}});
      evict_fill    = evict_fill | (fill_q[l] & {4{evict_pick[l]}});
    end
  end

  // a new read may start once the held word will have moved, because the ram
  // output changes with the next read; with staging empty during the last
  // read the move is certain, so the next line follows without a gap
  assign pending     = (capture_q & (capture_word_q == 2'd3)) | holding_q;
  assign transfer    = pending & ~staged_q;
  assign reader_free = (~reading_q & (~pending | transfer))
                       | ((read_word_q == 2'd3) & reading_q & ~staged_q
                          & ~(s1_terminate_q & ((miss_q == MISS_WAIT) | (miss_q == MISS_TERMINATE))));

  // a rollover in place takes the reader first, lines waiting to leave after
  assign start_in_place   = rolled & ~free_any;
  assign start_terminator = terminate_done & terminate_stage;
  assign start_evicting   = reader_free & (|evict_waiting) & ~reserve;
  assign start_read       = start_in_place | start_evicting;
  assign read_last        = reading_q & (read_word_q == 2'd3);

  logic read_clk;
  logic evict_priority_clk;
  logic read_meta_clk;
  logic buffer_meta_clk;
  logic stage_clk;

  clock_gate u_cg_read (.clk(clk), .enable(start_read | reading_q | rst), .test_en(test_en),
                        .gated_clk(read_clk));
  clock_gate u_cg_evict_priority (.clk(clk), .enable(start_evicting | rst), .test_en(test_en),
                                  .gated_clk(evict_priority_clk));
  clock_gate u_cg_read_meta (.clk(clk), .enable(start_read), .test_en(test_en), .gated_clk(read_meta_clk));
  clock_gate u_cg_buffer_meta (.clk(clk), .enable(read_last), .test_en(test_en), .gated_clk(buffer_meta_clk));
  clock_gate u_cg_stage (.clk(clk), .enable(transfer | start_terminator), .test_en(test_en),
                         .gated_clk(stage_clk));

  always_ff @(posedge read_clk) begin
    if (rst) begin
      reading_q          <= 1'b0;
      reading_evicting_q <= 1'b0;
      read_line_q        <= '0;
      read_vector_q      <= '0;
      read_word_q        <= '0;
    end else if (start_read) begin
      reading_q          <= 1'b1;
      reading_evicting_q <= ~reserve;
      read_line_q        <= reserve ? hit_line : evict_line;
      read_vector_q      <= reserve ? hit_vector : evict_pick;
      read_word_q        <= '0;
    end else begin
      read_word_q <= read_word_q + 2'd1;
      if (read_last) begin
        reading_q     <= 1'b0;
        read_vector_q <= '0;
      end
    end
  end

  always_ff @(posedge evict_priority_clk) begin
    if (rst) begin
      evict_priority_q <= '1;
    end else begin
      evict_priority_q <= above(evict_pick);
    end
  end

  // address and entries follow the line from the reader to the buffer, so the
  // next line may start before the last one has moved to staging
  always_ff @(posedge read_meta_clk) begin
    if (reserve) begin
      read_addr_q    <= hit_segment;
      read_entries_q <= entry_range(hit_start, 4'd8);
    end else begin
      read_addr_q    <= evict_segment;
      read_entries_q <= entry_range(evict_start, evict_fill);
    end
  end

  always_ff @(posedge buffer_meta_clk) begin
    buffer_addr_q    <= read_addr_q;
    buffer_entries_q <= read_entries_q;
  end

  // ram data is taken the cycle after each read
  always_ff @(posedge clk) begin
    if (rst) begin
      capture_q      <= 1'b0;
      capture_word_q <= '0;
      holding_q      <= 1'b0;
    end else begin
      capture_q      <= reading_q;
      capture_word_q <= read_word_q;
      holding_q      <= pending & ~transfer;
    end
  end

  for (genvar w = 0; w < 3; w++) begin : g_buffer
    logic        word_clk;
    logic [63:0] word;

    clock_gate u_cg_word (.clk(clk), .enable(capture_q & (capture_word_q == 2'(w))), .test_en(test_en),
                          .gated_clk(word_clk));

    always_ff @(posedge word_clk) begin
      word <= line_read_data;
    end

    assign buffer_q[w] = word;
  end

  always_ff @(posedge stage_clk) begin
    if (start_terminator) begin
      staging_q        <= {8{TERMINATOR}};
      evict_addr_q     <= miss_value_fresh ? {fresh_chunk, 2'b00} : miss_value[31:5];
      evict_entries_q  <= 8'd1 << (miss_value_fresh ? 3'd0 : miss_value[4:2]);
    end else begin
      staging_q        <= {line_read_data, buffer_q[2], buffer_q[1], buffer_q[0]};
      evict_addr_q     <= buffer_addr_q;
      evict_entries_q  <= buffer_entries_q;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      staged_q <= 1'b0;
    end else if (transfer | start_terminator) begin
      staged_q <= 1'b1;
    end else if (evict_ready) begin
      staged_q <= 1'b0;
    end
  end

  assign evict_valid = staged_q;
  assign evict_addr  = evict_addr_q;
  assign evict_strb  = byte_strobe(evict_entries_q);
  assign evict_data  = staging_q;

  // urgent while an open line is full at its next append, once the face has
  // been down to one free line with such a line in this pass, so that the
  // arbiter serves a face in its rollover wave before faces that only drain
  // closed lines; blocked while such a line finds no free line, no miss is
  // under way and the reader waits for the staging register, so that the
  // line which lets the reader go on is served first. Neither when every
  // line is open, because each rollover then goes in place and waits for the
  // reader anyway, nor in the terminators of a pass, which close lines
  // without a rollover and end the pass's record.
  logic short_q;
  logic urgent_q;
  logic blocked_q;

  always_ff @(posedge clk) begin
    if (rst | s1_terminate_q) begin
      short_q <= 1'b0;
    end else if (~(|(free_vector & ~free_pick)) & ~(&open_q) & (|(open_q & roll_vector))) begin
      short_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      urgent_q  <= 1'b0;
      blocked_q <= 1'b0;
    end else begin
      urgent_q  <= ~s1_terminate_q & ~(&open_q) & (|(open_q & roll_vector)) & short_q;
      blocked_q <= ~s1_terminate_q & ~(&open_q) & (|(open_q & roll_vector)) & ~free_any & pending
                   & (miss_q == MISS_IDLE);
    end
  end

  assign evict_urgent = urgent_q;
  assign evict_blocked = blocked_q;

  sram_1r1w_128x64 u_lines (
    .clk        (clk),
    .read_en    (reading_q),
    .read_addr  ({read_line_q, read_word_q}),
    .read_data  (line_read_data),
    .write_en   (write_valid_q),
    .write_addr (write_addr_q),
    .write_data (write_data_q),
    .write_mask ({{32{write_half_q[1]}}, {32{write_half_q[0]}}})
  );

  // line registers

  logic rollover_free;

  // a full line moves to a free line if there is one, else it is read out in
  // place and the new segment starts in the same line
  assign rollover_free = rolled & free_any;

  for (genvar l = 0; l < LINES; l++) begin : g_line
    logic hit_here;
    logic open_here;
    logic roll_here;
    logic in_place_here;
    logic target_here;
    logic victim_here;
    logic load;
    logic fill_load;
    logic line_clk;
    logic fill_clk;

    // the free line that a rollover would take is loaded whenever an append
    // hits, rolled over or not, because a free line holds nothing; this keeps
    // the rollover decision off its clock enable
    assign hit_here      = go_vector[l];
    assign open_here     = open_line & vacant_pick[l];
    assign in_place_here = hit_here & data_ready & roll_vector[l] & ~free_any;
    assign target_here   = free_pick[l] & data_ready & hit;
    assign roll_here     = rolled & (free_any ? free_pick[l] : hit_vector[l]);
    assign victim_here   = victim_take & victim_pick[l];
    assign load          = in_place_here | target_here | open_here;
    assign fill_load     = (hit_here & ~truncated_q[l]) | target_here | open_here;

    logic [7:0]  tag;
    logic [31:5] segment;
    logic [2:0]  start;
    logic [3:0]  fill;
    logic        truncated;

    clock_gate u_cg_line (.clk(clk), .enable(load | rst), .test_en(test_en), .gated_clk(line_clk));
    clock_gate u_cg_fill (.clk(clk), .enable(fill_load | rst), .test_en(test_en), .gated_clk(fill_clk));

    // the data inputs depend only on early selects, the gated clocks carry the
    // late decisions; while a miss opens a line no append rolls over
    always_ff @(posedge line_clk) begin
      if (rst) begin
        tag       <= '0;
        segment   <= '0;
        start     <= '0;
        truncated <= 1'b0;
      end else begin
        tag <= s1_tile_q;
        if (open_line) begin
          truncated <= miss_value_truncated;
          segment   <= miss_value_fresh ? {fresh_chunk, 2'b00} : miss_value[31:5];
          start     <= miss_value_fresh ? 3'd0 : miss_value[4:2];
        end else begin
          truncated <= link_slot & spare_exhausted_q;
          segment   <= next_segment;
          start     <= '0;
        end
      end
    end

    // a full line keeps fill 8 for its eviction when the list moves to a free
    // line, and starts again at 0 when the list stays
    always_ff @(posedge fill_clk) begin
      if (rst) begin
        fill <= '0;
      end else if (open_line) begin
        fill <= miss_value_fresh ? 4'd0 : {1'b0, miss_value[4:2]};
      end else if (hit_vector[l]) begin
        if (roll_vector[l] & ~s1_terminate_q) begin
          fill <= free_any ? 4'd8 : 4'd0;
        end else begin
          fill <= fill + 4'd1;
        end
      end else begin
        fill <= '0;
      end
    end

    assign tag_q[l]       = tag;
    assign segment_q[l]   = segment;
    assign start_q[l]     = start;
    assign fill_q[l]      = fill;
    assign truncated_q[l] = truncated;

    // open and evicting flags
    always_ff @(posedge clk) begin
      if (rst) begin
        open_q[l]     <= 1'b0;
        evicting_q[l] <= 1'b0;
      end else begin
        if (roll_here | open_here) begin
          open_q[l] <= 1'b1;
        end else if ((hit_here & (s1_terminate_q | rollover_free)) | victim_here) begin
          open_q[l] <= 1'b0;
        end

        if ((hit_here & ((s1_terminate_q & ~truncated_q[l]) | rollover_free))
            | (victim_here & has_data[l])) begin
          evicting_q[l] <= 1'b1;
        end else if (reading_evicting_q & read_vector_q[l] & (read_word_q == 2'd0)) begin
          evicting_q[l] <= 1'b0;
        end
      end
    end
  end

  // spare backlog
  // up to two more spares wait behind the one in use, so that lists of one
  // face can cross their link slots in consecutive cycles
  logic             spare_clk;
  logic             backlog_clk;
  logic [1:0]       backlog_exhausted_q;
  logic [1:0][31:7] backlog_addr_q;
  logic             backlog_read_q;
  logic             backlog_write_q;
  logic [1:0]       backlog_count_q;
  logic             backlog_any;
  logic             backlog_push;
  logic             backlog_pop;
  logic             spare_load;
  logic [2:0]       spare_count;

  assign backlog_any  = backlog_count_q != 2'd0;
  assign backlog_pop  = consume_spare & backlog_any;
  assign backlog_push = chunk_grant & (backlog_any | (spare_valid_q & ~consume_spare));
  assign spare_load   = consume_spare | (chunk_grant & ~spare_valid_q);

  // the late consume_spare only opens the clock gate, so the spare's next
  // value comes from registers and the grant alone
  clock_gate u_cg_spare (.clk(clk), .enable(spare_load | pass_start | rst), .test_en(test_en), .gated_clk(spare_clk));

  // the spares and a grant at the same edge as pass_start belong to the old pool
  always_ff @(posedge spare_clk) begin
    if (rst | pass_start) begin
      spare_valid_q     <= 1'b0;
      spare_exhausted_q <= 1'b0;
      spare_addr_q      <= '0;
    end else begin
      spare_valid_q     <= backlog_any | chunk_grant;
      spare_exhausted_q <= backlog_any ? backlog_exhausted_q[backlog_read_q] : chunk_exhausted;
      spare_addr_q      <= backlog_any ? backlog_addr_q[backlog_read_q] : chunk_addr;
    end
  end

  // a grant is written at the write slot even when it goes straight to the
  // spare, since that slot is free whenever a grant arrives
  clock_gate u_cg_backlog (.clk(clk), .enable(chunk_grant | backlog_pop | pass_start | rst), .test_en(test_en),
                           .gated_clk(backlog_clk));

  always_ff @(posedge backlog_clk) begin
    if (rst | pass_start) begin
      backlog_read_q  <= 1'b0;
      backlog_write_q <= 1'b0;
      backlog_count_q <= 2'd0;
    end else begin
      if (chunk_grant) begin
        backlog_exhausted_q[backlog_write_q] <= chunk_exhausted;
        backlog_addr_q[backlog_write_q]      <= chunk_addr;
      end
      if (backlog_push) begin
        backlog_write_q <= ~backlog_write_q;
      end
      if (backlog_pop) begin
        backlog_read_q <= ~backlog_read_q;
      end
      backlog_count_q <= backlog_count_q + 2'(backlog_push) - 2'(backlog_pop);
    end
  end

  // want counts the grant in flight, so the spares never exceed SPARES and
  // the allocator needs no mask
  assign spare_count = 3'(spare_valid_q) + 3'(backlog_count_q) + 3'(chunk_grant);
  assign chunk_want  = spare_count < 3'(SPARES);

  // events and idle

  always_ff @(posedge clk) begin
    if (rst) begin
      drop_q     <= 1'b0;
      truncate_q <= 1'b0;
    end else begin
      drop_q     <= hit_go & ~s1_terminate_q & hit_truncated;
      truncate_q <= truncate_now;
    end
  end

  assign drop_event     = drop_q;
  assign truncate_event = truncate_q;

  assign idle = ~s1_valid_q & ~skid_valid_q & (miss_q == MISS_IDLE) & ~tail_valid_q
                & ~(|open_q) & ~(|evicting_q) & ~reading_q & ~capture_q & ~holding_q & ~staged_q
                & ~write_valid_q;

endmodule
