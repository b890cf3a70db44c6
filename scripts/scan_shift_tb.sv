`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int MAX_LENGTH = 4096;
  localparam int EXTRA = 256;
  localparam real PERIOD_NS = 10.0;

  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  logic scan_en = 1'b1;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  binner dut (
    .clk(clk),
    .rst_n(1'b0),
    .axi_clk(axi_clk),
    .axi_rst_n(1'b0),
    .vtx_valid(1'b0),
    .vtx_ready(),
    .vtx_data(64'd0),
    .fc_valid(1'b0),
    .fc_ready(),
    .fc_data(24'd0),
    .lst_valid(),
    .lst_ready(1'b0),
    .lst_data(),
    .s_axi_awvalid(1'b0),
    .s_axi_awready(),
    .s_axi_awaddr(12'd0),
    .s_axi_wvalid(1'b0),
    .s_axi_wready(),
    .s_axi_wdata(32'd0),
    .s_axi_wstrb(4'd0),
    .s_axi_bvalid(),
    .s_axi_bready(1'b0),
    .s_axi_bresp(),
    .s_axi_arvalid(1'b0),
    .s_axi_arready(),
    .s_axi_araddr(12'd0),
    .s_axi_rvalid(),
    .s_axi_rready(1'b0),
    .s_axi_rdata(),
    .s_axi_rresp(),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // both clocks at one slow rate, so every chain shifts once a cycle
  always begin
    #(PERIOD_NS / 2.0);
    clk = ~clk;
    axi_clk = ~axi_clk;
  end

  initial begin
    int length [CHAINS];
    bit invert [CHAINS];
    bit sent [CHAINS][$];
    int errors [CHAINS];
    int cycles;
    int failed;
    bit expected;

    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])
          || !$value$plusargs($sformatf("invert%0d=%%d", chain), invert[chain])
          || length[chain] < 1 || length[chain] > MAX_LENGTH) begin
        $display("FAIL check-scan: no usable length for chain %0d", chain);
        $fatal(1);
      end
      errors[chain] = 0;
      cycles = length[chain] + EXTRA > cycles ? length[chain] + EXTRA : cycles;
    end

    // random data into every chain, each output compared with its own input
    // delayed by the chain length
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          expected = sent[chain][cycle - length[chain]] ^ invert[chain];
          if (scan_out[chain] !== expected) begin
            errors[chain]++;
          end
        end
        sent[chain].push_back(1'($urandom));
        scan_in[chain] = sent[chain][cycle];
      end
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, %0d bits compared, %0d wrong", chain, length[chain],
               cycles - length[chain], errors[chain]);
      failed += errors[chain] != 0;
    end
    if (failed != 0) begin
      $display("FAIL check-scan: %0d of %0d chains shift wrong data", failed, CHAINS);
      $fatal(1);
    end else begin
      $display("PASS check-scan: %0d chains shift through", CHAINS);
    end
    $finish;
  end

endmodule
