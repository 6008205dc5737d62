module tail_unit (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_en,

  input  logic        even_req_valid,
  input  logic        even_req_write,
  input  logic [7:0]  even_req_tile,
  input  logic [31:0] even_req_data,
  output logic        even_req_ready,
  output logic        even_rsp_valid,
  output logic [31:0] even_rsp_data,

  input  logic        odd_req_valid,
  input  logic        odd_req_write,
  input  logic [7:0]  odd_req_tile,
  input  logic [31:0] odd_req_data,
  output logic        odd_req_ready,
  output logic        odd_rsp_valid,
  output logic [31:0] odd_rsp_data,

  output logic        init_done
);

  localparam logic [63:0] FRESH_WORD = {32'h0000_0001, 32'h0000_0001};

  // initialisation
  logic       init_busy_q;
  logic [7:0] init_addr_q;
  logic       init_clk;

  clock_gate u_cg_init (.clk(clk), .enable(init_busy_q | rst), .test_en(test_en), .gated_clk(init_clk));

  always_ff @(posedge init_clk) begin
    if (rst) begin
      init_busy_q <= 1'b1;
      init_addr_q <= 8'd0;
    end else begin
      init_addr_q <= init_addr_q + 8'd1;
      if (init_addr_q == 8'd255) begin
        init_busy_q <= 1'b0;
      end
    end
  end

  assign init_done = ~init_busy_q;

  // pipeline registers
  logic        op1_valid_q;
  logic        op1_odd_q;
  logic        op1_write_q;
  logic [7:0]  op1_tile_q;
  logic [31:0] op1_data_q;
  logic        op2_valid_q;
  logic        op2_odd_q;
  logic        op2_write_q;
  logic [7:0]  op2_tile_q;
  logic [31:0] op2_data_q;
  logic        op2_forward_q;
  logic        writeback_valid_q;
  logic [7:0]  writeback_tile_q;
  logic [63:0] writeback_word_q;
  logic        even_rsp_valid_q;
  logic        odd_rsp_valid_q;
  logic [31:0] rsp_data_q;
  logic        last_odd_q;

  // arbitration, round robin between the faces; a request is refused while
  // op2 holds a write, because it would read in the cycle of that write-back
  logic blocked;
  logic even_eligible;
  logic odd_eligible;
  logic take_even;
  logic take_odd;
  logic accept;

  assign blocked       = init_busy_q | (op2_valid_q & op2_write_q);
  assign even_eligible = even_req_valid & ~blocked;
  assign odd_eligible  = odd_req_valid & ~blocked;
  assign take_even     = even_eligible & (~odd_eligible | last_odd_q);
  assign take_odd      = odd_eligible & (~even_eligible | ~last_odd_q);
  assign accept        = take_even | take_odd;

  assign even_req_ready = take_even;
  assign odd_req_ready  = take_odd;

  // ram, one read for op1 or one write for the write-back or initialisation
  logic        ram_enable;
  logic        ram_write;
  logic [7:0]  ram_addr;
  logic [63:0] ram_write_data;
  logic [63:0] ram_read_data;

  assign ram_enable     = init_busy_q | writeback_valid_q | op1_valid_q;
  assign ram_write      = init_busy_q | writeback_valid_q;
  assign ram_addr       = init_busy_q ? init_addr_q : (writeback_valid_q ? writeback_tile_q : op1_tile_q);
  assign ram_write_data = init_busy_q ? FRESH_WORD : writeback_word_q;

  sram_1rw_256x64 u_ram (
    .clk        (clk),
    .enable     (ram_enable),
    .write_en   (ram_write),
    .addr       (ram_addr),
    .write_data (ram_write_data),
    .read_data  (ram_read_data)
  );

  // stage 0: accepted request
  logic op1_clk;

  clock_gate u_cg_op1 (.clk(clk), .enable(accept), .test_en(test_en), .gated_clk(op1_clk));

  always_ff @(posedge op1_clk) begin
    op1_odd_q   <= take_odd;
    op1_write_q <= take_odd ? odd_req_write : even_req_write;
    op1_tile_q  <= take_odd ? odd_req_tile : even_req_tile;
    op1_data_q  <= take_odd ? odd_req_data : even_req_data;
  end

  // stage 1: ram read, forwarding decided against the write in op2
  logic op2_clk;

  clock_gate u_cg_op2 (.clk(clk), .enable(op1_valid_q), .test_en(test_en), .gated_clk(op2_clk));

  always_ff @(posedge op2_clk) begin
    op2_odd_q     <= op1_odd_q;
    op2_write_q   <= op1_write_q;
    op2_tile_q    <= op1_tile_q;
    op2_data_q    <= op1_data_q;
    op2_forward_q <= op2_valid_q & op2_write_q & (op2_tile_q == op1_tile_q);
  end

  // stage 2: merge or answer from the ram output or the pending write-back
  logic [63:0] current_word;
  logic [63:0] merged_word;
  logic        merge;
  logic        answer;
  logic        writeback_clk;
  logic        rsp_clk;

  assign current_word = op2_forward_q ? writeback_word_q : ram_read_data;
  assign merged_word  = op2_odd_q ? {op2_data_q, current_word[31:0]} : {current_word[63:32], op2_data_q};
  assign merge        = op2_valid_q & op2_write_q;
  assign answer       = op2_valid_q & ~op2_write_q;

  clock_gate u_cg_writeback (.clk(clk), .enable(merge), .test_en(test_en), .gated_clk(writeback_clk));
  clock_gate u_cg_rsp (.clk(clk), .enable(answer), .test_en(test_en), .gated_clk(rsp_clk));

  always_ff @(posedge writeback_clk) begin
    writeback_tile_q <= op2_tile_q;
    writeback_word_q <= merged_word;
  end

  always_ff @(posedge rsp_clk) begin
    rsp_data_q <= op2_odd_q ? current_word[63:32] : current_word[31:0];
  end

  // valid bits
  always_ff @(posedge clk) begin
    if (rst) begin
      op1_valid_q       <= 1'b0;
      op2_valid_q       <= 1'b0;
      writeback_valid_q <= 1'b0;
      even_rsp_valid_q  <= 1'b0;
      odd_rsp_valid_q   <= 1'b0;
      last_odd_q        <= 1'b1;
    end else begin
      op1_valid_q       <= accept;
      op2_valid_q       <= op1_valid_q;
      writeback_valid_q <= merge;
      even_rsp_valid_q  <= answer & ~op2_odd_q;
      odd_rsp_valid_q   <= answer & op2_odd_q;
      if (accept) begin
        last_odd_q <= take_odd;
      end
    end
  end

  assign even_rsp_valid = even_rsp_valid_q;
  assign odd_rsp_valid  = odd_rsp_valid_q;
  assign even_rsp_data  = rsp_data_q;
  assign odd_rsp_data   = rsp_data_q;

  // the single port never sees a read and a write together
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(op1_valid_q && (writeback_valid_q || init_busy_q)))
        else $error("tail_unit: read and write of the ram in one cycle");
    end
  end

endmodule
