`timescale 1ns/1ps

module ettringite_bin_tb;

  localparam int LISTS = 1536;
  localparam int BEAT_SLOTS = 1 << 15;
  localparam int WORD_SLOTS = 1 << 20;
  localparam int PASS_SLOTS = 64;
  localparam int TRIANGLE_SLOTS = 1 << 13;
  localparam logic [31:0] TERMINATOR = 32'hFFFF_FFFF;
  localparam logic [31:0] ID_VALUE = 32'h4542_0001;

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CONTROL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_COMMIT = 12'h00C;
  localparam logic [11:0] REG_LIST_BASE = 12'h010;
  localparam logic [11:0] REG_POOL_BASE = 12'h014;
  localparam logic [11:0] REG_POOL_LIMIT = 12'h018;
  localparam logic [11:0] REG_NEAR = 12'h01C;
  localparam logic [11:0] REG_PASS_COUNT = 12'h020;
  localparam logic [11:0] REG_TRUNCATED = 12'h024;
  localparam logic [11:0] REG_DROPPED = 12'h028;
  localparam logic [11:0] REG_BUS_ERROR_COUNT = 12'h02C;
  localparam logic [11:0] REG_BUS_ERROR_ADDR = 12'h030;
  localparam logic [11:0] REG_STRAY_COUNT = 12'h034;

  localparam int PASS_DONE = 0;
  localparam int POOL_EXHAUSTED = 1;
  localparam int BUS_ERROR = 2;
  localparam int STRAY_RESPONSE = 3;
  localparam int CONFIG_PENDING = 8;
  localparam int CORE_READY = 9;

  // status after a fabric reset alone, in fabric edges from R4, at the nominal periods
  int STATUS_QUIET_EDGES = 5;
  int STATUS_SEEN_EDGES = 7;
  int READY_BACK_EDGES = 9;

  // run options
  string test_name;
  string case_name;
  int unsigned seed;
  int gap_percent;
  int aw_wait_max;
  int w_wait_max;
  int b_wait_max;
  logic fixed_waits;
  logic aw_hold;
  int error_write_1;
  int error_write_2;
  logic error_arm;
  int error_slot;
  int error_after;
  int error_bit;
  logic error_value;
  int error_patience;
  logic stray_request;
  real core_period_ns;
  real fabric_period_ns;
  real watchdog_ns;
  string phase;
  bit failed;

  // clocks
  logic core_clk;
  logic fabric_clk;
  logic core_rst_n;
  logic fabric_rst_n;
  longint core_cycle;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period_ns))
      core_period_ns = 0.9433;
    if (!$value$plusargs("fabric_period_ns=%f", fabric_period_ns))
      fabric_period_ns = 2.5;
    void'($value$plusargs("status_quiet=%d", STATUS_QUIET_EDGES));
    void'($value$plusargs("status_seen=%d", STATUS_SEEN_EDGES));
    void'($value$plusargs("ready_back=%d", READY_BACK_EDGES));
  end

  // core edges start at 0.1 ns, fabric edges at 1.3719 ns, so the phase between them wanders
  initial begin
    real next_edge;
    core_clk = 1'b0;
    next_edge = 0.1;
    #0;
    forever begin
      #(next_edge - $realtime);
      core_clk = ~core_clk;
      next_edge = next_edge + core_period_ns / 2.0;
    end
  end

  initial begin
    real next_edge;
    fabric_clk = 1'b0;
    next_edge = 1.3719;
    forever begin
      #(next_edge - $realtime);
      fabric_clk = ~fabric_clk;
      next_edge = next_edge + fabric_period_ns / 2.0;
    end
  end

  initial core_cycle = 0;
  always @(posedge core_clk)
    core_cycle <= core_cycle + 1;

  realtime core_rise_time;

  initial core_rise_time = 0.0;
  always @(posedge core_clk)
    core_rise_time = $realtime;

  realtime fabric_rise_time;

  initial fabric_rise_time = 0.0;
  always @(posedge fabric_clk)
    fabric_rise_time = $realtime;

  // dut
  logic         vtx_valid;
  logic         vtx_ready;
  logic [127:0] vtx_data;
  logic         axi_awvalid;
  logic         axi_awready;
  logic [31:0]  axi_awaddr;
  logic [7:0]   axi_awlen;
  logic [2:0]   axi_awsize;
  logic [1:0]   axi_awburst;
  logic [3:0]   axi_awid;
  logic [3:0]   axi_awcache;
  logic [2:0]   axi_awprot;
  logic         axi_awlock;
  logic [3:0]   axi_awqos;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [255:0] axi_wdata;
  logic [31:0]  axi_wstrb;
  logic         axi_wlast;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [1:0]   axi_bresp;
  logic [3:0]   axi_bid;
  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [2:0]   ahb_hburst;
  logic [3:0]   ahb_hprot;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic         irq;
  logic [287:0] l2_return_in;
  logic [287:0] l2_return_out;
  logic [7:0]   scan_out;

  ettringite_bin dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .fabric_clk    (fabric_clk),
    .fabric_rst_n  (fabric_rst_n),
    .vtx_valid     (vtx_valid),
    .vtx_ready     (vtx_ready),
    .vtx_data      (vtx_data),
    .axi_awvalid   (axi_awvalid),
    .axi_awready   (axi_awready),
    .axi_awaddr    (axi_awaddr),
    .axi_awlen     (axi_awlen),
    .axi_awsize    (axi_awsize),
    .axi_awburst   (axi_awburst),
    .axi_awid      (axi_awid),
    .axi_awcache   (axi_awcache),
    .axi_awprot    (axi_awprot),
    .axi_awlock    (axi_awlock),
    .axi_awqos     (axi_awqos),
    .axi_wvalid    (axi_wvalid),
    .axi_wready    (axi_wready),
    .axi_wdata     (axi_wdata),
    .axi_wstrb     (axi_wstrb),
    .axi_wlast     (axi_wlast),
    .axi_bvalid    (axi_bvalid),
    .axi_bready    (axi_bready),
    .axi_bresp     (axi_bresp),
    .axi_bid       (axi_bid),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .irq           (irq),
    .l2_return_in  (l2_return_in),
    .l2_return_out (l2_return_out),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out)
  );

  // memory side
  int slave_epoch;
  logic write_event;
  logic [31:0] write_address;
  logic [255:0] write_data;
  logic [31:0] write_strobe;
  logic slave_failed;

  // a slave with a reset synchronizer of its own sees the reset three core edges late
  bit slave_reset_late;
  logic [2:0] core_rst_n_delayed;
  logic slave_rst_n;

  initial begin
    slave_reset_late = 1'b0;
    core_rst_n_delayed = '0;
  end

  always @(posedge core_clk)
    core_rst_n_delayed <= {core_rst_n_delayed[1:0], core_rst_n};

  assign slave_rst_n = slave_reset_late ? core_rst_n_delayed[2] : core_rst_n;

  axi_slave_model u_slave (
    .clk           (core_clk),
    .rst_n         (slave_rst_n),
    .awvalid       (axi_awvalid),
    .awready       (axi_awready),
    .awaddr        (axi_awaddr),
    .awlen         (axi_awlen),
    .awsize        (axi_awsize),
    .awburst       (axi_awburst),
    .awid          (axi_awid),
    .awcache       (axi_awcache),
    .awprot        (axi_awprot),
    .awlock        (axi_awlock),
    .awqos         (axi_awqos),
    .wvalid        (axi_wvalid),
    .wready        (axi_wready),
    .wdata         (axi_wdata),
    .wstrb         (axi_wstrb),
    .wlast         (axi_wlast),
    .bvalid        (axi_bvalid),
    .bready        (axi_bready),
    .bresp         (axi_bresp),
    .bid           (axi_bid),
    .aw_wait_max   (aw_wait_max),
    .w_wait_max    (w_wait_max),
    .b_wait_max    (b_wait_max),
    .fixed_waits   (fixed_waits),
    .aw_hold       (aw_hold),
    .seed          (seed * 32'h9E37_79B9 + 32'd7),
    .epoch         (slave_epoch),
    .error_write_1 (error_write_1),
    .error_write_2 (error_write_2),
    .error_arm     (error_arm),
    .error_slot    (error_slot),
    .error_after   (error_after),
    .error_bit     (error_bit),
    .error_value   (error_value),
    .error_patience(error_patience),
    .stray_request (stray_request),
    .stop          (failed),
    .write_event   (write_event),
    .write_address (write_address),
    .write_data    (write_data),
    .write_strobe  (write_strobe),
    .failed_flag   (slave_failed)
  );

  // port resets
  logic core_window_failed;
  logic fabric_window_failed;
  longint core_edges;
  longint core_fall_edge;
  longint core_rise_edge;
  longint fabric_edges;
  longint fabric_fall_edge;
  longint fabric_rise_edge;

  reset_window_checker #(.WIDTH(4), .NAME("core")) u_core_window (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .quiet       ({vtx_ready, axi_awvalid, axi_wvalid, axi_bready}),
    .stop        (failed),
    .failed_flag (core_window_failed),
    .edge_count  (core_edges),
    .fall_edge   (core_fall_edge),
    .rise_edge   (core_rise_edge)
  );

  reset_window_checker #(.WIDTH(1), .NAME("fabric")) u_fabric_window (
    .clk         (fabric_clk),
    .rst_n       (fabric_rst_n),
    .quiet       (ahb_hreadyout),
    .stop        (failed),
    .failed_flag (fabric_window_failed),
    .edge_count  (fabric_edges),
    .fall_edge   (fabric_fall_edge),
    .rise_edge   (fabric_rise_edge)
  );

  // time and fabric edge count of the last 256 core edges
  realtime core_edge_time [256];
  longint fabric_edges_at_core [256];

  always @(posedge core_clk) begin
    core_edge_time[int'((core_cycle + 1) % 256)] = $realtime;
    fabric_edges_at_core[int'((core_cycle + 1) % 256)] = fabric_edges;
  end

  // result
  function automatic void fail(string reason);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL %s (test %s, phase %s, %0.1f ns)", reason, test_name, phase, $realtime);
    end
  endfunction

  always @(posedge failed) begin
    $finish;
  end

  function automatic void note(string text);
    if (!failed)
      $display("%0.1f ns: %s", $realtime, text);
  endfunction

  always @(posedge slave_failed)
    fail($sformatf("axi slave: %s", u_slave.fail_message));

  always @(posedge core_window_failed)
    fail("a core port accepted a transfer while in reset");

  always @(posedge fabric_window_failed)
    fail("the AHB port was ready while in reset");

  initial begin
    failed = 1'b0;
    phase = "start";
    if (!$value$plusargs("watchdog_ns=%f", watchdog_ns))
      watchdog_ns = 2.5e5;
    #(watchdog_ns);
    fail("watchdog expired");
  end

  // random numbers of the sequence and the vertex source
  int unsigned sequence_random;
  int unsigned source_random;

  function automatic int unsigned xorshift(inout int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic int unsigned random_below(int unsigned limit);
    return (limit == 0) ? 0 : xorshift(sequence_random) % limit;
  endfunction

  // pass-through stage: out equals in one edge later
  logic [287:0] l2_sampled;
  logic l2_armed;

  initial begin
    l2_return_in = '0;
    l2_armed = 1'b0;
  end

  always @(posedge core_clk) begin
    logic [287:0] next_value;
    if (l2_armed && l2_return_out !== l2_sampled)
      fail("l2_return_out is not l2_return_in delayed by one core edge");
    l2_sampled = l2_return_in;
    l2_armed = 1'b1;
    for (int k = 0; k < 9; k++)
      next_value[32*k +: 32] = xorshift(source_random);
    l2_return_in <= next_value;
  end

  // stimulus and expected lists
  logic [127:0] beats [0:BEAT_SLOTS-1];
  int beat_total;
  logic [31:0] expect_words [0:WORD_SLOTS-1];
  int expect_total;
  int list_offset [PASS_SLOTS][LISTS];
  int pass_total;
  int pass_first_beat [PASS_SLOTS];
  int pass_last_beat [PASS_SLOTS];
  logic [31:0] pass_config [PASS_SLOTS][4];
  int case_first_pass;
  int case_passes;

  logic [127:0] file_beats [0:BEAT_SLOTS-1];
  logic [31:0] file_words [0:WORD_SLOTS-1];

  // setup arithmetic of the specification, used to build expected lists for the bench's own passes and
  // to check the case files
  // each append is {list, entry}; reference_pass sorts them into lists, keeping draw order
  longint unsigned reference_appends [$];
  int unsigned reference_entries [];
  int reference_start [LISTS];
  int reference_count [LISTS];

  // vertex source
  int driver_queue [$];
  int driver_pass;
  int driver_index;
  int driver_hold_at;
  int presented_index;
  logic restart_request;
  int restart_pass;
  int epoch_counter;
  int attempt_epoch [PASS_SLOTS];
  longint attempt_start_cycle [PASS_SLOTS];
  longint eop_cycle [PASS_SLOTS];
  longint ready_cycle [PASS_SLOTS];
  bit pass_checked [PASS_SLOTS];
  int pass_truncated [PASS_SLOTS];
  int pass_dropped [PASS_SLOTS];
  int pass_alternative [PASS_SLOTS];
  int checked_with [PASS_SLOTS];
  int waiting_ready_pass;
  int check_on_next_pass;
  bit auto_check;
  longint third_cycle [TRIANGLE_SLOTS];
  int triangles_accepted;
  longint beats_accepted;

  initial begin
    vtx_valid = 1'b0;
    vtx_data = '0;
    driver_pass = -1;
    driver_index = 0;
    driver_hold_at = -1;
    presented_index = -1;
    restart_request = 1'b0;
    epoch_counter = 0;
    slave_epoch = 0;
    waiting_ready_pass = -1;
    check_on_next_pass = -1;
    auto_check = 1'b0;
    triangles_accepted = 0;
    beats_accepted = 0;
    for (int p = 0; p < PASS_SLOTS; p++) begin
      pass_alternative[p] = -1;
      pass_checked[p] = 1'b0;
      checked_with[p] = -1;
      eop_cycle[p] = -1;
      ready_cycle[p] = -1;
    end
  end

  always @(posedge core_clk) begin
    logic handshake;
    logic hold;
    longint now;

    now = core_cycle + 1;
    handshake = vtx_valid && vtx_ready;
    hold = 1'b0;
    if (handshake) begin
      int g;
      int p;
      g = presented_index;
      p = driver_pass;
      beats_accepted++;
      if (g == pass_first_beat[p]) begin
        if (check_on_next_pass >= 0 && auto_check)
          bench.check_pass(check_on_next_pass);
        check_on_next_pass = -1;
        epoch_counter++;
        slave_epoch <= epoch_counter;
        attempt_epoch[p] = epoch_counter;
        attempt_start_cycle[p] = now;
        pass_checked[p] = 1'b0;
        eop_cycle[p] = -1;
        ready_cycle[p] = -1;
        triangles_accepted = 0;
      end
      if ((g - pass_first_beat[p]) % 3 == 2) begin
        if (triangles_accepted < TRIANGLE_SLOTS)
          third_cycle[triangles_accepted] = now;
        triangles_accepted++;
      end
      if (g == pass_last_beat[p]) begin
        eop_cycle[p] = now;
        waiting_ready_pass = p;
        check_on_next_pass = p;
        driver_pass = (driver_queue.size() != 0) ? driver_queue.pop_front() : -1;
        driver_index = (driver_pass >= 0) ? pass_first_beat[driver_pass] : 0;
      end else begin
        driver_index = g + 1;
      end
    end else if (vtx_valid && !restart_request) begin
      hold = 1'b1;
    end

    if (restart_request) begin
      restart_request = 1'b0;
      driver_queue.delete();
      driver_pass = restart_pass;
      driver_index = (restart_pass >= 0) ? pass_first_beat[restart_pass] : 0;
      check_on_next_pass = -1;
      waiting_ready_pass = -1;
    end

    if (!hold) begin
      logic present;
      present = driver_pass >= 0 && driver_index != driver_hold_at
                && (xorshift(source_random) % 100) >= gap_percent;
      vtx_valid <= present;
      presented_index = present ? driver_index : -1;
      if (present)
        vtx_data <= beats[driver_index];
      else
        vtx_data <= {xorshift(source_random), xorshift(source_random), xorshift(source_random),
                     xorshift(source_random)};
    end
  end

  // after an end of pass, vtx_ready may only rise once every write of the pass has its response
  always @(negedge core_clk) begin
    if (waiting_ready_pass >= 0 && vtx_ready && core_rst_n) begin
      if (u_slave.outstanding != 0)
        fail($sformatf("vtx_ready rose after the end of pass %0d with %0d writes outstanding (%0d addresses, %0d data, %0d responses)",
                       waiting_ready_pass, u_slave.outstanding, u_slave.aw_count, u_slave.w_count, u_slave.b_count));
      ready_cycle[waiting_ready_pass] = core_cycle + 1;
      waiting_ready_pass = -1;
    end
  end

  int unsigned chunk_owner [int unsigned];

  int expected_passes;
  int expected_truncated;
  longint expected_dropped;

  // pins set by the sequences
  // Logic that reads a variable written only inside class methods is never scheduled by Verilator 5.046.
  // The sequences therefore leave pin values here and raise pins_requested, and a module-level process
  // drives the pins in the same time step.
  logic         request_hsel;
  logic [11:0]  request_haddr;
  logic [1:0]   request_htrans;
  logic         request_hwrite;
  logic [2:0]   request_hsize;
  logic [31:0]  request_hwdata;
  logic         request_core_rst_n;
  logic         request_fabric_rst_n;
  event         pins_requested;

  initial begin
    request_hsel = 1'b0;
    request_haddr = '0;
    request_htrans = 2'b00;
    request_hwrite = 1'b0;
    request_hsize = 3'd2;
    request_hwdata = '0;
    request_core_rst_n = 1'b0;
    request_fabric_rst_n = 1'b0;
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hwdata = '0;
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
  end

  always @(pins_requested) begin
    ahb_hsel = request_hsel;
    ahb_haddr = request_haddr;
    ahb_htrans = request_htrans;
    ahb_hwrite = request_hwrite;
    ahb_hsize = request_hsize;
    ahb_hwdata = request_hwdata;
    core_rst_n = request_core_rst_n;
    fabric_rst_n = request_fabric_rst_n;
  end

  // ahb bus: this slave drives hready only in its own data phase
  logic our_data_phase;
  logic error_first_cycle;

  initial begin
    our_data_phase = 1'b0;
    error_first_cycle = 1'b0;
    ahb_hburst = 3'd0;
    ahb_hprot = 4'b0011;
  end

  assign ahb_hready = our_data_phase ? ahb_hreadyout : 1'b1;

  always @(posedge fabric_clk) begin
    if (our_data_phase && ahb_hready && ahb_hresp && !error_first_cycle)
      fail("ERROR response without its first cycle");
    error_first_cycle <= our_data_phase && !ahb_hready && ahb_hresp;
    if (ahb_hready)
      our_data_phase <= ahb_hsel && ahb_htrans[1];
  end

  // shape of every ERROR response at the slave's own pins, data phase or not, once a reset has acted
  // A reset that falls inside a response may cut its second cycle, so that check rests for a few edges.
  logic error_opened;
  logic response_armed;
  int fabric_low_edges;
  int fabric_high_edges;

  initial begin
    error_opened = 1'b0;
    response_armed = 1'b0;
    fabric_low_edges = 0;
    fabric_high_edges = 0;
  end

  always @(posedge fabric_clk) begin
    if (response_armed && ahb_hresp && ahb_hreadyout && !error_opened)
      fail("hresp high with hreadyout high outside the second cycle of an ERROR response");
    if (response_armed && error_opened && !(ahb_hresp && ahb_hreadyout) && fabric_high_edges > 4)
      fail("ERROR response not completed in its second cycle");
    error_opened = ahb_hresp && !ahb_hreadyout;
    fabric_low_edges = fabric_rst_n ? 0 : fabric_low_edges + 1;
    fabric_high_edges = fabric_rst_n ? fabric_high_edges + 1 : 0;
    if (fabric_low_edges >= 4)
      response_armed = 1'b1;
  end

  // rising edges of irq
  int irq_rises;
  logic irq_previous;

  initial begin
    irq_rises = 0;
    irq_previous = 1'b0;
  end

  always @(posedge fabric_clk) begin
    if (irq && !irq_previous)
      irq_rises++;
    irq_previous = irq;
  end

  // bus error and stray counts at the last status clear
  int cleared_b_errors;
  int cleared_strays;
  int cleared_truncated;

  // workload windows in beats of the case, as listed in the case folder's description
  int triangle_window_first;
  int triangle_window_last;
  int append_window_first;
  int append_window_last;

  // line fills seen on the bus in the window: the list, the primitive whose entry completed the line, the cycle
  bit measuring;
  int window_primitive_low;
  int window_primitive_high;
  logic [31:0] measure_list_base;
  int unsigned measured_chunk_list [int unsigned];
  int fill_list [$];
  int fill_primitive [$];
  longint fill_cycle [$];

  initial measuring = 1'b0;

  always @(posedge core_clk)
    if (measuring && write_event)
      observe_write(write_address, write_data, write_strobe, core_cycle + 1);

  // the first link written in a pass of the bench's small stream
  bit link_seen;
  logic [31:0] link_address;
  logic [31:0] link_value;
  logic [31:0] link_entry;

  initial link_seen = 1'b1;

  // Writes of the end-of-pass sweep under backpressure, when every face has lines to stage. Round robin over the
  // six faces lets five other writes pass a face with a staged line. A face whose next line is late can wait
  // longer, but a face passed over for several full rounds has been starved. The window opens at the first
  // terminator write.
  bit fairness_watch;
  int fairness_limit;
  int fairness_window;
  int fairness_writes;
  int fairness_worst;
  int fairness_passed [6];
  logic [31:0] fairness_base;

  initial fairness_watch = 1'b0;

  always @(posedge core_clk)
    if (fairness_watch && write_event)
      observe_sweep_write(write_address, write_data, write_strobe);

  function automatic void observe_sweep_write(logic [31:0] address, logic [255:0] data, logic [31:0] strobe);
    int face;
    bit terminator;
    if (address < fairness_base || address >= fairness_base + 32'(128 * LISTS))
      return;
    face = int'((address - fairness_base) >> 15);
    terminator = 1'b0;
    for (int k = 0; k < 8; k++)
      if (strobe[4 * k +: 4] == 4'hF && data[32 * k +: 32] == TERMINATOR && !(address[6:5] == 2'd3 && k == 7))
        terminator = 1'b1;
    if (!terminator && fairness_writes == 0)
      return;
    for (int f = 0; f < 6; f++) begin
      fairness_passed[f] = (f == face) ? 0 : fairness_passed[f] + 1;
      if (fairness_passed[f] > fairness_worst)
        fairness_worst = fairness_passed[f];
    end
    fairness_writes++;
    if (fairness_worst > fairness_limit) begin
      fail($sformatf("eviction order: a face waited through %0d writes of the other faces in the sweep (write %0d of the window)",
                     fairness_worst, fairness_writes));
      fairness_watch = 1'b0;
    end
    if (fairness_writes >= fairness_window)
      fairness_watch = 1'b0;
  endfunction

  always @(posedge core_clk)
    if (!link_seen && write_event && write_address[6:5] == 2'd3 && write_strobe[31:28] == 4'hF) begin
      link_seen = 1'b1;
      link_address = write_address;
      link_value = write_data[255:224];
      link_entry = write_data[31:0];
    end

  function automatic void observe_write(logic [31:0] address, logic [255:0] data, logic [31:0] strobe, longint now);
    logic [31:0] chunk;
    int list;
    int last_slot;
    bit terminator;
    chunk = {address[31:7], 7'd0};
    if (chunk >= measure_list_base && chunk < measure_list_base + 32'(128 * LISTS))
      list = int'((chunk - measure_list_base) >> 7);
    else if (measured_chunk_list.exists(chunk))
      list = int'(measured_chunk_list[chunk]);
    else
      list = -1;
    last_slot = -1;
    terminator = 1'b0;
    for (int k = 0; k < 8; k++) begin
      logic [31:0] value;
      if (strobe[4 * k +: 4] == 4'h0)
        continue;
      value = data[32 * k +: 32];
      if (address[6:5] == 2'd3 && k == 7) begin
        if (value != TERMINATOR && list >= 0)
          measured_chunk_list[value] = list;
        continue;
      end
      if (value == TERMINATOR)
        terminator = 1'b1;
      else
        last_slot = k;
    end
    if (list < 0 || terminator || last_slot < 0 || strobe[31:28] == 4'h0)
      return;
    if (int'(data[32 * last_slot +: 24]) < window_primitive_low || int'(data[32 * last_slot +: 24]) > window_primitive_high)
      return;
    fill_list.push_back(list);
    fill_primitive.push_back(int'(data[32 * last_slot +: 24]));
    fill_cycle.push_back(now);
  endfunction

  int small_first_beat;
  int small_last_beat;

  // ahb accesses across a fabric reset
  typedef struct {
    bit write;
    logic [11:0] address;
    logic [31:0] data;
    longint accept_edge;
    bit error;
    logic [31:0] read_data;
  } access_record;

  access_record accesses [$];

  class Bench;

    function void drive_ahb(bit select, logic [11:0] address, bit write, logic [2:0] size, logic [31:0] data);
      request_hsel = select;
      request_haddr = address;
      request_htrans = select ? 2'b10 : 2'b00;
      request_hwrite = write;
      request_hsize = size;
      request_hwdata = data;
      -> pins_requested;
    endfunction

    function void drive_core_reset(logic level);
      request_core_rst_n = level;
      -> pins_requested;
    endfunction

    function void drive_fabric_reset(logic level);
      request_fabric_rst_n = level;
      -> pins_requested;
    endfunction

    function bit file_exists(string path);
      int handle;
      handle = $fopen(path, "r");
      if (handle == 0)
        return 0;
      $fclose(handle);
      return 1;
    endfunction

    function int add_pass(int first_beat, int last_beat, logic [31:0] list_base, logic [31:0] pool_base,
                                    logic [31:0] pool_limit, logic [31:0] near_distance);
      int p;
      p = pass_total;
      if (p >= PASS_SLOTS)
        fail("too many passes");
      pass_total++;
      pass_first_beat[p] = first_beat;
      pass_last_beat[p] = last_beat;
      pass_config[p][0] = list_base;
      pass_config[p][1] = pool_base;
      pass_config[p][2] = pool_limit;
      pass_config[p][3] = near_distance;
      return p;
    endfunction

    function void load_case(string name);
      string prefix;
      int count;
      int first;
      int passes_in_file;
      int offset;
      int start;
      prefix = {"tests/cases/", name};
      if (!file_exists({prefix, ".vtx"}) || !file_exists({prefix, ".cfg"}) || !file_exists({prefix, ".exp"})) begin
        fail($sformatf("case %s is missing in tests/cases", name));
        return;
      end

      $readmemh({prefix, ".vtx"}, file_beats);
      count = int'(file_beats[0]);
      if (count <= 0 || count % 3 != 0 || beat_total + count > BEAT_SLOTS) begin
        fail($sformatf("case %s: bad beat count %0d", name, count));
        return;
      end
      start = beat_total;
      for (int i = 0; i < count; i++)
        beats[start + i] = file_beats[i + 1];
      beat_total += count;

      $readmemh({prefix, ".exp"}, file_words);
      passes_in_file = int'(file_words[0]);
      offset = 1;
      case_first_pass = pass_total;
      case_passes = passes_in_file;
      first = start;
      for (int p = 0; p < passes_in_file; p++) begin
        int last;
        int q;
        last = -1;
        for (int t = first; t + 2 < start + count; t += 3)
          if (beats[t + 2][120]) begin
            last = t + 2;
            break;
          end
        if (last < 0)
          fail($sformatf("case %s: pass %0d has no end of pass", name, p));
        q = add_pass(first, last, 0, 0, 0, 0);
        for (int n = 0; n < LISTS; n++) begin
          list_offset[q][n] = expect_total + offset;
          offset += 1 + int'(file_words[offset]);
          if (offset >= WORD_SLOTS)
            fail($sformatf("case %s: expected lists too long", name));
        end
        first = last + 1;
      end
      for (int i = 0; i < offset; i++)
        expect_words[expect_total + i] = file_words[i];
      expect_total += offset;

      $readmemh({prefix, ".cfg"}, file_words);
      for (int p = 0; p < passes_in_file; p++)
        for (int k = 0; k < 4; k++)
          pass_config[case_first_pass + p][k] = file_words[4 * p + k];

      for (int p = 0; p < passes_in_file && !failed; p++)
        cross_check(case_first_pass + p);
      note($sformatf("case %s: %0d beats, %0d passes", name, count, passes_in_file));
    endfunction

    function logic [31:0] flushed(logic [31:0] value);
      return (value[30:23] == 8'd0) ? 32'd0 : value;
    endfunction

    function longint order_key(logic [31:0] value);
      return value[31] ? -longint'(value[30:0]) : longint'(value[30:0]);
    endfunction

    function logic [31:0] negated(logic [31:0] value);
      return (value == 32'd0) ? 32'd0 : {~value[31], value[30:0]};
    endfunction

    function longint seed_entry(int i);
      return (2 * 524288 + (257 + 2 * i)) / (2 * (257 + 2 * i));
    endfunction

    function longint reciprocal(logic [31:0] magnitude);
      longint s;
      longint m;
      longint p;
      longint e1;
      longint r;
      s = seed_entry(int'(magnitude[22:16]));
      m = longint'({1'b1, magnitude[22:8]});
      p = m * s;
      e1 = (longint'(1) << 27) - p;
      r = s * (e1 >> 11);
      r = r >> 15;
      return (r > 2048) ? 2048 : r;
    endfunction

    function longint projection(logic [31:0] numerator, logic [31:0] major);
      longint product;
      int k;
      if (numerator == 32'd0)
        return 0;
      product = longint'({1'b1, numerator[22:12]}) * reciprocal(major);
      k = int'(numerator[30:23]) - int'(major[30:23]) - 10;
      if (k >= 0)
        return 16383;
      if (-k >= 24)
        return 0;
      product = product >> (-k);
      return (product > 16383) ? 16383 : product;
    endfunction

    function int tile_coordinate(logic [31:0] source, bit source_negated, logic [31:0] major);
      longint u;
      longint c;
      u = projection(source, major);
      c = (source[31] ^ source_negated) ? -u : u;
      c = (c + 4096) >>> 9;
      if (c < 0)
        return 0;
      if (c > 15)
        return 15;
      return int'(c);
    endfunction

    // face table: u and v source axis and negation
    function int u_axis(int face);
      return (face < 2) ? 2 : 0;
    endfunction

    function bit u_negated(int face);
      return face == 0 || face == 5;
    endfunction

    function int v_axis(int face);
      return (face == 2 || face == 3) ? 2 : 1;
    endfunction

    function bit v_negated(int face);
      return face != 2;
    endfunction

    function void reference_triangle(logic [127:0] beat0, logic [127:0] beat1, logic [127:0] beat2,
                                               logic [31:0] near_distance);
      logic [31:0] vertex [3][3];
      logic [127:0] raw [3];
      logic [23:0] primitive_index;
      raw[0] = beat0;
      raw[1] = beat1;
      raw[2] = beat2;
      for (int j = 0; j < 3; j++)
        for (int axis = 0; axis < 3; axis++) begin
          logic [31:0] value;
          value = raw[j][32 * axis +: 32];
          if (value[30:23] == 8'hFF)
            return;
          vertex[j][axis] = flushed(value);
        end
      primitive_index = beat2[119:96];

      for (int face = 0; face < 6; face++) begin
        int major;
        int side_b;
        int side_c;
        bit all_behind;
        bit any_behind;
        bit outside [4];
        int x0;
        int x1;
        int y0;
        int y1;
        major = face / 2;
        side_b = (major == 0) ? 1 : 0;
        side_c = (major == 2) ? 1 : 2;
        all_behind = 1'b1;
        any_behind = 1'b0;
        for (int j = 0; j < 4; j++)
          outside[j] = 1'b1;
        for (int j = 0; j < 3; j++) begin
          logic [31:0] d;
          logic [31:0] b;
          logic [31:0] c;
          bit behind;
          d = (face % 2 == 1) ? negated(vertex[j][major]) : vertex[j][major];
          behind = d[31] || d == 32'd0 || d[30:0] <= near_distance[30:0];
          all_behind &= behind;
          any_behind |= behind;
          b = vertex[j][side_b];
          c = vertex[j][side_c];
          outside[0] &= order_key(b) > order_key(d);
          outside[1] &= order_key(negated(b)) > order_key(d);
          outside[2] &= order_key(c) > order_key(d);
          outside[3] &= order_key(negated(c)) > order_key(d);
        end
        if (all_behind || outside[0] || outside[1] || outside[2] || outside[3])
          continue;
        if (any_behind) begin
          x0 = 0;
          x1 = 15;
          y0 = 0;
          y1 = 15;
        end else begin
          x0 = 15;
          x1 = 0;
          y0 = 15;
          y1 = 0;
          for (int j = 0; j < 3; j++) begin
            int column;
            int row;
            column = tile_coordinate(vertex[j][u_axis(face)], u_negated(face), vertex[j][major]);
            row = tile_coordinate(vertex[j][v_axis(face)], v_negated(face), vertex[j][major]);
            if (column < x0) x0 = column;
            if (column > x1) x1 = column;
            if (row < y0) y0 = row;
            if (row > y1) y1 = row;
          end
        end
        for (int row = y0; row <= y1; row++)
          for (int column = x0; column <= x1; column++)
            reference_appends.push_back({32'(face * 256 + row * 16 + column), 7'd0, any_behind, primitive_index});
      end
    endfunction

    function void reference_pass(int p);
      int next [LISTS];
      int total;
      reference_appends.delete();
      for (int t = pass_first_beat[p]; t + 2 <= pass_last_beat[p]; t += 3)
        reference_triangle(beats[t], beats[t + 1], beats[t + 2], pass_config[p][3]);
      for (int n = 0; n < LISTS; n++)
        reference_count[n] = 0;
      foreach (reference_appends[i])
        reference_count[int'(reference_appends[i][63:32])]++;
      total = 0;
      for (int n = 0; n < LISTS; n++) begin
        reference_start[n] = total;
        next[n] = total;
        total += reference_count[n];
      end
      reference_entries = new[total];
      foreach (reference_appends[i]) begin
        int n;
        n = int'(reference_appends[i][63:32]);
        reference_entries[next[n]] = reference_appends[i][31:0];
        next[n]++;
      end
    endfunction

    // the case files come from the reference model; both must follow the same arithmetic
    function void cross_check(int p);
      reference_pass(p);
      for (int n = 0; n < LISTS; n++) begin
        int offset;
        int count;
        offset = list_offset[p][n];
        count = int'(expect_words[offset]);
        if (count != reference_count[n]) begin
          fail($sformatf("case pass %0d list %0d: file has %0d entries, setup arithmetic gives %0d", p, n, count,
                         reference_count[n]));
          return;
        end
        for (int i = 0; i < count; i++)
          if (expect_words[offset + 1 + i] != reference_entries[reference_start[n] + i]) begin
            fail($sformatf("case pass %0d list %0d entry %0d: file 0x%08h, setup arithmetic 0x%08h", p, n, i,
                           expect_words[offset + 1 + i], reference_entries[reference_start[n] + i]));
            return;
          end
      end
    endfunction

    // a pass of the bench's own: expected lists from the setup arithmetic
    function int own_pass(int first_beat, int last_beat, logic [31:0] list_base, logic [31:0] pool_base,
                                    logic [31:0] pool_limit, logic [31:0] near_distance);
      int p;
      p = add_pass(first_beat, last_beat, list_base, pool_base, pool_limit, near_distance);
      reference_pass(p);
      for (int n = 0; n < LISTS; n++) begin
        if (expect_total + 1 + reference_count[n] >= WORD_SLOTS) begin
          fail("expected lists too long");
          return p;
        end
        list_offset[p][n] = expect_total;
        expect_words[expect_total] = reference_count[n];
        for (int i = 0; i < reference_count[n]; i++)
          expect_words[expect_total + 1 + i] = reference_entries[reference_start[n] + i];
        expect_total += 1 + reference_count[n];
      end
      return p;
    endfunction

    // double to single precision, nearest even; the bench's own values are all normal
    function logic [31:0] float_bits(real value);
      logic [63:0] double_bits;
      logic [24:0] mantissa;
      int exponent;
      if (value == 0.0)
        return 32'd0;
      double_bits = $realtobits(value);
      exponent = int'(double_bits[62:52]) - 1023 + 127;
      mantissa = {2'b01, double_bits[51:29]};
      if (double_bits[28] && (double_bits[27:0] != 0 || mantissa[0]))
        mantissa = mantissa + 25'd1;
      if (mantissa[24]) begin
        mantissa = mantissa >> 1;
        exponent++;
      end
      return {double_bits[63], exponent[7:0], mantissa[22:0]};
    endfunction

    function logic [127:0] make_beat(real x, real y, real z, int primitive_index, bit last);
      return {7'd0, last, primitive_index[23:0], float_bits(z), float_bits(y), float_bits(x)};
    endfunction

    function int append_beat(logic [127:0] beat);
      if (beat_total >= BEAT_SLOTS)
        fail("too many beats");
      beats[beat_total] = beat;
      beat_total++;
      return beat_total - 1;
    endfunction

    // start streaming passes; called between core edges
    task stream(input int passes [$]);
      @(negedge core_clk);
      foreach (passes[i]) begin
        driver_queue.push_back(passes[i]);
        eop_cycle[passes[i]] = -1;
        ready_cycle[passes[i]] = -1;
        pass_checked[passes[i]] = 1'b0;
      end
      if (driver_pass < 0 && driver_queue.size() != 0) begin
        driver_pass = driver_queue.pop_front();
        driver_index = pass_first_beat[driver_pass];
      end
    endtask

    task stream_one(input int p);
      int passes [$];
      passes.push_back(p);
      stream(passes);
    endtask

    task restart_source(input int p);
      @(negedge core_clk);
      restart_pass = p;
      restart_request = 1'b1;
      eop_cycle[p] = -1;
      ready_cycle[p] = -1;
      pass_checked[p] = 1'b0;
    endtask

    task wait_beats(input longint count);
      longint target;
      target = beats_accepted + count;
      while (beats_accepted < target)
        @(negedge core_clk);
    endtask

    task wait_end_of_pass(input int p);
      while (eop_cycle[p] < 0)
        @(negedge core_clk);
    endtask

    task wait_core_cycles(input int count);
      repeat (count) @(negedge core_clk);
    endtask

    task wait_fabric_cycles(input int count);
      repeat (count) @(negedge fabric_clk);
    endtask

    // to a falling fabric edge after which the next rising fabric edge follows a rising core edge by the given
    // fraction of a core period, within a tenth
    task wait_fabric_phase(input real fraction);
      for (int i = 0; i < 200; i++) begin
        real offset;
        @(negedge fabric_clk);
        offset = ($realtime + fabric_period_ns / 2.0 - core_rise_time) / core_period_ns;
        offset = offset - $floor(offset);
        if (offset >= fraction - 0.05 && offset < fraction + 0.05)
          return;
      end
      fail($sformatf("no fabric edge at %0.2f of a core period", fraction));
    endtask

    // edge numbers and times of both clocks as the reset checkers count them, read between core edges
    function realtime fabric_edge_time(longint edge_number);
      return fabric_rise_time + real'(edge_number - fabric_edges) * fabric_period_ns;
    endfunction

    function longint first_fabric_edge_after(realtime moment);
      return fabric_edges + longint'($ceil((moment - fabric_rise_time) / fabric_period_ns));
    endfunction

    function longint first_core_edge_after(realtime moment);
      return core_cycle + longint'($ceil((moment - core_rise_time) / core_period_ns));
    endfunction

    // for one of the last 256 core edges
    function longint fabric_edge_after_core(longint core_edge);
      return fabric_edges_at_core[int'(core_edge % 256)] + 1;
    endfunction

    // a B response with no write outstanding, handshaken at the given core edge
    task stray_at(input longint edge_number);
      while (core_cycle < edge_number - 2)
        @(negedge core_clk);
      stray_request = ~stray_request;
    endtask

    task stray_now(output longint edge_number);
      longint previous;
      previous = u_slave.last_stray_cycle;
      stray_request = ~stray_request;
      do
        @(negedge core_clk);
      while (u_slave.last_stray_cycle == previous);
      edge_number = u_slave.last_stray_cycle;
    endtask

    // from the end-of-pass beat to the rise of vtx_ready, which it returns as a core edge
    task wait_ready_rise(input int p, output longint edge_number);
      wait_end_of_pass(p);
      while (!vtx_ready)
        @(negedge core_clk);
      edge_number = core_cycle;
    endtask

    // list walk: every list from its first chunk, entry by entry, against the expected list
    function bit walk_lists(int p, int expect_pass, int epoch, output int truncated, output int dropped,
                                      output string why);
      logic [31:0] list_base;
      logic [31:0] pool_base;
      logic [31:0] pool_limit;
      longint visited;
      longint written_words;
      longint eop;
      longint ready;
      list_base = pass_config[expect_pass][0];
      pool_base = pass_config[expect_pass][1];
      pool_limit = pass_config[expect_pass][2];
      eop = eop_cycle[p];
      ready = (ready_cycle[p] >= 0) ? ready_cycle[p] : core_cycle + 1;
      truncated = 0;
      dropped = 0;
      visited = 0;
      chunk_owner.delete();
      for (int n = 0; n < LISTS; n++) begin
        int offset;
        int count;
        int held;
        int slot;
        int chunks;
        logic [31:0] chunk;
        offset = list_offset[expect_pass][n];
        count = int'(expect_words[offset]);
        // Every list must start at LIST_BASE + 128n, so a tail half that the previous pass left stale fails
        // here. Both faces of a pair write the tail word of one tile in consecutive cycles when both hold the
        // tile's list at the end of a pass, and runs directed, random and rollover follow such a pass with
        // another one without a core reset.
        chunk = list_base + 32'(128 * n);
        held = 0;
        slot = 0;
        chunks = 0;
        forever begin
          logic [31:0] address;
          logic [31:0] value;
          longint written;
          address = chunk + 32'(4 * slot);
          if (!u_slave.read_word(address, epoch, value, written)) begin
            why = $sformatf("list %0d: word 0x%08h (entry %0d of %0d expected) not written in this pass", n, address,
                            held, count);
            return 0;
          end
          visited++;
          if (slot == 31) begin
            longint link;
            if (value == TERMINATOR) begin
              truncated++;
              dropped += count - held;
              break;
            end
            link = longint'(value);
            if (value[6:0] != 7'd0 || link < longint'(pool_base) || link + 128 > longint'(pool_limit)) begin
              why = $sformatf("list %0d: link 0x%08h outside the pool 0x%08h..0x%08h", n, value, pool_base, pool_limit);
              return 0;
            end
            if (chunk_owner.exists(value)) begin
              why = $sformatf("list %0d: chunk 0x%08h already linked by list %0d", n, value, chunk_owner[value]);
              return 0;
            end
            chunk_owner[value] = n;
            chunk = value;
            slot = 0;
            chunks++;
            continue;
          end
          if (value == TERMINATOR) begin
            if (held != count) begin
              why = $sformatf("list %0d: terminator after %0d entries, %0d expected", n, held, count);
              return 0;
            end
            if (eop >= 0 && (written <= eop || written > ready)) begin
              why = $sformatf("list %0d: terminator written at cycle %0d, end of pass accepted at %0d, vtx_ready at %0d",
                              n, written, eop, ready);
              return 0;
            end
            break;
          end
          if (held >= count) begin
            why = $sformatf("list %0d: entry %0d 0x%08h beyond the %0d expected", n, held, value, count);
            return 0;
          end
          if (value != expect_words[offset + 1 + held]) begin
            why = $sformatf("list %0d entry %0d at 0x%08h: 0x%08h, expected 0x%08h", n, held, address, value,
                            expect_words[offset + 1 + held]);
            return 0;
          end
          held++;
          slot++;
        end
      end
      written_words = longint'(u_slave.words_in_epoch(epoch));
      if (written_words != visited) begin
        why = $sformatf("%0d words written in the pass, %0d of them in the lists", written_words, visited);
        return 0;
      end
      return 1;
    endfunction

    // pool chunks beyond what the lists take; the spares of six faces hold at most 18, so with that margin no list
    // may be truncated
    function longint pool_margin(int p);
      longint chunks;
      chunks = longint'(pass_config[p][2][31:7]) - longint'(pass_config[p][1][31:7]);
      if (chunks < 0)
        chunks = 0;
      for (int n = 0; n < LISTS; n++)
        chunks -= longint'(expect_words[list_offset[p][n]] / 31);
      return chunks;
    endfunction

    function void check_pass(int p);
      int truncated;
      int dropped;
      string why;
      int expect_pass;
      if (pass_checked[p])
        return;
      pass_checked[p] = 1'b1;
      expect_pass = p;
      if (!walk_lists(p, p, attempt_epoch[p], truncated, dropped, why)) begin
        string first_why;
        first_why = why;
        if (pass_alternative[p] < 0)
          fail($sformatf("pass %0d: %s", p, why));
        expect_pass = pass_alternative[p];
        if (!walk_lists(p, expect_pass, attempt_epoch[p], truncated, dropped, why))
          fail($sformatf("pass %0d matches neither configuration: %s / %s", p, first_why, why));
      end
      if (truncated != 0 && pool_margin(expect_pass) >= 18)
        fail($sformatf("pass %0d: %0d lists truncated with %0d pool chunks beyond the lists' need", p, truncated,
                       pool_margin(expect_pass)));
      checked_with[p] = expect_pass;
      pass_truncated[p] = truncated;
      pass_dropped[p] = dropped;
      expected_passes++;
      expected_truncated += truncated;
      expected_dropped += longint'(dropped);
      note($sformatf("pass %0d checked (configuration of pass %0d): %0d truncated lists, %0d dropped entries, %0d cycles",
                     p, expect_pass, truncated, dropped, ready_cycle[p] - attempt_start_cycle[p]));
    endfunction

    task ahb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                                input logic [2:0] size, input bit start_now, output logic [31:0] read_data,
                                output bit error, output longint accept_edge, output int wait_cycles);
      if (!start_now)
        @(negedge fabric_clk);
      drive_ahb(1'b1, address, write, size, request_hwdata);
      while (!ahb_hready)
        @(negedge fabric_clk);
      accept_edge = fabric_edges + 1;
      @(negedge fabric_clk);
      drive_ahb(1'b0, 12'(xorshift(sequence_random)), 1'b0, size, data);
      wait_cycles = 0;
      while (!ahb_hready) begin
        wait_cycles++;
        @(negedge fabric_clk);
      end
      read_data = ahb_hrdata;
      error = ahb_hresp;
      if (!error && wait_cycles != 0 && fabric_rst_n && accept_edge > fabric_rise_edge + 6)
        fail($sformatf("AHB access to 0x%03h took %0d wait states", address, wait_cycles));
    endtask

    task ahb_write(input logic [11:0] address, input logic [31:0] data);
      logic [31:0] unused;
      bit error;
      longint accept_edge;
      int wait_cycles;
      ahb_transfer(1'b1, address, data, 3'd2, 1'b0, unused, error, accept_edge, wait_cycles);
      if (error)
        fail($sformatf("AHB write of 0x%08h to 0x%03h got ERROR", data, address));
    endtask

    task ahb_read(input logic [11:0] address, output logic [31:0] data);
      bit error;
      longint accept_edge;
      int wait_cycles;
      ahb_transfer(1'b0, address, 32'd0, 3'd2, 1'b0, data, error, accept_edge, wait_cycles);
      if (error)
        fail($sformatf("AHB read of 0x%03h got ERROR", address));
    endtask

    // writes back to back, one address phase per fabric cycle; an entry with select 0 leaves the cycle idle
    task ahb_write_sequence(input bit select [$], input logic [11:0] addresses [$], input logic [31:0] values [$],
                            input bit start_now);
      logic [31:0] data_phase_value;
      data_phase_value = request_hwdata;
      if (!start_now)
        @(negedge fabric_clk);
      foreach (select[i]) begin
        drive_ahb(select[i], addresses[i], 1'b1, 3'd2, data_phase_value);
        data_phase_value = values[i];
        @(negedge fabric_clk);
        if (!ahb_hready || ahb_hresp) begin
          fail($sformatf("write sequence: wait state or ERROR in the data phase before transfer %0d", i));
          return;
        end
      end
      drive_ahb(1'b0, 12'd0, 1'b0, 3'd2, data_phase_value);
      @(negedge fabric_clk);
      if (!ahb_hready || ahb_hresp)
        fail("write sequence: wait state or ERROR in the last data phase");
    endtask

    // reads back to back from the first fabric edge at or after first_edge; values[i] is the register as it
    // stands after edge start_edge + i
    task ahb_read_stream(input logic [11:0] address, input longint first_edge, input int count,
                         output longint start_edge, output logic [31:0] values [$]);
      values.delete();
      do
        @(negedge fabric_clk);
      while (fabric_edges < first_edge - 1);
      start_edge = fabric_edges + 1;
      drive_ahb(1'b1, address, 1'b0, 3'd2, request_hwdata);
      for (int i = 0; i < count; i++) begin
        @(negedge fabric_clk);
        if (!ahb_hready || ahb_hresp)
          fail($sformatf("read stream of 0x%03h: wait state or ERROR after edge %0d", address, start_edge + i));
        values.push_back(ahb_hrdata);
        if (i == count - 1)
          drive_ahb(1'b0, 12'd0, 1'b0, 3'd2, request_hwdata);
      end
    endtask

    task ahb_expect(input logic [11:0] address, input logic [31:0] value, input string what);
      logic [31:0] data;
      ahb_read(address, data);
      if (data !== value)
        fail($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h", what, address, data, value));
    endtask

    // software sequences
    task wait_configuration(input string what);
      logic [31:0] status;
      for (int i = 0; i < 400; i++) begin
        ahb_read(REG_STATUS, status);
        if (!status[CONFIG_PENDING] && status[CORE_READY])
          return;
        wait_fabric_cycles(4);
      end
      fail($sformatf("%s: CONFIG_PENDING or CORE_READY stuck (STATUS 0x%08h)", what, status));
    endtask

    task write_configuration(input int p);
      ahb_write(REG_LIST_BASE, pass_config[p][0]);
      ahb_write(REG_POOL_BASE, pass_config[p][1]);
      ahb_write(REG_POOL_LIMIT, pass_config[p][2]);
      ahb_write(REG_NEAR, pass_config[p][3]);
    endtask

    task program_pass(input int p);
      write_configuration(p);
      ahb_write(REG_COMMIT, 32'd1);
      wait_configuration($sformatf("configuration of pass %0d", p));
    endtask

    task wait_irq(input int fabric_cycles, input string what);
      for (int i = 0; i < fabric_cycles; i++) begin
        @(negedge fabric_clk);
        if (irq)
          return;
      end
      fail($sformatf("%s: no irq within %0d fabric cycles", what, fabric_cycles));
    endtask

    task wait_status_bit(input int bit_index, input int fabric_cycles, input string what);
      logic [31:0] status;
      for (int i = 0; i < fabric_cycles; i += 8) begin
        ahb_read(REG_STATUS, status);
        if (status[bit_index])
          return;
        wait_fabric_cycles(6);
      end
      fail($sformatf("%s: STATUS bit %0d not set", what, bit_index));
    endtask

    task clear_status();
      logic [31:0] status;
      @(negedge core_clk);
      cleared_b_errors = u_slave.b_error_count;
      cleared_strays = u_slave.stray_count;
      cleared_truncated = expected_truncated;
      ahb_write(REG_STATUS, 32'h0000_000F);
      wait_fabric_cycles(2);
      if (irq)
        fail("irq still high after the status bits were cleared");
      ahb_read(REG_STATUS, status);
      if (status[3:0] != 4'd0)
        fail($sformatf("STATUS 0x%08h after clearing", status));
    endtask

    task check_counters(input string what);
      logic [31:0] value;
      @(negedge core_clk);
      ahb_expect(REG_PASS_COUNT, 32'(expected_passes & 16'hFFFF), {what, ", PASS_COUNT"});
      ahb_expect(REG_TRUNCATED, 32'(expected_truncated & 16'hFFFF), {what, ", TRUNCATED_LISTS"});
      ahb_expect(REG_DROPPED, 32'(expected_dropped), {what, ", DROPPED_ENTRIES"});
      ahb_expect(REG_BUS_ERROR_COUNT, 32'(u_slave.b_error_count & 16'hFFFF), {what, ", BUS_ERROR_COUNT"});
      ahb_expect(REG_BUS_ERROR_ADDR, u_slave.first_error_address, {what, ", BUS_ERROR_ADDR"});
      ahb_expect(REG_STRAY_COUNT, 32'(u_slave.stray_count & 16'hFFFF), {what, ", STRAY_RESPONSE_COUNT"});
    endtask

    // the status bits that the pass just completed must have set
    task check_pass_status(input int p);
      logic [31:0] status;
      logic [3:0] expected;
      @(negedge core_clk);
      expected[PASS_DONE] = 1'b1;
      expected[POOL_EXHAUSTED] = expected_truncated != cleared_truncated;
      expected[BUS_ERROR] = u_slave.b_error_count != cleared_b_errors;
      expected[STRAY_RESPONSE] = u_slave.stray_count != cleared_strays;
      ahb_read(REG_STATUS, status);
      if (status[3:0] != expected)
        fail($sformatf("pass %0d: STATUS 0x%08h, expected bits 0b%04b", p, status, expected));
    endtask

    // completion as seen at the vertex port: vtx_ready rises again after the end of pass
    task wait_completion(input int p, input int core_cycles);
      for (int i = 0; i < core_cycles; i++) begin
        if (ready_cycle[p] >= 0)
          return;
        @(negedge core_clk);
      end
      fail($sformatf("pass %0d not complete within %0d core cycles", p, core_cycles));
    endtask

    task finish_pass(input int p);
      wait_completion(p, 100000);
      wait_irq(2000, $sformatf("pass %0d", p));
      @(negedge core_clk);
      check_pass(p);
      check_pass_status(p);
      check_counters($sformatf("after pass %0d", p));
      clear_status();
    endtask

    task run_pass(input int p);
      phase = $sformatf("pass %0d", p);
      program_pass(p);
      stream_one(p);
      finish_pass(p);
    endtask

    // resets
    task forget_core_state();
      expected_passes = 0;
      expected_truncated = 0;
      expected_dropped = 0;
      cleared_b_errors = 0;
      cleared_strays = 0;
      cleared_truncated = 0;
    endtask

    task core_reset_pulse(input real fraction, input int restart_pass_index);
      @(posedge core_clk);
      #(core_period_ns * fraction);
      core_reset_now(restart_pass_index);
    endtask

    // reset low for exactly 32 core edges from now
    task core_reset_now(input int restart_pass_index);
      realtime start;
      start = $realtime;
      drive_core_reset(1'b0);
      forget_core_state();
      wait_core_cycles(4);
      if (restart_pass_index >= 0)
        restart_source(restart_pass_index);
      else
        stop_source();
      #(start + 32.0 * core_period_ns - $realtime);
      drive_core_reset(1'b1);
    endtask

    task fabric_reset_now();
      realtime start;
      start = $realtime;
      drive_fabric_reset(1'b0);
      #(start + 16.0 * fabric_period_ns - $realtime);
      drive_fabric_reset(1'b1);
    endtask

    task stop_source();
      @(negedge core_clk);
      restart_pass = -1;
      restart_request = 1'b1;
    endtask

    task bring_up();
      logic [31:0] value;
      phase = "bring-up";
      drive_core_reset(1'b0);
      drive_fabric_reset(1'b0);
      forget_core_state();
      #(40.0 * core_period_ns + 0.3);
      drive_core_reset(1'b1);
      if (20.0 * fabric_period_ns > 40.0 * core_period_ns)
        #(20.0 * fabric_period_ns - 40.0 * core_period_ns);
      #0.7;
      drive_fabric_reset(1'b1);
      wait_fabric_cycles(6);
      ahb_expect(REG_ID, ID_VALUE, "ID");
      ahb_write(REG_CONTROL, 32'd1);
    endtask

    // tests
    task test_case_passes();
      int first;
      load_case(case_name);
      bring_up();
      if (!$value$plusargs("first_pass=%d", first))
        first = 0;
      for (int p = case_first_pass + first; p < case_first_pass + case_passes; p++)
        run_pass(p);
    endtask

    // the bench's own passes only check addresses and contents, so they run without backpressure
    int saved_waits [3];

    function void no_waits();
      saved_waits[0] = aw_wait_max;
      saved_waits[1] = w_wait_max;
      saved_waits[2] = b_wait_max;
      aw_wait_max = 0;
      w_wait_max = 0;
      b_wait_max = 0;
    endfunction

    function void restore_waits();
      aw_wait_max = saved_waits[0];
      w_wait_max = saved_waits[1];
      b_wait_max = saved_waits[2];
    endfunction

    task test_exhaust();
      int base;
      logic [31:0] value;
      load_case(case_name);
      bring_up();
      base = case_first_pass;
      run_pass(base);

      // bus errors on two writes of the second pass
      phase = "bus errors";
      program_pass(base + 1);
      @(negedge core_clk);
      error_write_1 = u_slave.write_count + 3;
      error_write_2 = u_slave.write_count + 40;
      stream_one(base + 1);
      finish_pass(base + 1);
      if (u_slave.b_error_count != 2)
        fail($sformatf("%0d error responses sent, 2 planned", u_slave.b_error_count));

      // a response with no write outstanding
      phase = "stray response";
      @(negedge core_clk);
      stray_request = ~stray_request;
      wait_status_bit(STRAY_RESPONSE, 2000, "stray response");
      check_counters("after the stray response");
      ahb_read(REG_STATUS, value);
      if (value[3:0] != 4'b1000)
        fail($sformatf("stray response: STATUS 0x%08h", value));
      clear_status();

      run_pass(base + 2);
    endtask

    // fills of the lines whose last entry has a primitive index in the window
    task run_measured_pass(input int p, input int primitive_low, input int primitive_high);
      window_primitive_low = primitive_low;
      window_primitive_high = primitive_high;
      measure_list_base = pass_config[p][0];
      measured_chunk_list.delete();
      fill_list.delete();
      fill_primitive.delete();
      fill_cycle.delete();
      measuring = 1'b1;
      run_pass(p);
      measuring = 1'b0;
    endtask

    // A line fill reaches the bus some cycles after the append that completed the line, and that latency varies
    // with the evictions of the other faces. Each append of the window has a position in its face's walk (draw
    // order, then raster order), so per face the span is taken between the fills of least latency (least cycle
    // minus position) in the first and in the last third of the walk. Stalls between them stay in the span.
    function bit fill_span(int p, bit [5:0] faces, output longint span, output longint appends, output string why);
      longint append_position [longint];
      int face_appends [6];
      longint early_position [6];
      longint early_excess [6];
      longint late_position [6];
      longint late_excess [6];

      // positions in the walk, from the keys in ascending order
      for (int n = 0; n < LISTS; n++) begin
        int offset;
        offset = list_offset[p][n];
        for (int i = 0; i < int'(expect_words[offset]); i++) begin
          int primitive_index;
          primitive_index = int'(expect_words[offset + 1 + i][23:0]);
          if (primitive_index >= window_primitive_low && primitive_index <= window_primitive_high)
            append_position[walk_key(n, primitive_index)] = 0;
        end
      end
      for (int face = 0; face < 6; face++) begin
        face_appends[face] = 0;
        early_position[face] = -1;
        late_position[face] = -1;
      end
      foreach (append_position[key]) begin
        int face;
        face = int'(key >> 40);
        append_position[key] = face_appends[face];
        face_appends[face]++;
      end

      foreach (fill_list[i]) begin
        longint key;
        longint position;
        longint excess;
        int face;
        key = walk_key(fill_list[i], fill_primitive[i]);
        if (!append_position.exists(key))
          continue;
        face = fill_list[i] / 256;
        position = append_position[key];
        excess = fill_cycle[i] - position;
        if (3 * position < longint'(face_appends[face])) begin
          if (early_position[face] < 0 || excess < early_excess[face]) begin
            early_position[face] = position;
            early_excess[face] = excess;
          end
        end else if (3 * position >= 2 * longint'(face_appends[face])) begin
          if (late_position[face] < 0 || excess <= late_excess[face]) begin
            late_position[face] = position;
            late_excess[face] = excess;
          end
        end
      end
      span = 0;
      appends = 0;
      for (int face = 0; face < 6; face++) begin
        if (!faces[face])
          continue;
        if (early_position[face] < 0 || late_position[face] < 0) begin
          why = $sformatf("face %0d: no line fill in the first or last third of the append window", face);
          return 0;
        end
        appends += late_position[face] - early_position[face];
        span += late_excess[face] + late_position[face] - early_excess[face] - early_position[face];
      end
      return 1;
    endfunction

    task test_workload();
      int p;
      longint span;
      longint appends;
      real triangle_interval;
      real append_interval;
      string why;
      load_case(case_name);
      bring_up();
      p = case_first_pass;
      if (!$value$plusargs("triangle_first=%d", triangle_window_first))
        triangle_window_first = 360;
      if (!$value$plusargs("triangle_last=%d", triangle_window_last))
        triangle_window_last = 791;
      if (!$value$plusargs("append_first=%d", append_window_first))
        append_window_first = 792;
      if (!$value$plusargs("append_last=%d", append_window_last))
        append_window_last = 1223;
      if (append_window_last > pass_last_beat[p] - pass_first_beat[p])
        fail("workload windows lie outside the case");

      run_measured_pass(p, int'(beats[pass_first_beat[p] + append_window_first + 2][119:96]),
                        int'(beats[pass_first_beat[p] + append_window_last][119:96]));

      triangle_interval = real'(third_cycle[(triangle_window_last - 2) / 3] - third_cycle[triangle_window_first / 3])
                          / real'((triangle_window_last - 2) / 3 - triangle_window_first / 3);
      if (!fill_span(p, 6'h3F, span, appends, why)) begin
        fail(why);
        return;
      end
      if (appends < 1000)
        fail($sformatf("append window gave only %0d appends between line fills", appends));
      append_interval = real'(span) / real'(appends);
      $display("FIGURE triangle_interval_cycles %0.3f", triangle_interval);
      $display("FIGURE append_interval_cycles %0.3f", append_interval);
      $display("FIGURE flush_cycles %0d", ready_cycle[p] - eop_cycle[p]);
    endtask

    // Faces 0 and 1 in turn, rectangles of one to four tiles at random on 128 tiles of each face, so that most
    // appends miss and close a victim. The faces then drift against each other, and a victim's tail write-back
    // on one face is at times followed two cycles later by a tail read of the other face, which the tail unit
    // must refuse for one cycle.
    task test_rollover();
      int first;
      int last;
      int pair_pass;
      test_case_passes();

      phase = "victim write-backs on both faces of a pair";
      first = beat_total;
      for (int t = 0; t < 192; t++) begin
        int column;
        int row;
        column = int'(random_below(13));
        row = int'(random_below(8));
        append_face_triangle(t % 2, column, column + int'(random_below(4)), row, row, 32'h0004_0000 + t, t == 191);
      end
      last = beat_total - 1;
      pair_pass = own_pass(first, last, 32'h0100_0000, 32'h0110_0000, 32'h0110_8000, 32'h3F00_0000);
      run_pass(pair_pass);
    endtask

    function longint walk_key(int list, int primitive_index);
      return (longint'(list / 256) << 40) | (longint'(primitive_index) << 12) | longint'(list);
    endfunction

    // The bench's own short pass: 44 triangles on +X tile 119, the first four at x = 3 and the rest at x = 5.
    // Configuration A (near 1) takes all of them and links one pool chunk. Configuration B (near 4) rejects the
    // first four and has no pool, so the list is truncated. A and B differ in every register, so a mix of the
    // two passes as neither.
    task make_small_stream();
      small_first_beat = beat_total;
      for (int t = 0; t < 44; t++) begin
        real x;
        real y;
        x = (t < 4) ? 3.0 : 5.0;
        y = 0.02 + 0.0005 * t;
        void'(append_beat(make_beat(x, y, 0.03, 0, 1'b0)));
        void'(append_beat(make_beat(x, y + 0.03, 0.03, 0, 1'b0)));
        small_last_beat = append_beat(make_beat(x, y, 0.08, 32'h0050_0000 + t, t == 43));
      end
    endtask

    function int small_pass_a();
      return own_pass(small_first_beat, small_last_beat, 32'h0010_0000, 32'h0020_0000, 32'h0020_4000,
                      32'h3F80_0000);
    endfunction

    function int small_pass_b();
      return own_pass(small_first_beat, small_last_beat, 32'h0040_0000, 32'h0050_0000, 32'h0050_0000,
                      32'h4080_0000);
    endfunction

    // The first link of the small pass shows every register. Its address gives the list region, its value the
    // pool, and the first entry of its segment the near distance (triangle 24 for near 1, 28 for near 4).
    task check_first_link(input int p, input string what);
      logic [31:0] address;
      logic [31:0] link;
      logic [31:0] entry;
      for (int i = 0; i < 4000 && !link_seen; i++)
        @(negedge core_clk);
      if (!link_seen)
        fail({what, ": no link written in the small pass"});
      address = pass_config[p][0] + 32'(128 * 119 + 96);
      link = (pass_config[p][2] >= pass_config[p][1] + 32'd128) ? pass_config[p][1] : TERMINATOR;
      entry = (pass_config[p][3] == 32'h3F80_0000) ? 32'h0050_0018 : 32'h0050_001C;
      if (link_address != address || link_value != link || link_entry != entry)
        fail($sformatf("%s: first link 0x%08h at 0x%08h after entry 0x%08h, expected 0x%08h at 0x%08h after 0x%08h",
                       what, link_value, link_address, link_entry, link, address, entry));
    endtask

    // one triangle on one tile of +X, then an end-of-pass triangle on the next tile
    function int make_short_pass();
      int first;
      first = beat_total;
      append_face_triangle(0, 5, 5, 5, 5, 32'h0007_0000, 1'b0);
      append_face_triangle(0, 6, 6, 6, 6, 32'h0007_0001, 1'b1);
      return own_pass(first, beat_total - 1, 32'h0600_0000, 32'h0610_0000, 32'h0610_8000, 32'h3F00_0000);
    endfunction

    // Software after a core reset waits for the status delay from R4, then for CONFIG_PENDING 0 and CORE_READY 1
    // and 20 fabric cycles more, and reads STATUS. STATUS is also read in every cycle of the status delay, and
    // shown gives the fabric cycles from R4 to the edge that set bit_index, or -1.
    task status_after_core_reset(input int bit_index, output logic [31:0] status, output real shown);
      longint r4;
      longint start_edge;
      logic [31:0] values [$];
      @(negedge core_clk);
      r4 = core_rise_edge + 3;
      while (core_cycle < r4)
        @(negedge core_clk);
      ahb_read_stream(REG_STATUS, 0, 16, start_edge, values);
      shown = -1.0;
      foreach (values[i])
        if (shown < 0.0 && values[i][bit_index])
          shown = (fabric_edge_time(start_edge + i) - core_edge_time[int'(r4 % 256)]) / fabric_period_ns;
      wait_configuration("after a core reset");
      wait_fabric_cycles(20);
      ahb_read(REG_STATUS, status);
    endtask

    // A stray response or the completion of the short pass, then core_rst_n low d core cycles later for its
    // minimum of 32, with the slave reset alongside. The event was counted before the reset, so its bit must
    // show after it, within the status delay of R4. Each sweep runs d from 0 to 40 and starts each event at
    // the next of eight phases of the clocks.
    task status_before_core_reset(input int short_pass);
      string misses;
      real worst;
      misses = "";
      worst = 0.0;
      for (int kind = 0; kind < 2; kind++) begin
        int bit_index;
        string what;
        bit_index = (kind == 0) ? STRAY_RESPONSE : PASS_DONE;
        what = (kind == 0) ? "stray response" : "completion";
        ahb_write(REG_CONTROL, 32'd1 << bit_index);
        for (int d = 0; d <= 40; d++) begin
          longint event_edge;
          logic [31:0] status;
          real shown;
          string when;
          phase = $sformatf("core reset %0d core cycles after a %s", d, what);
          wait_fabric_phase((real'(d % 8) + 0.5) / 8.0);
          if (kind == 0) begin
            stray_now(event_edge);
          end else begin
            stream_one(short_pass);
            wait_ready_rise(short_pass, event_edge);
            check_pass(short_pass);
          end
          while (core_cycle < event_edge + longint'(d))
            @(negedge core_clk);
          #(0.1);
          core_reset_now(-1);
          if (core_fall_edge != event_edge + longint'(d) + 1)
            fail($sformatf("core_rst_n sampled low first at edge %0d, planned %0d", core_fall_edge,
                           event_edge + longint'(d) + 1));
          status_after_core_reset(bit_index, status, shown);
          when = (shown < 0.0) ? "not within the status delay" : $sformatf("at R4 + %0.1f fabric cycles", shown);
          if (status[3:0] != 4'(1 << bit_index) || !irq || shown < 0.0 || shown > 16.0)
            misses = {misses, $sformatf(" %s d=%0d (STATUS 0x%08h, irq %0d, bit %s);", what, d, status, irq, when)};
          if (shown > worst)
            worst = shown;
          check_counters(phase);
          clear_status();
        end
      end
      ahb_write(REG_CONTROL, 32'd1);
      note($sformatf("core resets 0 to 40 cycles after an event: bit shown at most %0.1f fabric cycles after R4", worst));
      if (misses != "")
        fail({"event before a core reset lost:", misses});
    endtask

    // Events at the edges of a core reset. The slave synchronizes its reset here, so that B responses can
    // complete at E1 to E3. A stray response is handshaken at each edge from E1-3 to E4, and the completion
    // of the short pass is registered at each of these edges, as timed from its end-of-pass beat without a
    // reset and confirmed by its last B response two edges before. Events up to E2 are counted and show
    // after the reset, later ones do not.
    task status_at_core_reset_edges(input int short_pass);
      longint flush;
      longint ready_edge;
      string misses;
      misses = "";
      slave_reset_late = 1'b1;
      stream_one(short_pass);
      wait_ready_rise(short_pass, ready_edge);
      flush = ready_edge - eop_cycle[short_pass];
      finish_pass(short_pass);
      for (int kind = 0; kind < 2; kind++) begin
        int bit_index;
        bit_index = (kind == 0) ? STRAY_RESPONSE : PASS_DONE;
        ahb_write(REG_CONTROL, 32'd1 << bit_index);
        for (int offset = -3; offset <= 3; offset++) begin
          longint event_edge;
          longint fall;
          longint previous;
          logic [31:0] status;
          real shown;
          string edge_name;
          string what;
          string outcome;
          bit counted;
          edge_name = (offset < 0) ? $sformatf("E1%0d", offset) : $sformatf("E%0d", offset + 1);
          what = (kind == 0) ? {"stray response handshaken at ", edge_name}
                             : {"completion registered at ", edge_name};
          phase = {"core reset with a ", what};
          wait_fabric_phase((real'(offset + 3) + 0.5) / 8.0);
          @(negedge core_clk);
          previous = u_slave.last_stray_cycle;
          if (kind == 0) begin
            event_edge = core_cycle + 8;
            fall = event_edge - longint'(offset);
            fork
              stray_at(event_edge);
              begin
                while (core_cycle < fall - 1)
                  @(negedge core_clk);
                #(0.1);
                core_reset_now(-1);
              end
            join
            if (u_slave.last_stray_cycle != ((offset < 3) ? event_edge : previous))
              fail($sformatf("stray response handshaken at edge %0d, planned %0d", u_slave.last_stray_cycle,
                             event_edge));
          end else begin
            stream_one(short_pass);
            wait_end_of_pass(short_pass);
            event_edge = eop_cycle[short_pass] + flush - 1;
            fall = event_edge - longint'(offset);
            while (core_cycle < fall - 1)
              @(negedge core_clk);
            #(0.1);
            core_reset_now(-1);
            if (u_slave.last_b_cycle != event_edge - 2)
              fail($sformatf("last B response of the pass at edge %0d, planned %0d", u_slave.last_b_cycle,
                             event_edge - 2));
          end
          if (core_fall_edge != fall)
            fail($sformatf("core_rst_n sampled low first at edge %0d, planned %0d", core_fall_edge, fall));
          status_after_core_reset(bit_index, status, shown);
          counted = offset <= 1;
          outcome = status[bit_index] ? "shown" : "not shown";
          note($sformatf("core reset: %s, %s after the reset", what, outcome));
          if (status[bit_index] != counted || (status[3:0] & ~4'(1 << bit_index)) != 4'd0
              || (counted && (shown < 0.0 || shown > 16.0)))
            misses = {misses, $sformatf(" %s (STATUS 0x%08h);", what, status)};
          check_counters(phase);
          clear_status();
        end
      end
      slave_reset_late = 1'b0;
      ahb_write(REG_CONTROL, 32'd1);
      if (misses != "")
        fail({"events at the edges of a core reset:", misses});
    endtask

    task test_core_reset();
      int base;
      int pass_a;
      int pass_b;
      int short_pass;
      logic [31:0] value;
      load_case(case_name);
      bring_up();
      base = case_first_pass;

      // status across core resets
      short_pass = make_short_pass();
      no_waits();
      program_pass(short_pass);
      status_before_core_reset(short_pass);
      restore_waits();

      // mid-stream, with a beat waiting; the source offers the pass again from the first cycle after reset
      phase = "core reset mid-stream";
      program_pass(base);
      stream_one(base);
      wait_beats(60);
      fork
        core_reset_pulse(0.37, base);
        begin
          wait_core_cycles(10);
          ahb_expect(REG_ID, ID_VALUE, "ID during core reset");
        end
      join
      finish_pass(base);

      // during the end-of-pass flush
      phase = "core reset in the flush";
      program_pass(base + 1);
      stream_one(base + 1);
      wait_end_of_pass(base + 1);
      wait_core_cycles(300);
      core_reset_pulse(0.61, base + 1);
      finish_pass(base + 1);

      // in every cycle of one write: address and data wait, then the response
      phase = "core reset across a write";
      aw_wait_max = 2;
      w_wait_max = 3;
      b_wait_max = 3;
      fixed_waits = 1'b1;
      program_pass(base);
      for (int offset = -1; offset <= 9; offset++) begin
        longint first_awvalid;
        @(negedge core_clk);
        first_awvalid = -1;
        if (offset == -1)
          stream_one(base);
        while (first_awvalid < 0) begin
          @(negedge core_clk);
          if (axi_awvalid)
            first_awvalid = core_cycle + 1;
        end
        while (core_cycle < first_awvalid + longint'(offset))
          @(negedge core_clk);
        #(0.1);
        core_reset_now(base);
      end
      fixed_waits = 1'b0;
      aw_wait_max = 2;
      w_wait_max = 2;
      b_wait_max = 4;
      finish_pass(base);

      // in every cycle of a configuration transfer: the committed set must arrive whole
      phase = "core reset across a configuration transfer";
      make_small_stream();
      pass_a = small_pass_a();
      pass_b = small_pass_b();
      no_waits();
      for (int offset = 0; offset < 22; offset++) begin
        program_pass(pass_a);
        write_configuration(pass_b);
        ahb_write(REG_COMMIT, 32'd1);
        wait_core_cycles(offset);
        #(0.2);
        core_reset_now(-1);
        wait_configuration("after a core reset across a configuration transfer");
        clear_status();
        @(negedge core_clk);
        link_seen = 1'b0;
        stream_one(pass_b);
        if (offset == 21) begin
          finish_pass(pass_b);
        end else begin
          // the next core reset abandons the pass
          check_first_link(pass_b, $sformatf("core reset %0d core cycles into a configuration transfer", offset));
        end
      end
      restore_waits();
      run_pass(base + 1);
    endtask

    task record_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                                 input bit start_now);
      access_record record;
      int wait_cycles;
      record.write = write;
      record.address = address;
      record.data = data;
      ahb_transfer(write, address, data, 3'd2, start_now, record.read_data, record.error, record.accept_edge,
                   wait_cycles);
      accesses.push_back(record);
    endtask

    // An access accepted from the third edge after the reset input falls up to the third edge after it rises must
    // end in ERROR, and a later one in OKAY. The first two edges after the fall may go either way.
    function void classify_accesses(string what);
      foreach (accesses[i]) begin
        longint edge_number;
        edge_number = accesses[i].accept_edge;
        if (edge_number >= fabric_fall_edge + 2 && edge_number <= fabric_rise_edge + 2) begin
          if (!accesses[i].error)
            fail($sformatf("%s: access to 0x%03h accepted at fabric edge %0d (reset edges %0d..%0d) got OKAY", what,
                           accesses[i].address, edge_number, fabric_fall_edge, fabric_rise_edge));
        end else if (edge_number >= fabric_rise_edge + 3 || edge_number < fabric_fall_edge) begin
          if (accesses[i].error)
            fail($sformatf("%s: access to 0x%03h accepted at fabric edge %0d (reset edges %0d..%0d) got ERROR", what,
                           accesses[i].address, edge_number, fabric_fall_edge, fabric_rise_edge));
          if (!accesses[i].write && accesses[i].address == REG_ID && accesses[i].read_data != ID_VALUE)
            fail($sformatf("%s: ID read 0x%08h", what, accesses[i].read_data));
        end
      end
      accesses.delete();
    endfunction

    task test_fabric_reset();
      int base;
      int pass_a;
      int pass_b;
      logic [31:0] value;
      logic [31:0] near_value;
      bit stop_traffic;
      bit commit_error;
      string response;
      load_case(case_name);
      bring_up();
      base = case_first_pass;

      // mid-traffic: vertices, writes and a stream of AHB accesses
      phase = "fabric reset mid-traffic";
      program_pass(base);
      stream_one(base);
      wait_beats(30);
      stop_traffic = 1'b0;
      fork
        begin
          wait_fabric_cycles(5);
          @(posedge fabric_clk);
          #(0.9);
          fabric_reset_now();
          wait_fabric_cycles(12);
          stop_traffic = 1'b1;
        end
        while (!stop_traffic) begin
          record_access(1'b0, REG_ID, 32'd0, 1'b0);
          record_access(1'b1, REG_NEAR, 32'h1234_5678, 1'b0);
        end
      join
      near_value = 32'd0;
      foreach (accesses[i])
        if (accesses[i].write && !accesses[i].error && accesses[i].accept_edge > fabric_rise_edge)
          near_value = accesses[i].data;
      classify_accesses("traffic across a fabric reset");
      ahb_expect(REG_NEAR, near_value, "NEAR after writes across the fabric reset");
      ahb_expect(REG_CONTROL, 32'd0, "CONTROL after the fabric reset");
      ahb_read(REG_STATUS, value);
      if (value[3:0] != 4'd0)
        fail($sformatf("STATUS 0x%08h right after the fabric reset", value));
      ahb_write(REG_CONTROL, 32'd1);
      finish_pass(base);

      // an address phase in the first cycle after the reset input rises is still inside the synchronized reset
      phase = "access in the first cycle after a fabric reset";
      @(negedge fabric_clk);
      drive_fabric_reset(1'b0);
      wait_fabric_cycles(16);
      #(0.2);
      drive_fabric_reset(1'b1);
      record_access(1'b1, REG_CONTROL, 32'd1, 1'b1);
      record_access(1'b0, REG_ID, 32'd0, 1'b0);
      classify_accesses("first cycle after a fabric reset");
      ahb_expect(REG_CONTROL, 32'd0, "CONTROL written in the first cycle after the fabric reset");

      // the first cycle in which the port is out of reset, as a single master sees it
      @(negedge fabric_clk);
      drive_fabric_reset(1'b0);
      wait_fabric_cycles(16);
      #(0.2);
      drive_fabric_reset(1'b1);
      do
        @(negedge fabric_clk);
      while (!ahb_hreadyout);
      record_access(1'b1, REG_CONTROL, 32'd1, 1'b1);
      classify_accesses("first ready cycle after a fabric reset");
      ahb_expect(REG_CONTROL, 32'd1, "CONTROL written in the first ready cycle after the fabric reset");

      // an address phase accepted during reset, with hready from another slave
      @(negedge fabric_clk);
      drive_fabric_reset(1'b0);
      wait_fabric_cycles(8);
      fork
        begin
          wait_fabric_cycles(8);
          #(0.2);
          drive_fabric_reset(1'b1);
        end
        record_access(1'b1, REG_CONTROL, 32'd7, 1'b1);
      join
      classify_accesses("write accepted during a fabric reset");
      ahb_expect(REG_CONTROL, 32'd0, "CONTROL written during a fabric reset");
      ahb_write(REG_CONTROL, 32'd1);

      // in every cycle of a configuration transfer: the core keeps the old set or takes the new one, whole
      phase = "fabric reset across a configuration transfer";
      make_small_stream();
      pass_a = small_pass_a();
      pass_b = small_pass_b();
      no_waits();
      for (int offset = 0; offset < 12; offset++) begin
        program_pass(pass_a);
        write_configuration(pass_b);
        @(negedge fabric_clk);
        fork
          record_access(1'b1, REG_COMMIT, 32'd1, 1'b1);
          begin
            repeat (offset)
              @(posedge fabric_clk);
            #(0.3 + 0.1 * (offset % 5));
            fabric_reset_now();
          end
        join
        commit_error = accesses[0].error;
        accesses.delete();
        wait_fabric_cycles(6);
        ahb_read(REG_STATUS, value);
        if (value[3:0] != 4'd0 || value[CONFIG_PENDING])
          fail($sformatf("STATUS 0x%08h after a fabric reset", value));
        ahb_write(REG_CONTROL, 32'd1);
        pass_alternative[pass_a] = pass_b;
        stream_one(pass_a);
        finish_pass(pass_a);
        pass_alternative[pass_a] = -1;
        response = commit_error ? "ERROR" : "OKAY";
        note($sformatf("fabric reset %0d fabric edges after COMMIT was driven (%s): the core used configuration %s",
                       offset, response, checked_with[pass_a] == pass_a ? "A" : "B"));
      end
      restore_waits();
      run_pass(base + 1);

      status_across_fabric_reset();
    endtask

    // One fabric reset of 16 cycles with E1 at edge fall, and a stray response whose count changes at core edge
    // count_edge, one edge after its handshake. The register at address is read in every cycle from R4, and back
    // is the first read that gives the core's value, or -1. STATUS is read at R4 + 40. Counted from R4, n is the
    // first fabric edge after count_edge.
    task fabric_reset_with_stray(input longint fall, input longint count_edge, input logic [11:0] address,
                                 output longint n, output bit shown, output int back);
      longint r4;
      longint start_edge;
      logic [31:0] values [$];
      logic [31:0] status;
      r4 = fall + 19;
      fork
        begin
          #(fabric_edge_time(fall - 1) + 0.3 - $realtime);
          fabric_reset_now();
        end
        stray_at(count_edge - 1);
        ahb_read_stream(address, r4, 16, start_edge, values);
      join
      if (fabric_fall_edge != fall || fabric_rise_edge != fall + 16 || start_edge != r4
          || u_slave.last_stray_cycle != count_edge - 1)
        fail($sformatf("fabric reset at edges %0d to %0d, reads from %0d, stray response at %0d; planned %0d, %0d, %0d, %0d",
                       fabric_fall_edge, fabric_rise_edge, start_edge, u_slave.last_stray_cycle, fall, fall + 16, r4,
                       count_edge - 1));
      n = fabric_edge_after_core(count_edge) - r4;
      back = -1;
      foreach (values[i])
        if (back < 0 && ((address == REG_STATUS && values[i][CORE_READY])
                         || (address != REG_STATUS && values[i] == 32'(expected_passes & 16'hFFFF))))
          back = i;
      while (fabric_edges < r4 + 39)
        @(negedge fabric_clk);
      ahb_read(REG_STATUS, status);
      shown = status[STRAY_RESPONSE];
      if (status[2:0] != 3'd0)
        fail($sformatf("STATUS 0x%08h after a fabric reset with a stray response", status));
      if (shown)
        clear_status();
    endtask

    // Status across fabric resets alone. A stray response is placed at every second core edge from two fabric
    // edges before E1 to R4 + 5, and then, for fabric resets at eight phases of the two clocks, at each core edge
    // from R4 + 5 to R4 + 8. Counted by the first fabric edge after the count changes, events up to R4 and before
    // R4 + STATUS_QUIET_EDGES must set no status bit, and those from R4 + STATUS_SEEN_EDGES on must set it. The
    // core's CORE_READY and PASS_COUNT must be back by the read at R4 + READY_BACK_EDGES. Then the completion of
    // a pass that every face rejects is placed between each two fabric edges from E1 to R4, as timed from its
    // end-of-pass beat, and must set no PASS_DONE.
    task status_across_fabric_reset();
      int first;
      int last;
      int rejected_pass;
      longint flush;
      longint ready_edge;
      logic [18:0] covered;
      string misses;
      int lowest_shown;
      int highest_quiet;
      int latest_back [2];
      misses = "";
      lowest_shown = 1000;
      highest_quiet = -1000;
      latest_back = '{-1, -1};
      no_waits();

      for (int sweep = 0; sweep < 2; sweep++)
        for (int j = 0; j < ((sweep == 0) ? 36 : 64); j++) begin
          longint fall;
          longint count_edge;
          longint n;
          bit shown;
          int back;
          logic [11:0] address;
          @(negedge core_clk);
          fall = first_fabric_edge_after($realtime + 4.8 * fabric_period_ns);
          if (sweep == 0) begin
            phase = $sformatf("fabric reset, stray response %0d core edges after E1 - 2", 2 * j);
            // steps of two core edges at the nominal periods, scaled to the fabric period at others
            count_edge = first_core_edge_after(fabric_edge_time(fall - 2)
                                               + real'(2 * j) * 0.9433 * fabric_period_ns / 2.5);
          end else begin
            // R6, where the fabric acknowledges the first request after the reset, falls in phase bin j / 8
            phase = $sformatf("fabric reset at phase %0d of 8, stray response %0d core edges after R4 + 5", j / 8, j % 8);
            while (int'($floor(8.0 * (fabric_edge_time(fall + 21) - core_rise_time) / core_period_ns)) % 8 != j / 8)
              fall++;
            count_edge = first_core_edge_after(fabric_edge_time(fall + 24)) + longint'(j % 8);
          end
          address = (j % 2 == 0) ? REG_STATUS : REG_PASS_COUNT;
          fabric_reset_with_stray(fall, count_edge, address, n, shown, back);
          if (shown && n < lowest_shown)
            lowest_shown = int'(n);
          if (!shown && n > highest_quiet)
            highest_quiet = int'(n);
          if ((shown && (n <= 0 || n <= STATUS_QUIET_EDGES)) || (!shown && n > STATUS_SEEN_EDGES))
            misses = {misses, $sformatf(" stray response before R4 + %0d: STRAY_RESPONSE %0d;", n, shown)};
          if (back < 0)
            misses = {misses, $sformatf(" register 0x%03h not back by R4 + 15;", address)};
          if (back > latest_back[j % 2])
            latest_back[j % 2] = back;
          if (sweep == 0)
            check_counters(phase);
        end
      note($sformatf("fabric reset alone: stray responses before R4 + %0d set no status bit, from R4 + %0d on they do",
                     lowest_shown - 1, highest_quiet));
      note($sformatf("fabric reset alone: CORE_READY read back from R4 + %0d, PASS_COUNT from R4 + %0d at the latest",
                     latest_back[0], latest_back[1]));
      if (latest_back[0] > READY_BACK_EDGES || latest_back[1] > READY_BACK_EDGES)
        misses = {misses, " the core's values back late;"};

      // a pass that every face rejects: the triangles lie behind the near plane at 1
      phase = "fabric reset, completion";
      first = beat_total;
      void'(append_beat(make_beat(0.1, 0.1, 0.1, 0, 1'b0)));
      void'(append_beat(make_beat(0.2, 0.1, 0.1, 0, 1'b0)));
      void'(append_beat(make_beat(0.1, 0.2, 0.1, 32'h0008_0000, 1'b0)));
      void'(append_beat(make_beat(-0.1, -0.1, -0.1, 0, 1'b0)));
      void'(append_beat(make_beat(-0.2, -0.1, -0.1, 0, 1'b0)));
      last = append_beat(make_beat(-0.1, -0.2, -0.1, 32'h0008_0001, 1'b1));
      rejected_pass = own_pass(first, last, 32'h0700_0000, 32'h0710_0000, 32'h0710_8000, 32'h3F80_0000);
      if (reference_appends.size() != 0)
        fail("the rejected pass has entries in the reference");
      ahb_write(REG_CONTROL, 32'd1);
      run_pass(rejected_pass);
      flush = ready_cycle[rejected_pass] - eop_cycle[rejected_pass] - 1;
      covered = '0;
      for (int attempt = 0; attempt < 30 && covered != '1; attempt++) begin
        int k;
        longint fall;
        longint r4;
        longint n;
        realtime drop_time;
        logic [31:0] status;
        k = 1;
        while (covered[k - 1])
          k++;
        phase = $sformatf("fabric reset, completion planned before fabric edge E1 + %0d", k);
        stream_one(rejected_pass);
        wait_end_of_pass(rejected_pass);
        fall = first_fabric_edge_after(core_edge_time[int'(eop_cycle[rejected_pass] % 256)]
                                       + real'(flush) * core_period_ns) - longint'(k);
        drop_time = fabric_edge_time(fall - 1) + 0.3;
        r4 = fall + 19;
        fork
          begin
            #(drop_time - $realtime);
            fabric_reset_now();
          end
          wait_ready_rise(rejected_pass, ready_edge);
        join
        if (fabric_fall_edge != fall)
          fail($sformatf("fabric_rst_n sampled low first at edge %0d, planned %0d", fabric_fall_edge, fall));
        n = fabric_edge_after_core(ready_edge) - fall;
        flush = ready_edge - eop_cycle[rejected_pass];
        if (n >= 1 && n <= 19)
          covered[n - 1] = 1'b1;
        while (fabric_edges < r4 + 39)
          @(negedge fabric_clk);
        ahb_read(REG_STATUS, status);
        if (status[3:0] != 4'd0)
          misses = {misses, $sformatf(" completion before E1 + %0d: STATUS 0x%08h;", n, status)};
        check_pass(rejected_pass);
        check_counters(phase);
        clear_status();
      end
      if (covered != '1)
        misses = {misses, $sformatf(" completions placed before E1 + 1 to E1 + 19: 0b%019b;", covered)};
      ahb_write(REG_CONTROL, 32'd1);
      restore_waits();
      if (misses != "")
        fail({"status across a fabric reset:", misses});
    endtask

    task test_resets_together();
      int base;
      int pass_a;
      logic [31:0] value;
      load_case(case_name);
      bring_up();
      base = case_first_pass;

      // from a random point of traffic: together, core first, fabric first
      for (int kind = 0; kind < 3; kind++) begin
        real stagger;
        phase = $sformatf("both resets, order %0d", kind);
        program_pass(base);
        stream_one(base);
        wait_beats(longint'(20) + longint'(random_below(120)));
        wait_core_cycles(random_below(40));
        stagger = real'(random_below(25000)) / 1000.0;
        fork
          begin
            if (kind == 2)
              #(stagger);
            core_reset_now(-1);
          end
          begin
            if (kind == 1)
              #(stagger);
            fabric_reset_now();
          end
        join
        wait_fabric_cycles(6);
        ahb_expect(REG_CONTROL, 32'd0, "CONTROL after both resets");
        ahb_write(REG_CONTROL, 32'd1);
        run_pass(base);
      end

      // Across the snapshot that carries a new count. A response with nothing outstanding raises the stray
      // count, and each reset (core alone, fabric alone, both) falls one core cycle later than the one before.
      // The response was counted before a core reset alone, so it shows after it, and both resets clear it.
      for (int kind = 0; kind < 3; kind++)
        for (int offset = 0; offset < 30; offset += (kind == 0) ? 1 : 3) begin
          longint stray_edge;
          phase = $sformatf("reset kind %0d, %0d core cycles after a stray response", kind, offset);
          @(negedge core_clk);
          stray_edge = u_slave.last_stray_cycle;
          stray_request = ~stray_request;
          while (u_slave.last_stray_cycle == stray_edge)
            @(negedge core_clk);
          stray_edge = u_slave.last_stray_cycle;
          while (core_cycle < stray_edge + longint'(offset))
            @(negedge core_clk);
          #(0.15);
          fork
            if (kind != 1)
              core_reset_now(-1);
            if (kind != 0)
              fabric_reset_now();
          join
          wait_fabric_cycles(40);
          if (kind != 0)
            ahb_write(REG_CONTROL, 32'd1);
          ahb_read(REG_STATUS, value);
          if (value[2:0] != 3'd0 || (kind == 2 && value[STRAY_RESPONSE]) || (kind == 0 && !value[STRAY_RESPONSE]))
            fail($sformatf("STATUS 0x%08h after the reset", value));
          check_counters("after a reset across a snapshot");
          clear_status();
        end
      error_write_1 = -1;
      run_pass(base + 1);
    endtask

    task test_status();
      real worst;
      int base;
      int pass_0;
      int pass_1;
      int pass_2;
      int rises_before;
      logic [31:0] value;
      bit error;
      longint accept_edge;
      int wait_cycles;
      load_case(case_name);
      bring_up();
      base = case_first_pass;

      // registers
      phase = "registers";
      ahb_expect(REG_CONTROL, 32'd1, "CONTROL");
      ahb_expect(REG_LIST_BASE, 32'd0, "LIST_BASE reset value");
      ahb_expect(REG_NEAR, 32'd0, "NEAR reset value");
      ahb_write(REG_LIST_BASE, 32'hFFFF_FFFF);
      ahb_expect(REG_LIST_BASE, 32'hFFFF_FF80, "LIST_BASE low bits");
      ahb_write(REG_POOL_BASE, 32'h8765_43FF);
      ahb_expect(REG_POOL_BASE, 32'h8765_4380, "POOL_BASE low bits");
      ahb_write(REG_POOL_LIMIT, 32'h0000_007F);
      ahb_expect(REG_POOL_LIMIT, 32'h0000_0000, "POOL_LIMIT low bits");
      ahb_write(REG_NEAR, 32'hBF80_0001);
      ahb_expect(REG_NEAR, 32'hBF80_0001, "NEAR");
      ahb_write(REG_PASS_COUNT, 32'h0000_1234);
      ahb_expect(REG_PASS_COUNT, 32'd0, "PASS_COUNT is read-only");
      ahb_write(REG_ID, 32'd0);
      ahb_expect(REG_ID, ID_VALUE, "ID is read-only");
      ahb_write(12'h038, 32'hFFFF_FFFF);
      ahb_expect(12'h038, 32'd0, "unmapped offset");
      ahb_expect(12'hFFC, 32'd0, "unmapped offset");
      ahb_write(REG_STATUS, 32'hFFFF_FFFF);
      ahb_read(REG_STATUS, value);
      if (value[3:0] != 4'd0 || value[CONFIG_PENDING] != 1'b0)
        fail($sformatf("STATUS 0x%08h before the first commit", value));
      for (int size = 0; size < 4; size++) begin
        if (size == 2)
          continue;
        ahb_transfer(1'b1, REG_NEAR, 32'h0000_0000, 3'(size), 1'b0, value, error, accept_edge, wait_cycles);
        if (!error || wait_cycles != 1)
          fail($sformatf("write of size %0d: error %0d after %0d wait states", size, error, wait_cycles));
        ahb_transfer(1'b0, REG_ID, 32'd0, 3'(size), 1'b0, value, error, accept_edge, wait_cycles);
        if (!error || wait_cycles != 1)
          fail($sformatf("read of size %0d: error %0d after %0d wait states", size, error, wait_cycles));
      end
      ahb_expect(REG_NEAR, 32'hBF80_0001, "NEAR after rejected narrow writes");

      // COMMIT: bit 0 sends the set, and CONFIG_PENDING shows it until the acknowledge returns
      phase = "commit";
      ahb_write(REG_COMMIT, 32'hFFFF_FFFE);
      ahb_read(REG_STATUS, value);
      if (value[CONFIG_PENDING])
        fail("CONFIG_PENDING set by a COMMIT write without bit 0");
      pass_0 = own_pass(pass_first_beat[base], pass_last_beat[base], 32'h0001_0000, 32'h0004_0000, 32'h0008_0000,
                        32'h3E80_0000);
      pass_1 = own_pass(pass_first_beat[base + 1], pass_last_beat[base + 1], 32'h0030_0000, 32'h0005_0000,
                        32'h0008_0000, 32'h4040_0000);
      pass_2 = own_pass(pass_first_beat[base], pass_last_beat[base], 32'h0060_0000, 32'h0068_0000, 32'h0070_0000,
                        32'h3F00_0000);
      write_configuration(pass_0);
      ahb_transfer(1'b1, REG_COMMIT, 32'd1, 3'd2, 1'b0, value, error, accept_edge, wait_cycles);
      ahb_transfer(1'b0, REG_STATUS, 32'd0, 3'd2, 1'b1, value, error, accept_edge, wait_cycles);
      if (!value[CONFIG_PENDING])
        fail($sformatf("STATUS 0x%08h right after COMMIT", value));
      wait_configuration("first commit");

      // pass 0 with its interrupt masked; the next set is committed during it, three registers changed
      phase = "configuration during a pass";
      ahb_write(REG_CONTROL, 32'd0);
      @(negedge core_clk);
      driver_hold_at = pass_first_beat[pass_0] + 6;
      stream_one(pass_0);
      wait_beats(6);
      ahb_write(REG_LIST_BASE, pass_config[pass_1][0]);
      ahb_write(REG_POOL_BASE, pass_config[pass_1][1]);
      ahb_write(REG_NEAR, pass_config[pass_1][3]);
      ahb_write(REG_COMMIT, 32'd1);
      wait_configuration("commit during pass 0");
      @(negedge core_clk);
      driver_hold_at = -1;
      wait_status_bit(PASS_DONE, 100000, "masked pass");
      wait_fabric_cycles(4);
      if (irq)
        fail("irq high with CONTROL 0");
      ahb_write(REG_CONTROL, 32'd1);
      wait_fabric_cycles(2);
      if (!irq)
        fail("irq low with PASS_DONE and CONTROL bit 0 set");
      ahb_write(REG_STATUS, 32'h0000_0000);
      ahb_read(REG_STATUS, value);
      if (!value[PASS_DONE] || !irq)
        fail("writing 0 to STATUS cleared PASS_DONE");
      @(negedge core_clk);
      check_pass(pass_0);
      check_counters("after pass 0");
      clear_status();

      // two passes back to back; one irq rise for each
      phase = "passes back to back";
      @(negedge core_clk);
      driver_hold_at = pass_last_beat[pass_1];
      auto_check = 1'b1;
      begin
        int passes [$];
        passes.push_back(pass_1);
        passes.push_back(pass_2);
        stream(passes);
      end
      while (driver_index != driver_hold_at || vtx_valid)
        @(negedge core_clk);
      write_configuration(pass_2);
      ahb_write(REG_COMMIT, 32'd1);
      wait_configuration("commit before the last beat of pass 1");
      @(negedge core_clk);
      driver_hold_at = -1;
      rises_before = irq_rises;
      for (int k = 0; k < 2; k++) begin
        wait_irq(100000, "back-to-back pass");
        ahb_read(REG_STATUS, value);
        if (value[3:0] != 4'b0001)
          fail($sformatf("STATUS 0x%08h after a back-to-back pass", value));
        ahb_write(REG_STATUS, 32'h0000_0001);
        wait_fabric_cycles(2);
        if (irq)
          fail("irq still high after PASS_DONE was cleared");
        if (k == 0) begin
          for (int i = 0; i < 40; i++) begin
            @(negedge fabric_clk);
            if (irq)
              break;
          end
          ahb_read(REG_STATUS, value);
          if (value[PASS_DONE] && ready_cycle[pass_2] < 0)
            fail("PASS_DONE set again without a new pass");
        end
      end
      wait_fabric_cycles(400);
      if (irq)
        fail("irq rose again with no new pass");
      @(negedge core_clk);
      check_pass(pass_1);
      check_pass(pass_2);
      auto_check = 1'b0;
      check_counters("after the back-to-back passes");
      if (irq_rises - rises_before != 2)
        fail($sformatf("%0d irq rises for two back-to-back passes", irq_rises - rises_before));

      // COMMIT, an idle cycle, NEAR and COMMIT again. The NEAR write lands at the edge that loads the first set
      // into the crossing, and the second COMMIT comes while that set is unacknowledged. The core must end with
      // the second set once CONFIG_PENDING falls. The acknowledge returns two or three fabric edges after the
      // request, depending on the phase of the clocks, so the sequence starts at eight phases. The first link of
      // the small pass tells the two sets apart, and a core reset then abandons the pass.
      phase = "commits back to back";
      clear_status();
      make_small_stream();
      pass_0 = small_pass_a();
      pass_1 = own_pass(small_first_beat, small_last_beat, pass_config[pass_0][0], pass_config[pass_0][1],
                        pass_config[pass_0][2], 32'h4080_0000);
      no_waits();
      program_pass(pass_0);
      for (int attempt = 0; attempt < 8; attempt++) begin
        bit select [$];
        logic [11:0] addresses [$];
        logic [31:0] values [$];
        int next;
        next = (attempt % 2 == 0) ? pass_1 : pass_0;
        select = '{1'b1, 1'b0, 1'b1, 1'b1};
        addresses = '{REG_COMMIT, 12'd0, REG_NEAR, REG_COMMIT};
        values = '{32'd1, 32'd0, pass_config[next][3], 32'd1};
        phase = $sformatf("commits back to back, phase %0d of 8", attempt);
        wait_fabric_phase((real'(attempt) + 0.5) / 8.0);
        ahb_write_sequence(select, addresses, values, 1'b1);
        wait_configuration(phase);
        @(negedge core_clk);
        link_seen = 1'b0;
        stream_one(next);
        if (attempt == 7) begin
          finish_pass(next);
        end else begin
          check_first_link(next, phase);
          core_reset_pulse(0.3, -1);
          wait_configuration({phase, ", after the core reset"});
          clear_status();
        end
      end
      restore_waits();

      // Status delay of a stray response, from its handshake to the edge that sets STATUS, which is read in every
      // cycle. The responses start at eight phases of the clocks and at 16 points of the crossing's cycle.
      phase = "status delay";
      worst = 0.0;
      for (int i = 0; i < 32; i++) begin
        longint handshake;
        longint start_edge;
        logic [31:0] values [$];
        real delay;
        wait_fabric_phase((real'(i % 8) + 0.5) / 8.0);
        wait_core_cycles(i / 2);
        stray_now(handshake);
        ahb_read_stream(REG_STATUS, 0, 20, start_edge, values);
        delay = -1.0;
        foreach (values[k])
          if (delay < 0.0 && values[k][STRAY_RESPONSE])
            delay = (fabric_edge_time(start_edge + k) - core_edge_time[int'(handshake % 256)]) / fabric_period_ns;
        if (delay < 0.0 || delay > 16.0)
          fail($sformatf("stray response at core edge %0d: STRAY_RESPONSE not set within 16 fabric cycles", handshake));
        if (delay > worst)
          worst = delay;
        check_counters(phase);
        clear_status();
      end
      note($sformatf("status delay: at most %0.2f fabric cycles from a stray response to STATUS", worst));

      // events at the edges of a core reset
      phase = "core reset edges";
      pass_0 = make_short_pass();
      no_waits();
      program_pass(pass_0);
      status_at_core_reset_edges(pass_0);
      restore_waits();
    endtask

    // a triangle that only the given face accepts, on the tiles c0..c1 by r0..r1; each vertex sits at a tile
    // centre one unit out along the face's axis
    function void append_face_triangle(int face, int c0, int c1, int r0, int r1, int primitive_index, bit last);
      int columns [3];
      int rows [3];
      columns = '{c0, c1, c0};
      rows = '{r0, r0, r1};
      for (int j = 0; j < 3; j++) begin
        real coordinate [3];
        real u;
        real v;
        u = (real'(columns[j]) - 7.5) / 8.0;
        v = (real'(rows[j]) - 7.5) / 8.0;
        coordinate[face / 2] = (face % 2 == 1) ? -1.0 : 1.0;
        coordinate[u_axis(face)] = u_negated(face) ? -u : u;
        coordinate[v_axis(face)] = v_negated(face) ? -v : v;
        void'(append_beat(make_beat(coordinate[0], coordinate[1], coordinate[2], primitive_index, last && j == 2)));
      end
    endfunction

    // Each face fills a block of its own for the given number of rounds, faces in turn, so that its lists stay
    // in step. The blocks sit at corners and edges, so that both values of every column and row bit occur
    // among the faces.
    int block_column [6] = '{0, 12, 4, 8, 12, 0};
    int block_row [6] = '{0, 12, 8, 4, 0, 12};

    function void make_block_stream(int rounds, int width, int height, int primitive_base, output int first_beat,
                                    output int last_beat);
      first_beat = beat_total;
      for (int r = 0; r < rounds; r++)
        for (int face = 0; face < 6; face++) begin
          int column;
          int row;
          column = (block_column[face] + width > 16) ? 16 - width : block_column[face];
          row = (block_row[face] + height > 16) ? 16 - height : block_row[face];
          append_face_triangle(face, column, column + width - 1, row, row + height - 1, primitive_base + 8 * r + face,
                               r == rounds - 1 && face == 5);
        end
      last_beat = beat_total - 1;
    endfunction

    // Each face keeps 31 lists in step: rows 0 and 1 of columns 0 to 14, then the tile of column 15 in row 0.
    // With 31 lines open and one free, the link wave takes the free line with its first link, and every
    // later link of the wave waits for a spare with no free line.
    function void make_lockstep_stream(int rounds, int primitive_base, output int first_beat, output int last_beat);
      first_beat = beat_total;
      for (int r = 0; r < rounds; r++)
        for (int face = 0; face < 6; face++) begin
          append_face_triangle(face, 0, 14, 0, 1, primitive_base + 16 * r + 2 * face, 1'b0);
          append_face_triangle(face, 15, 15, 0, 0, primitive_base + 16 * r + 2 * face + 1, r == rounds - 1 && face == 5);
        end
      last_beat = beat_total - 1;
    endfunction

    task test_line_pressure();
      int first;
      int last;
      int exhaust_pass;
      int lockstep_pass;
      bring_up();

      // An empty pool. Each face keeps 32 lists in step on its 32 lines, so every rollover is in place and
      // every line takes a truncated list at the link wave. Each list then drops nine more entries.
      phase = "exhaustion on every line of every face";
      make_block_stream(40, 8, 4, 32'h0001_0000, first, last);
      exhaust_pass = own_pass(first, last, 32'h0300_0000, 32'h0310_0000, 32'h0310_0000, 32'h3F00_0000);
      program_pass(exhaust_pass);
      stream_one(exhaust_pass);
      wait_end_of_pass(exhaust_pass);

      // the sweep under backpressure, with all six faces staging terminators
      fairness_base = pass_config[exhaust_pass][0];
      fairness_writes = 0;
      fairness_worst = 0;
      foreach (fairness_passed[f])
        fairness_passed[f] = 0;
      fairness_limit = 17;
      fairness_window = 240;
      no_waits();
      fixed_waits = 1'b1;
      aw_wait_max = 5;
      fairness_watch = 1'b1;
      for (int i = 0; i < 20000 && fairness_watch; i++)
        @(negedge core_clk);
      if (fairness_watch)
        fail($sformatf("eviction order: only %0d sweep writes seen", fairness_writes));
      fixed_waits = 1'b0;
      restore_waits();
      finish_pass(exhaust_pass);
      note($sformatf("sweep under backpressure: a face waited through at most %0d writes of %0d", fairness_worst,
                     fairness_writes));
      if (pass_truncated[exhaust_pass] != 192)
        fail($sformatf("%0d truncated lists, 192 planned", pass_truncated[exhaust_pass]));

      phase = "link waits with every line taken";
      make_lockstep_stream(32, 32'h0002_0000, first, last);
      lockstep_pass = own_pass(first, last, 32'h0200_0000, 32'h0210_0000, 32'h0210_8000, 32'h3F00_0000);
      run_pass(lockstep_pass);

      test_empty_victim();
      test_rollover_held();
      test_link_grant_waits();
    endtask

    // On face 2, 31 lists take one line each and list A the last line. A's eighth entry rolls it over in place
    // to an empty line at segment 1. Misses on the 32 lists of rows 2 and 3 then close every line once as a
    // victim, A's empty line among them, so A's tail must come back as its segment 1 and the terminator lands
    // on entry 8.
    task test_empty_victim();
      int first;
      int last;
      int victim_pass;
      int list_a;
      logic [31:0] address;
      logic [31:0] value;
      longint written;
      phase = "empty line closed as a victim";
      first = beat_total;
      append_face_triangle(2, 0, 15, 0, 0, 32'h0005_0000, 1'b0);
      append_face_triangle(2, 0, 14, 1, 1, 32'h0005_0001, 1'b0);
      for (int i = 0; i < 8; i++)
        append_face_triangle(2, 15, 15, 1, 1, 32'h0005_0010 + i, 1'b0);
      append_face_triangle(2, 0, 15, 2, 3, 32'h0005_0020, 1'b1);
      last = beat_total - 1;
      victim_pass = own_pass(first, last, 32'h0400_0000, 32'h0410_0000, 32'h0410_8000, 32'h3F00_0000);
      list_a = 2 * 256 + 16 + 15;
      if (reference_count[list_a] != 8)
        fail($sformatf("list %0d has %0d entries in the reference, 8 planned", list_a, reference_count[list_a]));
      run_pass(victim_pass);
      address = pass_config[victim_pass][0] + 32'(128 * list_a + 32);
      if (!u_slave.read_word(address, attempt_epoch[victim_pass], value, written) || value != TERMINATOR)
        fail($sformatf("list %0d: no terminator at entry 8 (0x%08h)", list_a, address));
    endtask

    // On face 4 all 32 lines hold seven entries. With awready held low, the terminators of the other faces fill
    // the write master, and an in-place rollover fills the face's staging register. Two lists then fill their
    // segments in consecutive appends. The first takes the eviction reader, and the second must wait until
    // the reader is free again, which needs awready.
    task test_rollover_held();
      int first;
      int last;
      int held_pass;
      int held_beat;
      phase = "in-place rollovers with awready held low";
      first = beat_total;
      for (int round = 0; round < 7; round++)
        append_face_triangle(4, 0, 15, 0, 1, 32'h0006_0000 + round, 1'b0);
      held_beat = beat_total;
      append_face_triangle(4, 8, 8, 1, 1, 32'h0006_0010, 1'b0);
      append_face_triangle(4, 4, 5, 0, 0, 32'h0006_0020, 1'b1);
      last = beat_total - 1;
      held_pass = own_pass(first, last, 32'h0500_0000, 32'h0510_0000, 32'h0510_8000, 32'h3F00_0000);

      program_pass(held_pass);
      @(negedge core_clk);
      driver_hold_at = held_beat;
      stream_one(held_pass);
      while (driver_index != held_beat || vtx_valid)
        @(negedge core_clk);
      wait_core_cycles(40);
      aw_hold = 1'b1;
      driver_hold_at = -1;
      wait_end_of_pass(held_pass);
      wait_core_cycles(200);
      aw_hold = 1'b0;
      finish_pass(held_pass);
    endtask

    // six faces in turn with 30 lists each, whose link waves meet rolled-over lines that wait for the reader. Before
    // row R3-5 of the design review a link here waited for its spare with no free line while the reader had to stay
    // idle; since every face that asks is granted in the same cycle, no link waits for a spare
    task test_link_grant_waits();
      int first;
      int last;
      int grant_pass;
      phase = "link waves of six faces with lines waiting to leave";
      make_block_stream(31, 10, 3, 32'h000C_0000, first, last);
      grant_pass = own_pass(first, last, 32'h0700_0000, 32'h0710_0000, 32'h0710_8000, 32'h3F00_0000);
      run_pass(grant_pass);
    endtask

    // every vertex at the origin, which is behind every face
    function void append_origin_triangle(int primitive_index, bit last);
      for (int j = 0; j < 3; j++)
        void'(append_beat(make_beat(0.0, 0.0, 0.0, primitive_index, last && j == 2)));
    endfunction

    // A triangle around the direction (1, 1, 1), or (-1, -1, -1) when negative, that covers a block of size by size
    // tiles in the corner of each of the three faces that it faces. Size 16 gives a triangle through the origin
    // instead, which every face widens to all 256 tiles.
    function void append_corner_triangle(int size, bit negative, int primitive_index, bit last);
      real near_one;
      real sign;
      real coordinate [3][3];
      sign = negative ? -1.0 : 1.0;
      near_one = 1.0 - (real'(size) - 0.5) / 8.0;
      coordinate = '{'{1.0, near_one, 1.0}, '{1.0, 1.0, near_one}, '{near_one, 1.0, 1.0}};
      if (size == 16)
        coordinate = '{'{0.0, 0.0, 0.0}, '{1.0, 1.0, 1.0}, '{-1.0, -1.0, -1.0}};
      for (int j = 0; j < 3; j++)
        void'(append_beat(make_beat(sign * coordinate[j][0], sign * coordinate[j][1], sign * coordinate[j][2],
                                    primitive_index, last && j == 2)));
    endfunction

    // One pass at NEAR 0.01 from a pool of exactly 18 chunks more than the lists take, so that a grant lost by a
    // face truncates a list. Over the window of triangles, the cycles per triangle at intake are divided by the
    // entries that each busy face takes per triangle, and the line fills on the bus give the cycles per entry of
    // each busy face wherever lines fill.
    task lockstep_pass(input string what, input int first_beat, input int last_beat, input int window_first,
                       input int window_last, input bit [5:0] faces, output real triangle_interval,
                       output real intake_interval, output real fill_interval, output bit filled);
      int p;
      int low;
      int high;
      longint entries;
      longint span;
      longint appends;
      string why;
      phase = what;
      p = own_pass(first_beat, last_beat, 32'h0600_0000, 32'h0610_0000, 32'h0618_0000, float_bits(0.01));
      pass_config[p][2] -= 32'(128 * (pool_margin(p) - 18));
      low = int'(beats[first_beat + 3 * window_first + 2][119:96]);
      high = int'(beats[first_beat + 3 * window_last + 2][119:96]);
      entries = 0;
      for (int n = 0; n < LISTS; n++) begin
        int offset;
        offset = list_offset[p][n];
        if (!faces[n / 256]) begin
          if (expect_words[offset] != 0)
            fail($sformatf("%s: list %0d of a face that should stay idle has entries", what, n));
          continue;
        end
        for (int i = 0; i < int'(expect_words[offset]); i++)
          if (int'(expect_words[offset + 1 + i][23:0]) >= low && int'(expect_words[offset + 1 + i][23:0]) <= high)
            entries++;
      end

      run_measured_pass(p, low, high);

      triangle_interval = real'(third_cycle[window_last] - third_cycle[window_first - 1])
                          / real'(window_last - window_first + 1);
      intake_interval = triangle_interval * real'($countones(faces)) * real'(window_last - window_first + 1)
                        / real'(entries);
      filled = fill_span(p, faces, span, appends, why);
      fill_interval = filled ? real'(span) / real'(appends) : 0.0;
      if (filled)
        note($sformatf("%s: %0.3f cycles per triangle, %0.3f cycles per entry at intake, %0.3f from line fills",
                       what, triangle_interval, intake_interval, fill_interval));
      else
        note($sformatf("%s: %0.3f cycles per triangle, %0.3f cycles per entry at intake, no line fills",
                       what, triangle_interval, intake_interval));
    endtask

    // Lists of one face that reach entry 30 in consecutive cycles each need a pool chunk for the link at once. Three
    // lists of +Z take 700 triangles, and 16 lists of -X 128, which intake and the face must carry at one triangle
    // per three cycles and one entry per cycle. The 18 lists of -Y are the most that a face keeps at one entry per
    // cycle, because every rollover of the wave needs a free line and the reader frees one every four cycles.
    task test_lockstep();
      int first;
      int last;
      real triangle_interval;
      real intake_interval;
      real fill_interval;
      bit filled;
      bring_up();

      first = beat_total;
      for (int t = 0; t < 700; t++)
        append_face_triangle(4, 5, 7, 2, 2, 32'h0007_0000 + t, 1'b0);
      append_origin_triangle(32'h0007_0000 + 700, 1'b1);
      last = beat_total - 1;
      lockstep_pass("three lists of +Z", first, last, 400, 699, 6'b01_0000, triangle_interval, intake_interval,
                    fill_interval, filled);
      if (!filled || triangle_interval > 3.0 || fill_interval > 1.0)
        fail($sformatf("three lists of +Z: %0.3f cycles per triangle over the last 300 triangles, %0.3f cycles per entry",
                       triangle_interval, fill_interval));

      first = beat_total;
      for (int t = 0; t < 128; t++)
        append_face_triangle(1, 6, 9, 6, 9, 32'h0008_0000 + t, t == 127);
      last = beat_total - 1;
      lockstep_pass("16 lists of -X", first, last, 32, 127, 6'b00_0010, triangle_interval, intake_interval,
                    fill_interval, filled);
      if (!filled || intake_interval > 1.0 || fill_interval > 1.0)
        fail($sformatf("16 lists of -X: %0.3f cycles per entry at intake, %0.3f from line fills", intake_interval,
                       fill_interval));

      first = beat_total;
      for (int t = 0; t < 100; t++)
        append_face_triangle(3, 10, 15, 0, 2, 32'h0008_1000 + t, t == 99);
      last = beat_total - 1;
      lockstep_pass("18 lists of -Y", first, last, 25, 99, 6'b00_1000, triangle_interval, intake_interval,
                    fill_interval, filled);
      if (!filled || intake_interval > 1.0 || fill_interval > 1.0)
        fail($sformatf("18 lists of -Y: %0.3f cycles per entry at intake, %0.3f from line fills", intake_interval,
                       fill_interval));

      lockstep_six_faces();
      test_spare_order();

      if ($test$plusargs("sweep"))
        lockstep_sweep();
    endtask

    // A triangle with vertices (far, near, near), (near, far, near) and (near, near, far), or their negatives, covers a
    // block of tiles in one corner of the three faces that it faces and is behind the near plane of the other three.
    function void append_corner_block(real far, real near, bit negative, int primitive_index);
      real sign;
      sign = negative ? -1.0 : 1.0;
      void'(append_beat(make_beat(sign * far, sign * near, sign * near, primitive_index, 1'b0)));
      void'(append_beat(make_beat(sign * near, sign * far, sign * near, primitive_index, 1'b0)));
      void'(append_beat(make_beat(sign * near, sign * near, sign * far, primitive_index, 1'b0)));
    endfunction

    // Lists of all six faces in lockstep reach their link slots together, and each face must be served as when it is
    // alone: one entry per face per cycle. Triangles A and B alternate, each covering a block in one corner of three
    // faces, so every face takes 9 (vertices at 10 and 7) or 16 (10 and 6) entries for every two triangles, more than
    // one entry per cycle at three cycles per triangle, and the walkers set the pace.
    task lockstep_six_faces();
      real nears [2] = '{7.0, 6.0};
      int lists [2] = '{9, 16};
      int first;
      int last;
      real triangle_interval;
      real intake_interval;
      real fill_interval;
      bit filled;
      string what;

      foreach (nears[k]) begin
        first = beat_total;
        for (int t = 0; t < 420; t++)
          append_corner_block(10.0, nears[k], t % 2 == 1, 32'h000D_0000 + 4096 * k + t);
        append_origin_triangle(32'h000D_0000 + 4096 * k + 420, 1'b1);
        last = beat_total - 1;
        what = $sformatf("%0d lists on each of six faces", lists[k]);
        lockstep_pass(what, first, last, 120, 419, 6'h3F, triangle_interval, intake_interval, fill_interval, filled);
        if (!filled || intake_interval > 1.0 || fill_interval > 1.0)
          fail($sformatf("%s: %0.3f cycles per entry at intake, %0.3f from line fills", what, intake_interval,
                         fill_interval));
      end
    endtask

    // Triangle A covers 18 tiles of +X, 16 of +Y and 18 of +Z, and B, its mirror image, as many of -X, -Y and -Z.
    // Every face takes nine entries per triangle, so one entry per face per cycle is nine cycles per triangle.
    function void append_uneven_pairs(int count, int primitive_base);
      real vertex [3][3] = '{'{10.0, 3.46, 7.25}, '{5.93, 10.0, 5.45}, '{7.19, 2.96, 10.0}};
      real sign;
      for (int t = 0; t < count; t++) begin
        sign = (t % 2 == 1) ? -1.0 : 1.0;
        for (int j = 0; j < 3; j++)
          void'(append_beat(make_beat(sign * vertex[j][0], sign * vertex[j][1], sign * vertex[j][2],
                                      primitive_base + t, 1'b0)));
      end
    endfunction

    // One pass of bursts of uneven corner pairs from a pool of 4,096 chunks, the source idle after each burst. Idle
    // gaps start the walks of the two face groups a few cycles apart, so that the rollover waves of their 18-list
    // faces overlap. Each burst but the first is timed at intake from triangle 3 * SKEW_DEPTH + 2, once the skew
    // queues have filled, to its second-to-last triangle.
    task uneven_burst_pass(input string what, input int bursts, input int size, input int idle,
                           input int primitive_base, input int skew_depth, output real mean, output real worst);
      int first;
      int last;
      int p;
      int low;
      int high;
      longint cycles;
      longint triangles;
      real interval;
      phase = what;
      first = beat_total;
      append_uneven_pairs(bursts * size, primitive_base);
      append_origin_triangle(primitive_base + bursts * size, 1'b1);
      last = beat_total - 1;
      p = own_pass(first, last, 32'h0700_0000, 32'h0710_0000, 32'h0718_0000, float_bits(0.01));
      program_pass(p);
      @(negedge core_clk);
      driver_hold_at = (idle > 0) ? first + 3 * size : -1;
      stream_one(p);
      for (int b = 1; b <= bursts && idle > 0; b++) begin
        while (driver_index != driver_hold_at || vtx_valid)
          @(negedge core_clk);
        wait_core_cycles(idle);
        driver_hold_at = (b < bursts) ? first + 3 * size * (b + 1) : -1;
      end
      finish_pass(p);

      cycles = 0;
      triangles = 0;
      worst = 0.0;
      for (int b = (bursts > 1) ? 1 : 0; b < bursts; b++) begin
        low = b * size + ((bursts > 1) ? 3 * skew_depth + 2 : 120);
        high = b * size + size - ((bursts > 1) ? 2 : 6);
        interval = real'(third_cycle[high] - third_cycle[low]) / real'(high - low);
        if (interval > worst)
          worst = interval;
        cycles += third_cycle[high] - third_cycle[low];
        triangles += high - low;
      end
      mean = real'(cycles) / real'(triangles);
      note($sformatf("%s: %0.4f cycles per triangle at intake, worst burst %0.4f", what, mean, worst));
      if (worst > 9.0)
        fail($sformatf("%s: %0.4f cycles per triangle at intake, worst burst %0.4f, more than one entry per face per cycle",
                       what, mean, worst));
    endtask

    task test_lockstep_bursts();
      int skew_depth;
      real mean;
      real worst;
      if (!$value$plusargs("skew_depth=%d", skew_depth))
        skew_depth = 4;
      bring_up();
      uneven_burst_pass("uneven corner pairs, one stream", 1, 420, 0, 32'h000F_0000, skew_depth, mean, worst);
      uneven_burst_pass("uneven corner pairs, 12 bursts of 60", 12, 60, 400, 32'h000F_1000, skew_depth, mean, worst);
      uneven_burst_pass("uneven corner pairs, 8 bursts of 200", 8, 200, 1500, 32'h000F_2000, skew_depth, mean, worst);
    endtask

    // On each face, one triangle on the middle tile of a row of five and then 70 triangles on the row, faces in
    // turn. The middle list is one entry ahead, so the other four reach their link slots in cycles n, n + 1, n + 3
    // and n + 4 of one walk, and the face takes four spares in five cycles while grants refill its backlog. The
    // links must take four different chunks.
    task test_spare_order();
      int first;
      int last;
      int order_pass;
      phase = "links two cycles apart";
      first = beat_total;
      for (int face = 0; face < 6; face++)
        append_face_triangle(face, 7, 7, 4, 4, 32'h0010_0000 + face, 1'b0);
      for (int r = 0; r < 70; r++)
        for (int face = 0; face < 6; face++)
          append_face_triangle(face, 5, 9, 4, 4, 32'h0010_0100 + 8 * r + face, r == 69 && face == 5);
      last = beat_total - 1;
      order_pass = own_pass(first, last, 32'h0800_0000, 32'h0810_0000, 32'h0818_0000, 32'h3F00_0000);
      run_pass(order_pass);
    endtask

    // The block stream with faces in turn gives each face 18 entries every six triangles, so every face must keep one
    // entry per cycle with 18 lists, as one face alone does, while the rollover waves of the six faces overlap.
    task test_lockstep_in_turn();
      int first;
      int last;
      real triangle_interval;
      real intake_interval;
      real fill_interval;
      bit filled;
      string what;
      bring_up();
      make_block_stream(100, 6, 3, 32'h000E_0000, first, last);
      what = "18 lists on each of six faces in turn";
      lockstep_pass(what, first, last, 150, 599, 6'h3F, triangle_interval, intake_interval, fill_interval, filled);
      if (!filled || intake_interval > 1.0 || fill_interval > 1.0)
        fail($sformatf("%s: %0.3f cycles per entry at intake, %0.3f from line fills", what, intake_interval,
                       fill_interval));
    endtask

    // Each face in turn takes a triangle on a block of 6 by 3 tiles near its centre, from a pool of 4,096 chunks.
    // Every list has an open line long before triangle 120, so from there each face must take one entry per cycle
    // through the first rollover wave of the pass that finds no free line. Two passes of the same stream, since
    // each pass begins short of free lines again.
    task test_lockstep_first_shortage();
      real vertex [6][3][3] = '{'{'{10.0, 1.875, 4.375}, '{10.0, 1.875, -1.875}, '{10.0, -0.625, 4.375}},
                                '{'{-10.0, 1.875, -4.375}, '{-10.0, 1.875, 1.875}, '{-10.0, -0.625, -4.375}},
                                '{'{-4.375, 10.0, -1.875}, '{1.875, 10.0, -1.875}, '{-4.375, 10.0, 0.625}},
                                '{'{-4.375, -10.0, 1.875}, '{1.875, -10.0, 1.875}, '{-4.375, -10.0, -0.625}},
                                '{'{-4.375, 1.875, 10.0}, '{1.875, 1.875, 10.0}, '{-4.375, -0.625, 10.0}},
                                '{'{4.375, 1.875, -10.0}, '{-1.875, 1.875, -10.0}, '{4.375, -0.625, -10.0}}};
      int first;
      int last;
      int p;
      real interval;
      string what;
      bring_up();
      for (int k = 0; k < 2; k++) begin
        what = $sformatf("18 lists on each of six faces in turn, pass %0d from the first rollovers", k + 1);
        phase = what;
        first = beat_total;
        for (int t = 0; t < 420; t++)
          for (int j = 0; j < 3; j++)
            void'(append_beat(make_beat(vertex[t % 6][j][0], vertex[t % 6][j][1], vertex[t % 6][j][2],
                                        32'h0011_0000 + 4096 * k + t, 1'b0)));
        append_origin_triangle(32'h0011_0000 + 4096 * k + 420, 1'b1);
        last = beat_total - 1;
        p = own_pass(first, last, 32'h0600_0000, 32'h0610_0000, 32'h0618_0000, float_bits(0.01));
        run_pass(p);
        interval = real'(third_cycle[414] - third_cycle[120]) / 294.0;
        note($sformatf("%s: %0.4f cycles per triangle from triangle 120 to 414", what, interval));
        if (interval > 3.0)
          fail($sformatf("%s: %0.4f cycles per triangle from triangle 120 to 414, more than one entry per face per cycle",
                         what, interval));
      end
    endtask

    // Misses on -Z while its reader evicts the rollover waves of 15 lists in lockstep: four triangles on a block of 5
    // by 3 tiles, then one on a tile of its own, 120 times. A miss may open a line in every cycle in which the reader
    // holds no line that is already free, also between two evictions, and the stream keeps 18.65 cycles per triangle
    // on commit 8729d77. A miss that waits until the reader is idle gives 19.16.
    task test_miss_during_eviction();
      int first;
      int last;
      int p;
      int triangles;
      real interval;
      string what;
      bring_up();
      what = "misses on -Z during evictions";
      phase = what;
      first = beat_total;
      triangles = 0;
      for (int r = 0; r < 120; r++) begin
        for (int k = 0; k < 4; k++) begin
          append_face_triangle(5, 0, 4, 0, 2, 32'h0012_0000 + 8 * r + k, 1'b0);
          triangles++;
        end
        append_face_triangle(5, 8 + r % 8, 8 + r % 8, r / 8, r / 8, 32'h0012_0000 + 8 * r + 7, r == 119);
        triangles++;
      end
      last = beat_total - 1;
      p = own_pass(first, last, 32'h0600_0000, 32'h0610_0000, 32'h0618_0000, float_bits(0.01));
      run_pass(p);
      interval = real'(third_cycle[triangles - 1] - third_cycle[8]) / real'(triangles - 9);
      note($sformatf("%s: %0.4f cycles per triangle", what, interval));
      if (interval > 18.9)
        fail($sformatf("%s: %0.4f cycles per triangle, above 18.9", what, interval));
    endtask

    // Blocks of growing size on +Z alone, then on all six faces, from a pair of corner triangles and from the block
    // stream with faces in turn. Beyond 32 lists every append misses, and fewer triangles keep the run short.
    task lockstep_sweep();
      int widths [12] = '{1, 2, 3, 4, 3, 4, 4, 4, 4, 6, 8, 16};
      int heights [12] = '{1, 2, 3, 4, 6, 5, 6, 7, 8, 6, 8, 16};
      int sizes [8] = '{1, 2, 3, 4, 5, 6, 8, 16};
      int block_widths [3] = '{6, 5, 8};
      int block_heights [3] = '{3, 4, 4};
      int first;
      int last;
      int triangles;
      real triangle_interval;
      real intake_interval;
      real fill_interval;
      bit filled;

      foreach (widths[k]) begin
        triangles = (widths[k] * heights[k] <= 32) ? 160 : (widths[k] == 16) ? 32 : 48;
        first = beat_total;
        for (int t = 0; t < triangles; t++)
          append_face_triangle(4, 0, widths[k] - 1, 0, heights[k] - 1, 32'h0009_0000 + 4096 * k + t,
                               t == triangles - 1);
        last = beat_total - 1;
        lockstep_pass($sformatf("+Z, %0d by %0d", widths[k], heights[k]), first, last, triangles / 4, triangles - 1,
                      6'b01_0000, triangle_interval, intake_interval, fill_interval, filled);
      end

      foreach (sizes[k]) begin
        triangles = (sizes[k] * sizes[k] <= 32) ? 200 : (sizes[k] == 16) ? 32 : 64;
        first = beat_total;
        for (int t = 0; t < triangles; t++)
          append_corner_triangle(sizes[k], t % 2 == 1, 32'h000A_0000 + 4096 * k + t, t == triangles - 1);
        last = beat_total - 1;
        lockstep_pass($sformatf("six faces, %0d by %0d from corner triangles", sizes[k], sizes[k]), first, last,
                      triangles / 4, triangles - 1, 6'h3F, triangle_interval, intake_interval, fill_interval, filled);
      end

      foreach (block_widths[k]) begin
        make_block_stream(100, block_widths[k], block_heights[k], 32'h000B_0000 + 4096 * k, first, last);
        lockstep_pass($sformatf("six faces, %0d by %0d in turn", block_widths[k], block_heights[k]), first, last, 150,
                      599, 6'h3F, triangle_interval, intake_interval, fill_interval, filled);
      end
    endtask

    // A bus error on a write at each position of the 16-deep outstanding window, each after a core reset so that
    // it is the first failing address. Two configurations, complementary in address bits 31 to 18, alternate
    // across the rounds. Each round asks for a value of one of bits 17 to 5 that its position has not yet
    // reported, and BUS_ERROR_ADDR must give back the whole address. Bit 6 comes from the third rollover wave
    // of the stream, bit 5 from the second. The rounds must report both values of bits 31 to 5 at every position.
    task test_bus_errors();
      int first;
      int last;
      int pass_x;
      int pass_y;
      int current;
      int rounds;
      int reported;
      bit seen [16][32][2];
      int wish_bit [$];
      bit wish_value [$];
      logic [31:0] value;
      bring_up();
      foreach (seen[slot, b, v])
        seen[slot][b][v] = 1'b0;

      // the segment bits change only from one rollover wave to the next, so they are asked for first
      wish_bit = '{6, 5, 6, 5};
      wish_value = '{1, 1, 0, 0};
      for (int b = 17; b > 6; b--) begin
        wish_bit.push_back(b);
        wish_value.push_back(1'b1);
        wish_bit.push_back(b);
        wish_value.push_back(1'b0);
      end
      if (!$value$plusargs("rounds=%d", rounds))
        rounds = 96;
      make_block_stream(40, 4, 4, 32'h0003_0000, first, last);
      pass_x = own_pass(first, last, 32'h5554_0000, 32'h5558_0000, 32'h5558_8000, 32'h3F00_0000);
      pass_y = own_pass(first, last, 32'hAAA8_0000, 32'hAAAC_0000, 32'hAAAC_8000, 32'h3F00_0000);
      phase = "traffic";
      program_pass(pass_x);
      stream_one(pass_x);
      current = pass_x;

      for (int round = 0; round < rounds; round++) begin
        int slot;
        int wanted;
        int target_bit;
        logic target_value;
        longint start;
        slot = round % 16;
        wanted = ((round / 16) % 2 == 0) ? pass_x : pass_y;
        phase = $sformatf("bus error at window position %0d, round %0d", slot, round);
        if (wanted != current) begin
          write_configuration(wanted);
          ahb_write(REG_COMMIT, 32'd1);
          wait_configuration("configuration for the bus errors");
          current = wanted;
        end
        target_bit = -1;
        target_value = 1'b0;
        foreach (wish_bit[i])
          if (target_bit < 0 && !seen[slot][wish_bit[i]][wish_value[i]]) begin
            target_bit = wish_bit[i];
            target_value = wish_value[i];
          end

        core_reset_pulse(0.3, wanted);
        @(negedge core_clk);
        error_slot = slot;
        error_after = 17;
        error_bit = target_bit;
        error_value = target_value;
        error_patience = 24;
        error_arm = ~error_arm;
        start = core_cycle;
        while (u_slave.b_error_count == 0 && core_cycle < start + 20000)
          @(negedge core_clk);
        if (u_slave.b_error_count == 0) begin
          fail($sformatf("no error response within 20000 cycles (%0d writes)", u_slave.write_count));
          return;
        end
        for (int i = 0; i < 100; i++) begin
          ahb_read(REG_BUS_ERROR_COUNT, value);
          if (value != 0)
            break;
        end
        if (value != 32'd1)
          fail($sformatf("BUS_ERROR_COUNT 0x%08h after one error response", value));
        ahb_expect(REG_BUS_ERROR_ADDR, u_slave.first_error_address,
                   $sformatf("error on write %0d", u_slave.targeted_write));
        for (int b = 5; b < 32; b++)
          seen[slot][b][u_slave.first_error_address[b]] = 1'b1;
      end

      reported = 0;
      foreach (seen[slot, b, v])
        reported += seen[slot][b][v];
      note($sformatf("bus errors: %0d of %0d address bit values reported over the 16 window positions", reported,
                     16 * 27 * 2));
      if (reported != 16 * 27 * 2)
        fail($sformatf("bus errors: only %0d of %0d address bit values reported in %0d rounds", reported, 16 * 27 * 2,
                       rounds));

      // the pass once more in full, with no error
      phase = "pass after the bus errors";
      error_slot = -1;
      core_reset_pulse(0.3, current);
      wait_configuration("after the bus errors");
      clear_status();
      finish_pass(current);
    endtask

  endclass

  Bench bench;

  // run; tests separated by commas run one after the other, so that two can share one of the bench's runs
  string test_list [$];

  function automatic void split_tests(string text);
    int start;
    start = 0;
    for (int i = 0; i <= text.len(); i++)
      if (i == text.len() || text[i] == ",") begin
        test_list.push_back(text.substr(start, i - 1));
        start = i + 1;
      end
  endfunction

  function automatic void set_options(string name);
    case (name)
      "directed":        begin case_name = "directed"; gap_percent = 10; aw_wait_max = 2; w_wait_max = 2; b_wait_max = 4; end
      "random":          begin
                           case_name = "random";
                           gap_percent = int'(random_below(40));
                           aw_wait_max = int'(random_below(4));
                           w_wait_max = int'(random_below(4));
                           b_wait_max = int'(random_below(9));
                         end
      "workload":        begin case_name = "workload"; gap_percent = 0; aw_wait_max = 0; w_wait_max = 0; b_wait_max = 0; end
      "rollover":        begin case_name = "rollover"; gap_percent = 5; aw_wait_max = 1; w_wait_max = 1; b_wait_max = 3; end
      "exhaust":         begin case_name = "exhaust"; gap_percent = 10; aw_wait_max = 2; w_wait_max = 2; b_wait_max = 4; end
      "core_reset":      begin case_name = "reset"; gap_percent = 10; aw_wait_max = 2; w_wait_max = 2; b_wait_max = 4; end
      "fabric_reset":    begin case_name = "reset"; gap_percent = 10; aw_wait_max = 2; w_wait_max = 2; b_wait_max = 4; end
      "resets_together": begin case_name = "reset"; gap_percent = 20; aw_wait_max = 1; w_wait_max = 1; b_wait_max = 2; end
      "status":          begin case_name = "reset"; gap_percent = 10; aw_wait_max = 1; w_wait_max = 1; b_wait_max = 2; end
      "bus_errors":      begin case_name = "none"; gap_percent = 0; aw_wait_max = 1; w_wait_max = 1; b_wait_max = 6; end
      "line_pressure":   begin case_name = "none"; gap_percent = 0; aw_wait_max = 0; w_wait_max = 0; b_wait_max = 2; end
      "lockstep":        begin case_name = "none"; gap_percent = 0; aw_wait_max = 0; w_wait_max = 0; b_wait_max = 3; end
      "lockstep_in_turn": begin case_name = "none"; gap_percent = 0; aw_wait_max = 0; w_wait_max = 0; b_wait_max = 3; end
      "lockstep_bursts": begin case_name = "none"; gap_percent = 0; aw_wait_max = 0; w_wait_max = 0; b_wait_max = 0; end
      "miss_during_eviction": begin case_name = "none"; gap_percent = 0; aw_wait_max = 0; w_wait_max = 0; b_wait_max = 0; end
      "lockstep_first_shortage": begin
                           case_name = "none"; gap_percent = 0; aw_wait_max = 0; w_wait_max = 0; b_wait_max = 0;
                         end
      default:           fail($sformatf("unknown test %s", name));
    endcase
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("gap=%d", gap_percent));
    void'($value$plusargs("aw_wait=%d", aw_wait_max));
    void'($value$plusargs("w_wait=%d", w_wait_max));
    void'($value$plusargs("b_wait=%d", b_wait_max));
  endfunction

  initial begin
    string tests;
    if (!$value$plusargs("test=%s", tests))
      tests = "directed";
    split_tests(tests);
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    sequence_random = seed * 32'h2545_F491 + 32'h6C07_8965;
    source_random = seed * 32'h9E37_79B9 + 32'h1234_5679;
    fixed_waits = 1'b0;
    aw_hold = 1'b0;
    error_write_1 = -1;
    error_write_2 = -1;
    error_arm = 1'b0;
    error_slot = -1;
    error_after = 0;
    error_bit = -1;
    error_value = 1'b0;
    error_patience = 0;
    stray_request = 1'b0;
    beat_total = 0;
    expect_total = 0;
    pass_total = 0;
    bench = new;

    foreach (test_list[i]) begin
      test_name = test_list[i];
      set_options(test_name);
      $display("test %s, case %s, seed %0d, gaps %0d%%, waits aw %0d w %0d b %0d, core period %0.4f ns", test_name,
               case_name, seed, gap_percent, aw_wait_max, w_wait_max, b_wait_max, core_period_ns);
      case (test_name)
        "exhaust":         bench.test_exhaust();
        "workload":        bench.test_workload();
        "core_reset":      bench.test_core_reset();
        "fabric_reset":    bench.test_fabric_reset();
        "resets_together": bench.test_resets_together();
        "status":          bench.test_status();
        "line_pressure":   bench.test_line_pressure();
        "lockstep":        bench.test_lockstep();
        "lockstep_in_turn": bench.test_lockstep_in_turn();
        "lockstep_bursts": bench.test_lockstep_bursts();
        "lockstep_first_shortage": bench.test_lockstep_first_shortage();
        "miss_during_eviction": bench.test_miss_during_eviction();
        "rollover":        bench.test_rollover();
        "bus_errors":      bench.test_bus_errors();
        default:           bench.test_case_passes();
      endcase
    end

    if (!failed) begin
      $display("BENCH PASS");
      $finish;
    end
  end

endmodule
