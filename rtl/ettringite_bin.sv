module ettringite_bin #(
  parameter int SKEW_DEPTH = 4
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         fabric_clk,
  input  logic         fabric_rst_n,

  input  logic         vtx_valid,
  output logic         vtx_ready,
  input  logic [127:0] vtx_data,

  output logic         axi_awvalid,
  input  logic         axi_awready,
  output logic [31:0]  axi_awaddr,
  output logic [7:0]   axi_awlen,
  output logic [2:0]   axi_awsize,
  output logic [1:0]   axi_awburst,
  output logic [3:0]   axi_awid,
  output logic [3:0]   axi_awcache,
  output logic [2:0]   axi_awprot,
  output logic         axi_awlock,
  output logic [3:0]   axi_awqos,
  output logic         axi_wvalid,
  input  logic         axi_wready,
  output logic [255:0] axi_wdata,
  output logic [31:0]  axi_wstrb,
  output logic         axi_wlast,
  input  logic         axi_bvalid,
  output logic         axi_bready,
  input  logic [1:0]   axi_bresp,
  input  logic [3:0]   axi_bid,

  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [2:0]   ahb_hburst,
  input  logic [3:0]   ahb_hprot,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,
  output logic         irq,

  input  logic [287:0] l2_return_in,
  output logic [287:0] l2_return_out,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  logic test_en;
  logic core_port_rst;
  logic core_rst;
  logic fabric_port_rst;
  logic fabric_rst;

  assign test_en = scan_en;

  // resets
  reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .port_rst  (core_port_rst),
    .logic_rst (core_rst)
  );

  reset_sync u_fabric_reset (
    .clk       (fabric_clk),
    .rst_n_in  (fabric_rst_n),
    .test_mode (test_mode),
    .port_rst  (fabric_port_rst),
    .logic_rst (fabric_rst)
  );

  // configuration, staged and active
  logic [106:0] staged_config;
  logic [106:0] active_config_q;
  logic         active_config_clk;
  logic         config_received;
  logic         pass_start;

  clock_gate u_cg_active_config (
    .clk       (core_clk),
    .enable    (pass_start | core_rst),
    .test_en   (test_en),
    .gated_clk (active_config_clk)
  );

  always_ff @(posedge active_config_clk) begin
    if (core_rst) begin
      active_config_q <= '0;
    end else begin
      active_config_q <= staged_config;
    end
  end

  logic [31:7] list_base;
  logic [31:7] pool_base;
  logic [31:7] pool_limit;
  logic [31:0] near;

  // the allocator rewinds at the pass_start edge, so it takes the staged base directly
  // setup and the combiners read the set one or more cycles later
  assign list_base  = active_config_q[24:0];
  assign pool_base  = pass_start ? staged_config[49:25] : active_config_q[49:25];
  assign pool_limit = active_config_q[74:50];
  assign near       = active_config_q[106:75];

  // intake and setup
  logic         core_ready_q;
  logic         pass_complete_q;
  logic [5:0]   setup_credit_return;
  logic [5:0]   walker_credit_return;
  logic         tri_valid;
  logic [287:0] tri_vertex;
  logic [23:0]  tri_primitive;
  logic         tri_end_of_pass;
  logic         tri_reject;
  logic [5:0]   push_valid;
  logic [5:0][42:0] push_record;

  vertex_intake #(.SKEW_DEPTH(SKEW_DEPTH)) u_intake (
    .clk                  (core_clk),
    .rst                  (core_rst),
    .port_rst             (core_port_rst),
    .test_en              (test_en),
    .vtx_valid            (vtx_valid),
    .vtx_data             (vtx_data),
    .vtx_ready            (vtx_ready),
    .core_ready           (core_ready_q),
    .pass_complete        (pass_complete_q),
    .setup_credit_return  (setup_credit_return),
    .walker_credit_return (walker_credit_return),
    .tri_valid            (tri_valid),
    .tri_vertex           (tri_vertex),
    .tri_primitive        (tri_primitive),
    .tri_end_of_pass      (tri_end_of_pass),
    .tri_reject           (tri_reject),
    .pass_start           (pass_start)
  );

  face_setup u_setup (
    .clk                 (core_clk),
    .rst                 (core_rst),
    .test_en             (test_en),
    .tri_valid           (tri_valid),
    .tri_vertex          (tri_vertex),
    .tri_primitive       (tri_primitive),
    .tri_end_of_pass     (tri_end_of_pass),
    .tri_reject          (tri_reject),
    .near                (near),
    .push_valid          (push_valid),
    .push_record         (push_record),
    .setup_credit_return (setup_credit_return)
  );

  // face pairs
  logic [5:0]        chunk_want;
  logic [5:0]        chunk_grant;
  logic [5:0]        chunk_exhausted;
  logic [5:0][31:7]  chunk_addr;
  logic [5:0]        evict_valid;
  logic [5:0][31:5]  evict_addr;
  logic [5:0][255:0] evict_data;
  logic [5:0][31:0]  evict_strb;
  logic [5:0]        evict_urgent;
  logic [5:0]        evict_blocked;
  logic [5:0]        evict_ready;
  logic [5:0]        face_done;
  logic [5:0]        drop_event;
  logic [5:0]        truncate_event;
  logic [2:0]        init_done;

  face_pair #(.PAIR(0), .SKEW_DEPTH(SKEW_DEPTH)) u_pair0 (
    .clk             (core_clk),
    .rst             (core_rst),
    .test_en         (test_en),
    .push_valid      (push_valid[1:0]),
    .push_record     (push_record[1:0]),
    .credit_return   (walker_credit_return[1:0]),
    .chunk_want      (chunk_want[1:0]),
    .chunk_grant     (chunk_grant[1:0]),
    .chunk_exhausted (chunk_exhausted[1:0]),
    .chunk_addr      (chunk_addr[1:0]),
    .evict_valid     (evict_valid[1:0]),
    .evict_addr      (evict_addr[1:0]),
    .evict_data      (evict_data[1:0]),
    .evict_strb      (evict_strb[1:0]),
    .evict_urgent    (evict_urgent[1:0]),
    .evict_blocked   (evict_blocked[1:0]),
    .evict_ready     (evict_ready[1:0]),
    .list_base       (list_base),
    .pass_start      (pass_start),
    .pass_complete   (pass_complete_q),
    .done            (face_done[1:0]),
    .drop_event      (drop_event[1:0]),
    .truncate_event  (truncate_event[1:0]),
    .init_done       (init_done[0])
  );

  face_pair #(.PAIR(1), .SKEW_DEPTH(SKEW_DEPTH)) u_pair1 (
    .clk             (core_clk),
    .rst             (core_rst),
    .test_en         (test_en),
    .push_valid      (push_valid[3:2]),
    .push_record     (push_record[3:2]),
    .credit_return   (walker_credit_return[3:2]),
    .chunk_want      (chunk_want[3:2]),
    .chunk_grant     (chunk_grant[3:2]),
    .chunk_exhausted (chunk_exhausted[3:2]),
    .chunk_addr      (chunk_addr[3:2]),
    .evict_valid     (evict_valid[3:2]),
    .evict_addr      (evict_addr[3:2]),
    .evict_data      (evict_data[3:2]),
    .evict_strb      (evict_strb[3:2]),
    .evict_urgent    (evict_urgent[3:2]),
    .evict_blocked   (evict_blocked[3:2]),
    .evict_ready     (evict_ready[3:2]),
    .list_base       (list_base),
    .pass_start      (pass_start),
    .pass_complete   (pass_complete_q),
    .done            (face_done[3:2]),
    .drop_event      (drop_event[3:2]),
    .truncate_event  (truncate_event[3:2]),
    .init_done       (init_done[1])
  );

  face_pair #(.PAIR(2), .SKEW_DEPTH(SKEW_DEPTH)) u_pair2 (
    .clk             (core_clk),
    .rst             (core_rst),
    .test_en         (test_en),
    .push_valid      (push_valid[5:4]),
    .push_record     (push_record[5:4]),
    .credit_return   (walker_credit_return[5:4]),
    .chunk_want      (chunk_want[5:4]),
    .chunk_grant     (chunk_grant[5:4]),
    .chunk_exhausted (chunk_exhausted[5:4]),
    .chunk_addr      (chunk_addr[5:4]),
    .evict_valid     (evict_valid[5:4]),
    .evict_addr      (evict_addr[5:4]),
    .evict_data      (evict_data[5:4]),
    .evict_strb      (evict_strb[5:4]),
    .evict_urgent    (evict_urgent[5:4]),
    .evict_blocked   (evict_blocked[5:4]),
    .evict_ready     (evict_ready[5:4]),
    .list_base       (list_base),
    .pass_start      (pass_start),
    .pass_complete   (pass_complete_q),
    .done            (face_done[5:4]),
    .drop_event      (drop_event[5:4]),
    .truncate_event  (truncate_event[5:4]),
    .init_done       (init_done[2])
  );

  chunk_allocator u_alloc (
    .clk             (core_clk),
    .rst             (core_rst),
    .test_en         (test_en),
    .chunk_want      (chunk_want),
    .chunk_grant     (chunk_grant),
    .chunk_addr      (chunk_addr),
    .chunk_exhausted (chunk_exhausted),
    .pool_base       (pool_base),
    .pool_limit      (pool_limit),
    .pass_start      (pass_start)
  );

  // eviction
  logic         line_valid;
  logic [31:5]  line_addr;
  logic [255:0] line_data;
  logic [31:0]  line_strb;
  logic         line_ready;
  logic         axi_idle;
  logic         berror_event;
  logic [31:5]  berror_addr;
  logic         stray_event;

  evict_arbiter u_evict (
    .clk         (core_clk),
    .rst         (core_rst),
    .test_en     (test_en),
    .evict_valid (evict_valid),
    .evict_addr  (evict_addr),
    .evict_data  (evict_data),
    .evict_strb  (evict_strb),
    .evict_urgent (evict_urgent),
    .evict_blocked (evict_blocked),
    .evict_ready (evict_ready),
    .line_valid  (line_valid),
    .line_addr   (line_addr),
    .line_data   (line_data),
    .line_strb   (line_strb),
    .line_ready  (line_ready)
  );

  axi_write_master u_axi (
    .clk          (core_clk),
    .rst          (core_rst),
    .port_rst     (core_port_rst),
    .test_en      (test_en),
    .line_valid   (line_valid),
    .line_addr    (line_addr),
    .line_data    (line_data),
    .line_strb    (line_strb),
    .line_ready   (line_ready),
    .axi_awvalid  (axi_awvalid),
    .axi_awready  (axi_awready),
    .axi_awaddr   (axi_awaddr),
    .axi_awlen    (axi_awlen),
    .axi_awsize   (axi_awsize),
    .axi_awburst  (axi_awburst),
    .axi_awid     (axi_awid),
    .axi_awcache  (axi_awcache),
    .axi_awprot   (axi_awprot),
    .axi_awlock   (axi_awlock),
    .axi_awqos    (axi_awqos),
    .axi_wvalid   (axi_wvalid),
    .axi_wready   (axi_wready),
    .axi_wdata    (axi_wdata),
    .axi_wstrb    (axi_wstrb),
    .axi_wlast    (axi_wlast),
    .axi_bvalid   (axi_bvalid),
    .axi_bready   (axi_bready),
    .axi_bresp    (axi_bresp),
    .idle         (axi_idle),
    .berror_event (berror_event),
    .berror_addr  (berror_addr),
    .stray_event  (stray_event)
  );

  // pass completion
  // done flags are registered because they come from the far ends of the block
  // the registered flags still show the old pass for two cycles after the pulse, so both are masked
  logic [5:0] face_done_q;
  logic       axi_idle_q;
  logic       pass_complete_last_q;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      face_done_q          <= '0;
      axi_idle_q           <= 1'b0;
      pass_complete_q      <= 1'b0;
      pass_complete_last_q <= 1'b0;
    end else begin
      face_done_q          <= face_done;
      axi_idle_q           <= axi_idle;
      pass_complete_q      <= (&face_done_q) & axi_idle_q & ~pass_complete_q & ~pass_complete_last_q;
      pass_complete_last_q <= pass_complete_q;
    end
  end

  // event counters
  logic [2:0]  drop_total;
  logic [2:0]  truncate_total;
  logic [2:0]  drop_total_q;
  logic [2:0]  truncate_total_q;
  logic [15:0] pass_count_q;
  logic [15:0] truncated_count_q;
  logic [31:0] dropped_count_q;
  logic [15:0] berror_count_q;
  logic [31:5] berror_addr_q;
  logic        berror_seen_q;
  logic [15:0] stray_count_q;
  logic        pass_count_clk;
  logic        truncated_count_clk;
  logic        dropped_count_clk;
  logic        berror_count_clk;
  logic        berror_addr_clk;
  logic        stray_count_clk;

  // totals are registered so that each counter adder starts at a flop
  always_comb begin
    drop_total     = '0;
    truncate_total = '0;
    for (int face = 0; face < 6; face++) begin
      drop_total     = drop_total + {2'd0, drop_event[face]};
      truncate_total = truncate_total + {2'd0, truncate_event[face]};
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      drop_total_q     <= '0;
      truncate_total_q <= '0;
      berror_seen_q    <= 1'b0;
    end else begin
      drop_total_q     <= drop_total;
      truncate_total_q <= truncate_total;
      if (berror_event) begin
        berror_seen_q <= 1'b1;
      end
    end
  end

  clock_gate u_cg_pass_count (
    .clk       (core_clk),
    .enable    (pass_complete_q | core_rst),
    .test_en   (test_en),
    .gated_clk (pass_count_clk)
  );

  always_ff @(posedge pass_count_clk) begin
    if (core_rst) begin
      pass_count_q <= '0;
    end else begin
      pass_count_q <= pass_count_q + 16'd1;
    end
  end

  clock_gate u_cg_truncated_count (
    .clk       (core_clk),
    .enable    ((truncate_total_q != 3'd0) | core_rst),
    .test_en   (test_en),
    .gated_clk (truncated_count_clk)
  );

  always_ff @(posedge truncated_count_clk) begin
    if (core_rst) begin
      truncated_count_q <= '0;
    end else begin
      truncated_count_q <= truncated_count_q + {13'd0, truncate_total_q};
    end
  end

  clock_gate u_cg_dropped_count (
    .clk       (core_clk),
    .enable    ((drop_total_q != 3'd0) | core_rst),
    .test_en   (test_en),
    .gated_clk (dropped_count_clk)
  );

  always_ff @(posedge dropped_count_clk) begin
    if (core_rst) begin
      dropped_count_q <= '0;
    end else begin
      dropped_count_q <= dropped_count_q + {29'd0, drop_total_q};
    end
  end

  clock_gate u_cg_berror_count (
    .clk       (core_clk),
    .enable    (berror_event | core_rst),
    .test_en   (test_en),
    .gated_clk (berror_count_clk)
  );

  always_ff @(posedge berror_count_clk) begin
    if (core_rst) begin
      berror_count_q <= '0;
    end else begin
      berror_count_q <= berror_count_q + 16'd1;
    end
  end

  clock_gate u_cg_berror_addr (
    .clk       (core_clk),
    .enable    ((berror_event & ~berror_seen_q) | core_rst),
    .test_en   (test_en),
    .gated_clk (berror_addr_clk)
  );

  always_ff @(posedge berror_addr_clk) begin
    if (core_rst) begin
      berror_addr_q <= '0;
    end else begin
      berror_addr_q <= berror_addr;
    end
  end

  clock_gate u_cg_stray_count (
    .clk       (core_clk),
    .enable    (stray_event | core_rst),
    .test_en   (test_en),
    .gated_clk (stray_count_clk)
  );

  always_ff @(posedge stray_count_clk) begin
    if (core_rst) begin
      stray_count_q <= '0;
    end else begin
      stray_count_q <= stray_count_q + 16'd1;
    end
  end

  // core ready
  logic baseline_done;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      core_ready_q <= 1'b0;
    end else begin
      core_ready_q <= (&init_done) & config_received & baseline_done;
    end
  end

  // register file and crossings
  logic [31:7] register_list_base;
  logic [31:7] register_pool_base;
  logic [31:7] register_pool_limit;
  logic [31:0] register_near;
  logic        commit;
  logic        config_pending;
  logic        baseline_seen;
  logic        fabric_core_ready;
  logic [15:0] fabric_pass_count;
  logic [15:0] fabric_truncated_count;
  logic [31:0] fabric_dropped_count;
  logic [15:0] fabric_berror_count;
  logic [31:5] fabric_berror_addr;
  logic [15:0] fabric_stray_count;
  logic [3:0]  status_set;

  ahb_regs u_ahb (
    .clk             (fabric_clk),
    .rst             (fabric_rst),
    .port_rst        (fabric_port_rst),
    .test_en         (test_en),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hready),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp),
    .ahb_hrdata      (ahb_hrdata),
    .irq             (irq),
    .list_base       (register_list_base),
    .pool_base       (register_pool_base),
    .pool_limit      (register_pool_limit),
    .near            (register_near),
    .commit          (commit),
    .config_pending  (config_pending),
    .core_ready      (fabric_core_ready),
    .pass_count      (fabric_pass_count),
    .truncated_count (fabric_truncated_count),
    .dropped_count   (fabric_dropped_count),
    .berror_count    (fabric_berror_count),
    .berror_addr     ({fabric_berror_addr, 5'd0}),
    .stray_count     (fabric_stray_count),
    .status_set      (status_set)
  );

  config_sync u_config_sync (
    .fabric_clk      (fabric_clk),
    .fabric_rst      (fabric_rst),
    .core_clk        (core_clk),
    .core_rst        (core_rst),
    .test_en         (test_en),
    .send            (commit),
    .resend          (baseline_seen),
    .payload         ({register_near, register_pool_limit, register_pool_base, register_list_base}),
    .pending         (config_pending),
    .core_config     (staged_config),
    .config_received (config_received)
  );

  status_sync u_status_sync (
    .core_clk               (core_clk),
    .core_rst               (core_rst),
    .fabric_clk             (fabric_clk),
    .fabric_rst             (fabric_rst),
    .test_en                (test_en),
    .core_ready             (core_ready_q),
    .pass_count             (pass_count_q),
    .truncated_count        (truncated_count_q),
    .dropped_count          (dropped_count_q),
    .berror_count           (berror_count_q),
    .berror_addr            (berror_addr_q),
    .stray_count            (stray_count_q),
    .baseline_done          (baseline_done),
    .fabric_core_ready      (fabric_core_ready),
    .fabric_pass_count      (fabric_pass_count),
    .fabric_truncated_count (fabric_truncated_count),
    .fabric_dropped_count   (fabric_dropped_count),
    .fabric_berror_count    (fabric_berror_count),
    .fabric_berror_addr     (fabric_berror_addr),
    .fabric_stray_count     (fabric_stray_count),
    .status_set             (status_set),
    .baseline_seen          (baseline_seen)
  );

  // pass-through
  l2_return_stage u_l2_stage (
    .clk (core_clk),
    .d   (l2_return_in),
    .q   (l2_return_out)
  );

  // chains are stitched after placement
  assign scan_out = '0;

  logic unused_inputs;

  assign unused_inputs = ^{axi_bid, ahb_hburst, ahb_hprot, scan_in};

endmodule
