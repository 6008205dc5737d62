`timescale 1ns/1ps

module axi_slave_model (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         awvalid,
  output logic         awready,
  input  logic [31:0]  awaddr,
  input  logic [7:0]   awlen,
  input  logic [2:0]   awsize,
  input  logic [1:0]   awburst,
  input  logic [3:0]   awid,
  input  logic [3:0]   awcache,
  input  logic [2:0]   awprot,
  input  logic         awlock,
  input  logic [3:0]   awqos,
  input  logic         wvalid,
  output logic         wready,
  input  logic [255:0] wdata,
  input  logic [31:0]  wstrb,
  input  logic         wlast,
  output logic         bvalid,
  input  logic         bready,
  output logic [1:0]   bresp,
  output logic [3:0]   bid,

  // each transfer waits up to its maximum, or exactly that long when the waits are fixed
  input  int           aw_wait_max,
  input  int           w_wait_max,
  input  int           b_wait_max,
  input  logic         fixed_waits,
  input  logic         aw_hold,
  input  int unsigned  seed,
  input  int           epoch,
  input  int           error_write_1,
  input  int           error_write_2,
  // one error, armed by a toggle, on a write at a given position of the outstanding window
  input  logic         error_arm,
  input  int           error_slot,
  input  int           error_after,
  input  int           error_bit,
  input  logic         error_value,
  input  int           error_patience,
  input  logic         stray_request,
  input  logic         stop,

  output logic         write_event,
  output logic [31:0]  write_address,
  output logic [255:0] write_data,
  output logic [31:0]  write_strobe,
  output logic         failed_flag
);

  localparam int MAX_OUTSTANDING = 16;

  // sparse memory, each byte tagged with the pass attempt (epoch) that wrote it
  byte unsigned memory [int unsigned];
  int memory_epoch [int unsigned];
  longint word_cycle [int unsigned];
  int epoch_words [int];

  // state, all cleared by reset
  int unsigned random_state;
  longint cycle;
  int aw_wait_left;
  int w_wait_left;
  logic awready_q;
  logic wready_q;
  logic [31:0] address_queue [$];
  logic [255:0] data_queue [$];
  logic [31:0] strobe_queue [$];
  logic [1:0] response_queue [$];
  logic [31:0] response_address [$];
  longint response_due [$];
  logic bvalid_q;
  logic [1:0] bresp_q;
  logic stray_pending;
  logic stray_active;
  logic stray_seen;
  logic error_arm_seen;
  logic error_armed;
  int error_passed_over;
  int aw_count;
  int w_count;
  int outstanding;
  logic pending_aw;
  logic [31:0] pending_awaddr;
  logic pending_w;
  logic [255:0] pending_wdata;
  logic [31:0] pending_wstrb;

  // results read by the bench
  int write_count;
  int targeted_write;
  int b_count;
  int b_error_count;
  logic [31:0] first_error_address;
  int stray_count;
  longint last_b_cycle;
  longint last_stray_cycle;

  assign awready = awready_q & rst_n;
  assign wready = wready_q & rst_n;
  assign bvalid = bvalid_q & rst_n;
  assign bresp = bresp_q;
  assign bid = 4'd0;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int draw_wait(int maximum);
    if (maximum <= 0)
      return 0;
    if (fixed_waits)
      return maximum;
    return int'(next_random() % (maximum + 1));
  endfunction

  string fail_message;

  function automatic void report(string text);
    if (fail_message == "" && !stop) begin
      $display("axi slave at %0.1f ns: %s", $realtime, text);
      fail_message = text;
      failed_flag <= 1'b1;
    end
  endfunction

  // bench access to the memory
  function automatic bit read_word(input int unsigned address, input int want_epoch, output logic [31:0] value,
                                   output longint written_cycle);
    value = 32'hxxxx_xxxx;
    written_cycle = -1;
    for (int b = 0; b < 4; b++) begin
      if (!memory.exists(address + b) || memory_epoch[address + b] != want_epoch)
        return 0;
      value[8*b +: 8] = memory[address + b];
    end
    written_cycle = word_cycle[address >> 2];
    return 1;
  endfunction

  function automatic int words_in_epoch(int want_epoch);
    return epoch_words.exists(want_epoch) ? epoch_words[want_epoch] : 0;
  endfunction

  function automatic void store(logic [31:0] address, logic [255:0] data, logic [31:0] strobe);
    for (int k = 0; k < 8; k++) begin
      logic [3:0] lane;
      lane = strobe[4*k +: 4];
      if (lane != 4'h0 && lane != 4'hF)
        report($sformatf("wstrb 0x%08h at 0x%08h splits an entry", strobe, address));
      for (int b = 0; b < 4; b++) begin
        int unsigned byte_address;
        if (!lane[b])
          continue;
        byte_address = address + 4*k + b;
        if (memory_epoch.exists(byte_address) && memory_epoch[byte_address] == epoch)
          report($sformatf("byte 0x%08h written twice in one pass", byte_address));
        memory[byte_address] = wdata_byte(data, 4*k + b);
        memory_epoch[byte_address] = epoch;
      end
      if (lane == 4'hF) begin
        word_cycle[(address >> 2) + k] = cycle;
        epoch_words[epoch] = words_in_epoch(epoch) + 1;
      end
    end
  endfunction

  function automatic byte unsigned wdata_byte(logic [255:0] data, int index);
    return data[8*index +: 8];
  endfunction

  function automatic void clear_state();
    aw_wait_left = 0;
    w_wait_left = 0;
    address_queue.delete();
    data_queue.delete();
    strobe_queue.delete();
    response_queue.delete();
    response_address.delete();
    response_due.delete();
    stray_pending = 1'b0;
    stray_active = 1'b0;
    aw_count = 0;
    w_count = 0;
    outstanding = 0;
    write_count = 0;
    targeted_write = -1;
    b_count = 0;
    b_error_count = 0;
    first_error_address = 32'd0;
    stray_count = 0;
    pending_aw = 1'b0;
    pending_w = 1'b0;
  endfunction

  initial begin
    random_state = 32'h1234_5678;
    cycle = 0;
    last_b_cycle = 0;
    last_stray_cycle = 0;
    stray_seen = 1'b0;
    error_arm_seen = 1'b0;
    error_armed = 1'b0;
    error_passed_over = 0;
    failed_flag = 1'b0;
    fail_message = "";
    awready_q = 1'b0;
    wready_q = 1'b0;
    bvalid_q = 1'b0;
    bresp_q = 2'b00;
    write_event = 1'b0;
    write_address = '0;
    write_data = '0;
    write_strobe = '0;
    clear_state();
  end

  always @(posedge clk) begin
    logic aw_handshake;
    logic w_handshake;
    logic b_handshake;
    logic bvalid_next;
    logic [1:0] bresp_next;

    cycle = cycle + 1;
    write_event <= 1'b0;
    if (cycle == 1)
      random_state = seed | 32'h1;
    if (error_arm != error_arm_seen) begin
      error_arm_seen = error_arm;
      error_armed = 1'b1;
      error_passed_over = 0;
    end

    if (!rst_n) begin
      clear_state();
      aw_wait_left = draw_wait(aw_wait_max);
      w_wait_left = draw_wait(w_wait_max);
      stray_seen = stray_request;
      awready_q <= 1'b0;
      wready_q <= 1'b0;
      bvalid_q <= 1'b0;
    end else begin
      aw_handshake = awvalid && awready_q;
      w_handshake = wvalid && wready_q;
      b_handshake = bvalid_q && bready;
      bvalid_next = bvalid_q;
      bresp_next = bresp_q;

      // write master protocol, where the data of write k may be offered only while its address is offered or taken
      if (wvalid && !(aw_count > w_count || (aw_count == w_count && awvalid)))
        report("wvalid before its address");
      if (pending_aw && !awvalid)
        report("awvalid withdrawn before awready");
      if (pending_aw && awvalid && awaddr != pending_awaddr)
        report("awaddr changed while waiting for awready");
      if (pending_w && !wvalid)
        report("wvalid withdrawn before wready");
      if (pending_w && wvalid && (wdata != pending_wdata || wstrb != pending_wstrb))
        report("wdata or wstrb changed while waiting for wready");

      if (aw_handshake) begin
        if (awlen != 8'd0 || awsize != 3'd5 || awburst != 2'b01)
          report($sformatf("awlen %0d awsize %0d awburst %0d", awlen, awsize, awburst));
        if (awid != 4'd0 || awcache != 4'b0011 || awprot != 3'd0 || awlock != 1'b0 || awqos != 4'd0)
          report($sformatf("awid %0d awcache %0d awprot %0d awlock %0d awqos %0d", awid, awcache, awprot,
                           awlock, awqos));
        if (awaddr[4:0] != 5'd0)
          report($sformatf("awaddr 0x%08h not 32-byte aligned", awaddr));
        if (outstanding >= MAX_OUTSTANDING)
          report("more than 16 writes outstanding");
        address_queue.push_back(awaddr);
        aw_count++;
        outstanding++;
      end
      if (w_handshake) begin
        if (!wlast)
          report("wlast low on a single-beat write");
        data_queue.push_back(wdata);
        strobe_queue.push_back(wstrb);
        w_count++;
      end

      // pair address and data, store, queue the response
      while (address_queue.size() != 0 && data_queue.size() != 0) begin
        logic [31:0] address;
        logic [1:0] response;
        address = address_queue.pop_front();
        store(address, data_queue[0], strobe_queue[0]);
        write_event <= 1'b1;
        write_address <= address;
        write_data <= data_queue.pop_front();
        write_strobe <= strobe_queue.pop_front();
        write_count++;
        response = (write_count == error_write_1 || write_count == error_write_2) ? 2'b10 : 2'b00;
        // the address bit is a wish, given up after error_patience writes at the position
        if (error_armed && write_count >= error_after && (write_count - 1) % MAX_OUTSTANDING == error_slot) begin
          if (error_bit < 0 || address[error_bit] == error_value || error_passed_over >= error_patience) begin
            response = 2'b10;
            error_armed = 1'b0;
            targeted_write = write_count;
          end else begin
            error_passed_over++;
          end
        end
        response_queue.push_back(response);
        response_address.push_back(address);
        response_due.push_back(cycle + longint'(draw_wait(b_wait_max)));
      end

      // response channel
      if (b_handshake) begin
        b_count++;
        last_b_cycle = cycle;
        if (stray_active) begin
          stray_active = 1'b0;
          stray_count++;
          last_stray_cycle = cycle;
        end else begin
          if (response_queue[0] == 2'b10) begin
            if (b_error_count == 0)
              first_error_address = response_address[0];
            b_error_count++;
          end
          void'(response_queue.pop_front());
          void'(response_address.pop_front());
          void'(response_due.pop_front());
          outstanding--;
        end
        bvalid_next = 1'b0;
      end
      if (stray_request != stray_seen) begin
        stray_seen = stray_request;
        stray_pending = 1'b1;
      end
      if (!bvalid_next) begin
        if (stray_pending && outstanding == 0 && !awvalid && !wvalid) begin
          stray_pending = 1'b0;
          stray_active = 1'b1;
          bvalid_next = 1'b1;
          bresp_next = 2'b00;
        end else if (response_queue.size() != 0 && response_due[0] <= cycle) begin
          bvalid_next = 1'b1;
          bresp_next = response_queue[0];
        end
      end
      bvalid_q <= bvalid_next;
      bresp_q <= bresp_next;

      // ready for the next edge
      if (aw_handshake)
        aw_wait_left = draw_wait(aw_wait_max);
      else if (awvalid && aw_wait_left > 0)
        aw_wait_left--;
      if (w_handshake)
        w_wait_left = draw_wait(w_wait_max);
      else if (wvalid && w_wait_left > 0)
        w_wait_left--;
      awready_q <= (aw_wait_left == 0) && !aw_hold;
      wready_q <= (w_wait_left == 0);

      pending_aw = awvalid && !aw_handshake;
      pending_awaddr = awaddr;
      pending_w = wvalid && !w_handshake;
      pending_wdata = wdata;
      pending_wstrb = wstrb;
    end
  end

endmodule
