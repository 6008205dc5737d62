module axi_write_master (
  input  logic         clk,
  input  logic         rst,
  input  logic         port_rst,
  input  logic         test_en,

  input  logic         line_valid,
  input  logic [31:5]  line_addr,
  input  logic [255:0] line_data,
  input  logic [31:0]  line_strb,
  output logic         line_ready,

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

  output logic         idle,
  output logic         berror_event,
  output logic [31:5]  berror_addr,
  output logic         stray_event
);

  localparam int OUTSTANDING = 16;

  // output register and skid entry
  logic         awvalid_q;
  logic         wvalid_q;
  logic [31:5]  out_addr_q;
  logic [255:0] out_data_q;
  logic [31:0]  out_strb_q;
  logic         skid_valid_q;
  logic [31:5]  skid_addr_q;
  logic [255:0] skid_data_q;
  logic [31:0]  skid_strb_q;

  // outstanding write addresses, oldest first
  logic [31:5]  pending_addr [OUTSTANDING];
  logic [3:0]   write_pointer_q;
  logic [3:0]   read_pointer_q;
  logic [4:0]   outstanding_q;

  logic         berror_event_q;
  logic         stray_event_q;
  logic [31:5]  berror_addr_q;

  logic         out_free;
  logic         room;
  logic         line_accept;
  logic         load_out;
  logic         load_skid;
  logic         aw_done;
  logic         b_done;
  logic         pop;
  logic         error_pop;
  logic         unused_okay_bit;
  logic         out_clk;
  logic         skid_clk;
  logic         berror_clk;

  // handshakes
  assign out_free    = (~awvalid_q | axi_awready) & (~wvalid_q | axi_wready);
  assign room        = ({1'b0, outstanding_q} + {5'd0, awvalid_q}) < 6'(OUTSTANDING);
  assign line_ready  = ~skid_valid_q;
  assign line_accept = line_valid & ~skid_valid_q;
  assign load_out    = out_free & room & (skid_valid_q | line_valid);
  assign load_skid   = line_accept & ~load_out;
  assign aw_done     = awvalid_q & axi_awready;
  assign b_done      = axi_bvalid & axi_bready;
  assign pop         = b_done & (outstanding_q != 5'd0);
  assign error_pop   = pop & axi_bresp[1];

  // bresp[0] only tells OKAY from EXOKAY
  assign unused_okay_bit = axi_bresp[0];

  // channel valids
  always_ff @(posedge clk) begin
    if (port_rst) begin
      awvalid_q  <= 1'b0;
      wvalid_q   <= 1'b0;
      axi_bready <= 1'b0;
    end else begin
      axi_bready <= 1'b1;
      if (load_out) begin
        awvalid_q <= 1'b1;
        wvalid_q  <= 1'b1;
      end else begin
        if (axi_awready) begin
          awvalid_q <= 1'b0;
        end
        if (axi_wready) begin
          wvalid_q <= 1'b0;
        end
      end
    end
  end

  clock_gate u_cg_out (.clk(clk), .enable(load_out), .test_en(test_en), .gated_clk(out_clk));

  always_ff @(posedge out_clk) begin
    if (skid_valid_q) begin
      out_addr_q <= skid_addr_q;
      out_data_q <= skid_data_q;
      out_strb_q <= skid_strb_q;
    end else begin
      out_addr_q <= line_addr;
      out_data_q <= line_data;
      out_strb_q <= line_strb;
    end
  end

  clock_gate u_cg_skid (.clk(clk), .enable(load_skid), .test_en(test_en), .gated_clk(skid_clk));

  always_ff @(posedge skid_clk) begin
    skid_addr_q <= line_addr;
    skid_data_q <= line_data;
    skid_strb_q <= line_strb;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_valid_q <= 1'b0;
    end else if (load_skid) begin
      skid_valid_q <= 1'b1;
    end else if (load_out) begin
      skid_valid_q <= 1'b0;
    end
  end

  // address of every write awaiting its response
  for (genvar entry = 0; entry < OUTSTANDING; entry++) begin : g_pending
    logic        entry_clk;
    logic [31:5] address_q;

    clock_gate u_cg_entry (
      .clk       (clk),
      .enable    (aw_done && write_pointer_q == 4'(entry)),
      .test_en   (test_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      address_q <= out_addr_q;
    end

    assign pending_addr[entry] = address_q;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer_q <= '0;
      read_pointer_q  <= '0;
      outstanding_q   <= '0;
    end else begin
      if (aw_done) begin
        write_pointer_q <= write_pointer_q + 4'd1;
      end
      if (pop) begin
        read_pointer_q <= read_pointer_q + 4'd1;
      end
      outstanding_q <= outstanding_q + {4'd0, aw_done} - {4'd0, pop};
    end
  end

  // response events
  always_ff @(posedge clk) begin
    if (rst) begin
      berror_event_q <= 1'b0;
      stray_event_q  <= 1'b0;
    end else begin
      berror_event_q <= error_pop;
      stray_event_q  <= b_done & (outstanding_q == 5'd0);
    end
  end

  clock_gate u_cg_berror (.clk(clk), .enable(error_pop), .test_en(test_en), .gated_clk(berror_clk));

  always_ff @(posedge berror_clk) begin
    berror_addr_q <= pending_addr[read_pointer_q];
  end

  assign idle         = ~awvalid_q & ~wvalid_q & ~skid_valid_q & (outstanding_q == 5'd0);
  assign berror_event = berror_event_q;
  assign berror_addr  = berror_addr_q;
  assign stray_event  = stray_event_q;

  // port outputs
  assign axi_awvalid = awvalid_q;
  assign axi_awaddr  = {out_addr_q, 5'd0};
  assign axi_awlen   = 8'd0;
  assign axi_awsize  = 3'd5;
  assign axi_awburst = 2'b01;
  assign axi_awid    = 4'd0;
  assign axi_awcache = 4'b0011;
  assign axi_awprot  = 3'd0;
  assign axi_awlock  = 1'b0;
  assign axi_awqos   = 4'd0;
  assign axi_wvalid  = wvalid_q;
  assign axi_wdata   = out_data_q;
  assign axi_wstrb   = out_strb_q;
  assign axi_wlast   = 1'b1;

endmodule
