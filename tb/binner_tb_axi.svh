  int axi_low_edges = 0;
  int axi_own_low_edges = 0;
  bit axi_judged = 1'b0;
  bit response_judged = 1'b0;
  int axi_delay_percent = 0;
  int axi_lead_percent = 0;
  bit axi_answer_hold = 1'b0;
  bit read_open = 1'b0;
  bit b_waiting = 1'b0;
  logic [1:0] b_held = '0;
  bit r_waiting = 1'b0;
  logic [33:0] r_held = '0;
  longint aw_taken_cycle = -1;
  longint ar_taken_cycle = -1;
  longint b_taken_cycle = -1;
  longint r_taken_cycle = -1;
  bit aw_taken_in_reset = 1'b0;
  bit ar_taken_in_reset = 1'b0;
  bit aw_offered_in_reset = 1'b0;
  bit axi_start_now = 1'b0;

  // AXI4-Lite checks
  // the ready outputs fall from the second edge of either reset, and BVALID and
  // RVALID from the third edge of axi_rst_n alone
  always @(posedge axi_clk) begin
    bit axi_low;

    axi_low = axi_rst_n !== 1'b1 || rst_n !== 1'b1;
    if (axi_low_edges >= 2) begin
      if ({s_axi_awready, s_axi_wready, s_axi_arready} !== 3'b0) begin
        fail("an AXI ready output is not low in reset");
      end
      axi_judged = 1'b1;
    end
    if (axi_own_low_edges >= 3) begin
      if ({s_axi_bvalid, s_axi_rvalid} !== 2'b0) begin
        fail("BVALID or RVALID is not low in an AXI reset");
      end
      response_judged = 1'b1;
    end

    if (axi_judged) begin
      if ($isunknown({s_axi_awready, s_axi_wready, s_axi_arready})) begin
        fail("unknown value on an AXI ready output");
      end
      if (s_axi_awready !== s_axi_wready) begin
        fail("AWREADY and WREADY differ");
      end
    end

    if (response_judged) begin
      if ($isunknown({s_axi_bvalid, s_axi_rvalid})) begin
        fail("unknown value on BVALID or RVALID");
      end

      // once offered, a response stays until its handshake unless axi_rst_n falls
      if (b_waiting && axi_rst_n === 1'b1) begin
        if (s_axi_bvalid !== 1'b1) begin
          fail($sformatf("BVALID withdrawn before BREADY%s", rst_n !== 1'b1 ? " in a core reset" : ""));
        end else if (s_axi_bresp !== b_held) begin
          fail("BRESP changed while waiting for BREADY");
        end
      end
      if (r_waiting && axi_rst_n === 1'b1) begin
        if (s_axi_rvalid !== 1'b1) begin
          fail($sformatf("RVALID withdrawn before RREADY%s", rst_n !== 1'b1 ? " in a core reset" : ""));
        end else if ({s_axi_rresp, s_axi_rdata} !== r_held) begin
          fail("RDATA or RRESP changed while waiting for RREADY");
        end
      end
    end

    if (axi_judged) begin
      // responses end accesses before new ones are taken; an answer that
      // meets the first edge of a reset may still show on the next one
      if (s_axi_bvalid === 1'b1) begin
        if (!write_open) begin
          if (!axi_low && axi_low_edges == 0) begin
            fail("write response with no write taken");
          end
        end else if (s_axi_bready) begin
          write_open = 1'b0;
          b_taken_cycle = cycle;
        end
      end
      if (s_axi_rvalid === 1'b1) begin
        if (!read_open) begin
          if (!axi_low && axi_low_edges == 0) begin
            fail("read response with no read taken");
          end
        end else if (s_axi_rready) begin
          read_open = 1'b0;
          r_taken_cycle = cycle;
        end
      end

      // a slave may note a write from its valids, even on the edge that resets it
      if (s_axi_awvalid && s_axi_wvalid && axi_low && !write_open) begin
        aw_offered_in_reset = 1'b1;
      end
      if (s_axi_wvalid && s_axi_wready === 1'b1 && !s_axi_awvalid) begin
        fail("write data taken without AWVALID");
      end
      if (s_axi_awvalid && s_axi_awready === 1'b1) begin
        if (!s_axi_wvalid) begin
          fail("write taken without WVALID");
        end
        if (write_open || read_open) begin
          fail("write taken while another access is open");
        end
        write_open = 1'b1;
        write_answered = 1'b0;
        open_address = s_axi_awaddr;
        open_data = s_axi_wdata;
        open_strobe = s_axi_wstrb;
        aw_taken_cycle = cycle;
        aw_taken_in_reset = axi_low;
        if (is_clear_write(s_axi_awaddr, s_axi_wdata, s_axi_wstrb)) begin
          clear_window = 1'b1;
          clear_window_flush = is_flush_write(s_axi_awaddr, s_axi_wdata, s_axi_wstrb);
          clear_window_head_base = head_base_shadow[23:0];
          if (s_axi_awaddr == REG_HEAD_BASE) begin
            clear_window_head_base = merge_strobes(head_base_shadow, s_axi_wdata, s_axi_wstrb) & 32'hffffff;
          end
          fc_low_run = 0;
          fc_low_longest = 0;
          window_takes.delete();
        end
      end
      if (s_axi_arvalid && s_axi_arready === 1'b1) begin
        if (write_open || read_open) begin
          fail("read taken while another access is open");
        end
        if (s_axi_awvalid && s_axi_wvalid && s_axi_awready !== 1'b1) begin
          fail("read taken ahead of a waiting write");
        end
        read_open = 1'b1;
        ar_taken_cycle = cycle;
        ar_taken_in_reset = axi_low;
      end
    end

    // a reset of the AXI side drops the answers of open accesses
    if (axi_rst_n !== 1'b1) begin
      write_open = 1'b0;
      read_open = 1'b0;
    end
    axi_low_edges = axi_low ? axi_low_edges + 1 : 0;
    axi_own_low_edges = axi_rst_n !== 1'b1 ? axi_own_low_edges + 1 : 0;
    b_waiting = response_judged && axi_rst_n === 1'b1 && s_axi_bvalid === 1'b1 && !s_axi_bready;
    b_held = s_axi_bresp;
    r_waiting = response_judged && axi_rst_n === 1'b1 && s_axi_rvalid === 1'b1 && !s_axi_rready;
    r_held = {s_axi_rresp, s_axi_rdata};
  end

  // AXI4-Lite master
  task automatic answer_delay();
    while (axi_answer_hold) begin
      @(negedge clk);
    end
    if (axi_delay_percent != 0 && chance(axi_delay_percent)) begin
      repeat (1 + random_below(6)) @(negedge clk);
    end
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] response, output bit dropped);
    int waited;
    bit taken;

    response = 2'bxx;
    dropped = 1'b0;
    taken = 1'b0;
    waited = 0;
    if (!axi_start_now) begin
      @(negedge clk);
    end
    axi_start_now = 1'b0;
    aw_offered_in_reset = 1'b0;
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_wstrb = strobe;

    // now and then one channel leads the other by a few cycles
    if (axi_lead_percent != 0 && chance(axi_lead_percent)) begin
      if (chance(50)) begin
        s_axi_awvalid = 1'b1;
      end else begin
        s_axi_wvalid = 1'b1;
      end
      repeat (1 + random_below(4)) @(negedge clk);
    end
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    while (!taken && !dropped) begin
      @(posedge axi_clk);
      if (axi_rst_n !== 1'b1) begin
        dropped = 1'b1;
      end else if (s_axi_awready === 1'b1) begin
        taken = 1'b1;
      end else if (++waited > AXI_WAIT_LIMIT) begin
        fail($sformatf("write to %h never taken", address));
        dropped = 1'b1;
      end
    end
    @(negedge clk);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    if (dropped) begin
      return;
    end

    answer_delay();
    s_axi_bready = 1'b1;
    waited = 0;
    forever begin
      @(posedge axi_clk);
      if (axi_rst_n !== 1'b1) begin
        dropped = 1'b1;
        break;
      end
      if (s_axi_bvalid === 1'b1) begin
        response = s_axi_bresp;
        break;
      end
      if (++waited > AXI_WAIT_LIMIT) begin
        fail($sformatf("write to %h never answered", address));
        dropped = 1'b1;
        break;
      end
    end
    @(negedge clk);
    s_axi_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
                          output bit dropped);
    int waited;
    bit taken;

    data = 'x;
    response = 2'bxx;
    dropped = 1'b0;
    taken = 1'b0;
    waited = 0;
    if (!axi_start_now) begin
      @(negedge clk);
    end
    axi_start_now = 1'b0;
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    while (!taken && !dropped) begin
      @(posedge axi_clk);
      if (axi_rst_n !== 1'b1) begin
        dropped = 1'b1;
      end else if (s_axi_arready === 1'b1) begin
        taken = 1'b1;
      end else if (++waited > AXI_WAIT_LIMIT) begin
        fail($sformatf("read of %h never taken", address));
        dropped = 1'b1;
      end
    end
    @(negedge clk);
    s_axi_arvalid = 1'b0;
    if (dropped) begin
      return;
    end

    answer_delay();
    s_axi_rready = 1'b1;
    waited = 0;
    forever begin
      @(posedge axi_clk);
      if (axi_rst_n !== 1'b1) begin
        dropped = 1'b1;
        break;
      end
      if (s_axi_rvalid === 1'b1) begin
        data = s_axi_rdata;
        response = s_axi_rresp;
        break;
      end
      if (++waited > AXI_WAIT_LIMIT) begin
        fail($sformatf("read of %h never answered", address));
        dropped = 1'b1;
        break;
      end
    end
    @(negedge clk);
    s_axi_rready = 1'b0;
  endtask

  task automatic expect_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                              input logic [1:0] expected, input string what);
    logic [1:0] response;
    bit dropped;
    axi_write(address, data, strobe, response, dropped);
    if (dropped) begin
      fail($sformatf("%s: write of %h to %h got no answer", what, data, address));
    end else if (response !== expected) begin
      fail($sformatf("%s: write of %h to %h answered %0d, expected %0d", what, data, address, response, expected));
    end
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected_data,
                             input logic [1:0] expected, input string what);
    logic [31:0] data;
    logic [1:0] response;
    bit dropped;
    axi_read(address, data, response, dropped);
    if (dropped) begin
      fail($sformatf("%s: read of %h got no answer", what, address));
    end else if (response !== expected || data !== expected_data) begin
      fail($sformatf("%s: read of %h gave %h (response %0d), expected %h (response %0d)", what, address, data,
                     response, expected_data, expected));
    end
  endtask
