module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        wclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] memory [0:127];

  // masked write
  always @(posedge wclk) begin
    if (wen_in === 1'b1 && !$isunknown(waddr_in)) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end else if (wen_in !== 1'b0) begin
      for (int word = 0; word < 128; word++) begin
        memory[word] <= 'x;
      end
    end
  end

  // A read and a write of one word at one edge leave the read data undefined, which the
  // design must never do. The check starts at the first idle edge: from a random start the
  // enables can be high at the first edges, before the reset has reached the write combiner.
  logic checking = 1'b0;

  always @(posedge rclk) begin
    if (ren_in === 1'b0 && wen_in === 1'b0) begin
      checking <= 1'b1;
    end
  end

  // read, held until the next read
  always @(posedge rclk) begin
    if (ren_in === 1'b1 && wen_in === 1'b1 && wclk === 1'b1 && raddr_in == waddr_in) begin
      if (checking) begin
        $error("fakeregfile_128x64: read and write of word %0d at one edge", raddr_in);
      end
      rdata_out <= 'x;
    end else if (ren_in === 1'b1 && !$isunknown(raddr_in)) begin
      rdata_out <= memory[raddr_in];
    end else if (ren_in !== 1'b0) begin
      rdata_out <= 'x;
    end
  end

endmodule
