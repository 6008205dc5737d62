module ahb_regs (
  input  logic        clk,
  input  logic        rst,
  input  logic        port_rst,
  input  logic        test_en,

  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,
  output logic        irq,

  output logic [31:7] list_base,
  output logic [31:7] pool_base,
  output logic [31:7] pool_limit,
  output logic [31:0] near,
  output logic        commit,
  input  logic        config_pending,

  input  logic        core_ready,
  input  logic [15:0] pass_count,
  input  logic [15:0] truncated_count,
  input  logic [31:0] dropped_count,
  input  logic [15:0] berror_count,
  input  logic [31:0] berror_addr,
  input  logic [15:0] stray_count,
  input  logic [3:0]  status_set
);

  localparam logic [31:0] ID_VALUE = 32'h4542_0001;

  localparam logic [3:0] OFFSET_ID              = 4'h0;
  localparam logic [3:0] OFFSET_CONTROL         = 4'h1;
  localparam logic [3:0] OFFSET_STATUS          = 4'h2;
  localparam logic [3:0] OFFSET_COMMIT          = 4'h3;
  localparam logic [3:0] OFFSET_LIST_BASE       = 4'h4;
  localparam logic [3:0] OFFSET_POOL_BASE       = 4'h5;
  localparam logic [3:0] OFFSET_POOL_LIMIT      = 4'h6;
  localparam logic [3:0] OFFSET_NEAR            = 4'h7;
  localparam logic [3:0] OFFSET_PASS_COUNT      = 4'h8;
  localparam logic [3:0] OFFSET_TRUNCATED_LISTS = 4'h9;
  localparam logic [3:0] OFFSET_DROPPED_ENTRIES = 4'hA;
  localparam logic [3:0] OFFSET_BERROR_COUNT    = 4'hB;
  localparam logic [3:0] OFFSET_BERROR_ADDR     = 4'hC;
  localparam logic [3:0] OFFSET_STRAY_COUNT     = 4'hD;

  logic        data_phase_q;
  logic        data_phase_d;
  logic        stale_q;
  logic        access_q;
  logic        write_q;
  logic        mapped_q;
  logic [3:0]  offset_q;
  logic        error_second_q;

  logic [3:0]  control_q;
  logic [3:0]  status_q;
  logic [31:7] list_base_q;
  logic [31:7] pool_base_q;
  logic [31:7] pool_limit_q;
  logic [31:0] near_q;
  logic        commit_q;
  logic        irq_q;

  logic        address_phase;
  logic        size_error;
  logic        start_error;
  logic        write_strobe;
  logic [3:0]  status_d;
  logic        address_clk;
  logic        list_base_clk;
  logic        pool_base_clk;
  logic        pool_limit_clk;
  logic        near_clk;
  logic        unused_address_bits;

  assign address_phase = ahb_hready & ahb_hsel & ahb_htrans[1];
  assign size_error    = ahb_hsize != 3'd2;

  // byte lanes and SEQ against NONSEQ make no difference to a word register
  assign unused_address_bits = ^{ahb_haddr[1:0], ahb_htrans[0]};

  // data phase tracker
  // it has no reset because a data phase caught by a fabric reset must still be ended with ERROR
  assign data_phase_d = ahb_hready ? (ahb_hsel & ahb_htrans[1]) : data_phase_q;

  always_ff @(posedge clk) begin
    data_phase_q <= data_phase_d;
  end

  // data phase still open at the last reset edge
  always_ff @(posedge clk) begin
    if (port_rst) begin
      stale_q <= data_phase_d;
    end else begin
      stale_q <= 1'b0;
    end
  end

  // address phase capture
  clock_gate u_cg_address (.clk(clk), .enable(address_phase | rst), .test_en(test_en), .gated_clk(address_clk));

  always_ff @(posedge address_clk) begin
    if (rst) begin
      write_q  <= 1'b0;
      mapped_q <= 1'b0;
      offset_q <= '0;
    end else begin
      write_q  <= ahb_hwrite;
      mapped_q <= ahb_haddr[11:6] == 6'd0 && ahb_haddr[5:2] <= OFFSET_STRAY_COUNT;
      offset_q <= ahb_haddr[5:2];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      access_q <= 1'b0;
    end else if (ahb_hready) begin
      access_q <= address_phase & ~size_error;
    end
  end

  // response
  assign start_error = stale_q | (address_phase & size_error);

  always_ff @(posedge clk) begin
    if (port_rst) begin
      ahb_hreadyout  <= 1'b0;
      ahb_hresp      <= 1'b0;
      error_second_q <= 1'b0;
    end else if (start_error) begin
      ahb_hreadyout  <= 1'b0;
      ahb_hresp      <= 1'b1;
      error_second_q <= 1'b1;
    end else if (error_second_q) begin
      ahb_hreadyout  <= 1'b1;
      ahb_hresp      <= 1'b1;
      error_second_q <= 1'b0;
    end else begin
      ahb_hreadyout  <= 1'b1;
      ahb_hresp      <= 1'b0;
    end
  end

  // register writes
  assign write_strobe = access_q & write_q & mapped_q & ahb_hreadyout;

  clock_gate u_cg_list_base (
    .clk       (clk),
    .enable    ((write_strobe && offset_q == OFFSET_LIST_BASE) || rst),
    .test_en   (test_en),
    .gated_clk (list_base_clk)
  );

  always_ff @(posedge list_base_clk) begin
    if (rst) begin
      list_base_q <= '0;
    end else begin
      list_base_q <= ahb_hwdata[31:7];
    end
  end

  clock_gate u_cg_pool_base (
    .clk       (clk),
    .enable    ((write_strobe && offset_q == OFFSET_POOL_BASE) || rst),
    .test_en   (test_en),
    .gated_clk (pool_base_clk)
  );

  always_ff @(posedge pool_base_clk) begin
    if (rst) begin
      pool_base_q <= '0;
    end else begin
      pool_base_q <= ahb_hwdata[31:7];
    end
  end

  clock_gate u_cg_pool_limit (
    .clk       (clk),
    .enable    ((write_strobe && offset_q == OFFSET_POOL_LIMIT) || rst),
    .test_en   (test_en),
    .gated_clk (pool_limit_clk)
  );

  always_ff @(posedge pool_limit_clk) begin
    if (rst) begin
      pool_limit_q <= '0;
    end else begin
      pool_limit_q <= ahb_hwdata[31:7];
    end
  end

  clock_gate u_cg_near (
    .clk       (clk),
    .enable    ((write_strobe && offset_q == OFFSET_NEAR) || rst),
    .test_en   (test_en),
    .gated_clk (near_clk)
  );

  always_ff @(posedge near_clk) begin
    if (rst) begin
      near_q <= '0;
    end else begin
      near_q <= ahb_hwdata;
    end
  end

  // a status event in the same cycle as its clearing write wins
  always_comb begin
    status_d = status_q | status_set;
    if (write_strobe && offset_q == OFFSET_STATUS) begin
      status_d = (status_q & ~ahb_hwdata[3:0]) | status_set;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      control_q <= '0;
      status_q  <= '0;
      commit_q  <= 1'b0;
      irq_q     <= 1'b0;
    end else begin
      if (write_strobe && offset_q == OFFSET_CONTROL) begin
        control_q <= ahb_hwdata[3:0];
      end
      status_q <= status_d;
      commit_q <= write_strobe && offset_q == OFFSET_COMMIT && ahb_hwdata[0];
      irq_q    <= |(status_q & control_q);
    end
  end

  // read data
  always_comb begin
    ahb_hrdata = '0;
    if (access_q && !write_q && mapped_q) begin
      case (offset_q)
        OFFSET_ID:              ahb_hrdata = ID_VALUE;
        OFFSET_CONTROL:         ahb_hrdata = {28'd0, control_q};
        OFFSET_STATUS:          ahb_hrdata = {22'd0, core_ready, config_pending, 4'd0, status_q};
        OFFSET_LIST_BASE:       ahb_hrdata = {list_base_q, 7'd0};
        OFFSET_POOL_BASE:       ahb_hrdata = {pool_base_q, 7'd0};
        OFFSET_POOL_LIMIT:      ahb_hrdata = {pool_limit_q, 7'd0};
        OFFSET_NEAR:            ahb_hrdata = near_q;
        OFFSET_PASS_COUNT:      ahb_hrdata = {16'd0, pass_count};
        OFFSET_TRUNCATED_LISTS: ahb_hrdata = {16'd0, truncated_count};
        OFFSET_DROPPED_ENTRIES: ahb_hrdata = dropped_count;
        OFFSET_BERROR_COUNT:    ahb_hrdata = {16'd0, berror_count};
        OFFSET_BERROR_ADDR:     ahb_hrdata = berror_addr;
        OFFSET_STRAY_COUNT:     ahb_hrdata = {16'd0, stray_count};
        default:                ahb_hrdata = '0;
      endcase
    end
  end

  assign list_base  = list_base_q;
  assign pool_base  = pool_base_q;
  assign pool_limit = pool_limit_q;
  assign near       = near_q;
  assign commit     = commit_q;
  assign irq        = irq_q;

endmodule
