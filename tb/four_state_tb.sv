`timescale 1ns/1ps

module four_state_tb;

  localparam real CORE_PERIOD = 0.9433;
  localparam real FABRIC_PERIOD = 2.5;
  localparam int CORE_RESET_CYCLES = 32;
  localparam int FABRIC_RESET_CYCLES = 16;
  localparam int WATCH_CYCLES = 400;

  logic         core_clk = 1'b0;
  logic         fabric_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         fabric_rst_n = 1'b0;

  logic         vtx_ready;
  logic         axi_awvalid;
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
  logic [255:0] axi_wdata;
  logic [31:0]  axi_wstrb;
  logic         axi_wlast;
  logic         axi_bready;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic         irq;
  logic [287:0] l2_return_out;
  logic [7:0]   scan_out;

  // the two clocks start apart, so that no edges meet
  always #(CORE_PERIOD / 2) core_clk = ~core_clk;

  initial begin
    #0.31;
    forever #(FABRIC_PERIOD / 2) fabric_clk = ~fabric_clk;
  end

  // idle inputs; AXI ready stays low, so that an unknown valid is never cleared by a handshake
  ettringite_bin dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .fabric_clk    (fabric_clk),
    .fabric_rst_n  (fabric_rst_n),
    .vtx_valid     (1'b0),
    .vtx_ready     (vtx_ready),
    .vtx_data      (128'd0),
    .axi_awvalid   (axi_awvalid),
    .axi_awready   (1'b0),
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
    .axi_wready    (1'b0),
    .axi_wdata     (axi_wdata),
    .axi_wstrb     (axi_wstrb),
    .axi_wlast     (axi_wlast),
    .axi_bvalid    (1'b0),
    .axi_bready    (axi_bready),
    .axi_bresp     (2'b00),
    .axi_bid       (4'd0),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (12'd0),
    .ahb_htrans    (2'b00),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd2),
    .ahb_hburst    (3'd0),
    .ahb_hprot     (4'd0),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .irq           (irq),
    .l2_return_in  (288'd0),
    .l2_return_out (l2_return_out),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out)
  );

  // outputs that must be known; address, data and strobes only count with their valid
  logic unknown;
  assign unknown = $isunknown({vtx_ready, axi_awvalid, axi_wvalid, axi_bready, ahb_hreadyout,
                               ahb_hresp, irq, axi_awlen, axi_awsize, axi_awburst, axi_awid,
                               axi_awcache, axi_awprot, axi_awlock, axi_awqos, axi_wlast,
                               l2_return_out, scan_out});

  // the scan outputs are tied to 0 in the RTL and connected only when the chains are stitched
  logic scan_wrong;
  assign scan_wrong = scan_out !== 8'd0;

  logic watching = 1'b0;
  int samples = 0;
  int unknowns = 0;
  string phase = "reset from unknown state";

  task automatic report(input string clock_name);
    string names;
    samples++;
    if (!unknown && !scan_wrong) return;
    unknowns++;
    if (unknowns > 20) return;
    names = "";
    if ($isunknown(vtx_ready)) names = {names, " vtx_ready"};
    if ($isunknown(axi_awvalid)) names = {names, " axi_awvalid"};
    if ($isunknown(axi_wvalid)) names = {names, " axi_wvalid"};
    if ($isunknown(axi_bready)) names = {names, " axi_bready"};
    if ($isunknown(ahb_hreadyout)) names = {names, " ahb_hreadyout"};
    if ($isunknown(ahb_hresp)) names = {names, " ahb_hresp"};
    if ($isunknown(irq)) names = {names, " irq"};
    if ($isunknown({axi_awlen, axi_awsize, axi_awburst, axi_awid, axi_awcache, axi_awprot,
                    axi_awlock, axi_awqos, axi_wlast})) names = {names, " axi_fixed_fields"};
    if ($isunknown(l2_return_out)) names = {names, " l2_return_out"};
    if ($isunknown(scan_out)) names = {names, " scan_out"};
    if (names != "") $display("FAIL %0.1f ns, %s, %s edge: unknown on%s", $realtime, phase, clock_name, names);
    if (scan_wrong && !$isunknown(scan_out))
      $display("FAIL %0.1f ns, %s, %s edge: scan_out is %h, not 0", $realtime, phase, clock_name, scan_out);
  endtask

  always @(negedge core_clk) if (watching) report("core_clk");
  always @(negedge fabric_clk) if (watching) report("fabric_clk");

  // both resets from time zero, each for its minimum length, watched from the first release
  initial begin
    #0.1;
    if (!unknown) begin
      $display("FAIL outputs are known before any clock edge, so the bench does not start from an unknown state");
      unknowns++;
    end
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge core_clk);
        @(negedge core_clk) core_rst_n = 1'b1;
        watching = 1'b1;
      end
      begin
        repeat (FABRIC_RESET_CYCLES) @(posedge fabric_clk);
        @(negedge fabric_clk) fabric_rst_n = 1'b1;
        watching = 1'b1;
      end
    join
    $display("four-state: both resets released at %0.1f ns", $realtime);
    repeat (WATCH_CYCLES) @(posedge core_clk);

    // each reset alone, at its minimum length, with the other domain running
    phase = "core reset alone";
    @(negedge core_clk) core_rst_n = 1'b0;
    repeat (CORE_RESET_CYCLES) @(posedge core_clk);
    @(negedge core_clk) core_rst_n = 1'b1;
    repeat (WATCH_CYCLES) @(posedge core_clk);

    phase = "fabric reset alone";
    @(negedge fabric_clk) fabric_rst_n = 1'b0;
    repeat (FABRIC_RESET_CYCLES) @(posedge fabric_clk);
    @(negedge fabric_clk) fabric_rst_n = 1'b1;
    repeat (WATCH_CYCLES) @(posedge core_clk);

    if (unknowns == 0) begin
      $display("four-state: PASS, %0d samples up to %0.1f ns, none unknown, scan_out 0 at each", samples, $realtime);
    end else begin
      $display("four-state: FAIL, %0d of %0d samples with an unknown output or scan_out not 0", unknowns, samples);
    end
    $finish;
  end

endmodule
