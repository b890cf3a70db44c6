`timescale 1ns/1ps

module xprop_tb;

  localparam int RESET_CYCLES = 16;
  localparam int IDLE_CYCLES = 400;
  localparam int KNOWN_FROM_EDGE = 2;
  localparam int RESPONSE_KNOWN_FROM_EDGE = 3;

  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  logic rst_n = 1'b0;
  logic axi_rst_n = 1'b0;

  logic vtx_ready;
  logic fc_ready;
  logic lst_valid;
  logic [127:0] lst_data;
  logic s_axi_awready;
  logic s_axi_wready;
  logic s_axi_bvalid;
  logic [1:0] s_axi_bresp;
  logic s_axi_arready;
  logic s_axi_rvalid;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic [7:0] scan_out;

  binner dut (
    .clk(clk),
    .rst_n(rst_n),
    .axi_clk(axi_clk),
    .axi_rst_n(axi_rst_n),
    .vtx_valid(1'b0),
    .vtx_ready(vtx_ready),
    .vtx_data(64'd0),
    .fc_valid(1'b0),
    .fc_ready(fc_ready),
    .fc_data(24'd0),
    .lst_valid(lst_valid),
    .lst_ready(1'b0),
    .lst_data(lst_data),
    .s_axi_awvalid(1'b0),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(12'd0),
    .s_axi_wvalid(1'b0),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(32'd0),
    .s_axi_wstrb(4'd0),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(1'b0),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(1'b0),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(12'd0),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(1'b0),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .scan_en(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out)
  );

  // clocks
  // axi_clk is clk divided by two with aligned rising edges, as at the pins
  always begin
    #0.5;
    clk = 1'b1;
    axi_clk = ~axi_clk;
    #0.5;
    clk = 1'b0;
  end

  int core_edges = 0;
  int axi_edges = 0;
  int checks = 0;
  int errors = 0;

  always @(posedge clk) begin
    core_edges <= core_edges + 1;
  end

  always @(posedge axi_clk) begin
    axi_edges <= axi_edges + 1;
  end

  // control outputs, judged between edges
  always @(negedge clk) begin
    if (core_edges >= KNOWN_FROM_EDGE) begin
      checks++;
      if ($isunknown({vtx_ready, fc_ready, lst_valid})) begin
        errors++;
        $error("core outputs unknown after clk edge %0d: vtx_ready %b fc_ready %b lst_valid %b", core_edges,
               vtx_ready, fc_ready, lst_valid);
      end
    end
    if (axi_edges >= KNOWN_FROM_EDGE) begin
      checks++;
      if ($isunknown({s_axi_awready, s_axi_wready, s_axi_arready})) begin
        errors++;
        $error("AXI ready outputs unknown after axi_clk edge %0d: awready %b wready %b arready %b", axi_edges,
               s_axi_awready, s_axi_wready, s_axi_arready);
      end
    end

    // the response valids follow the later stage of the AXI reset alone
    if (axi_edges >= RESPONSE_KNOWN_FROM_EDGE) begin
      checks++;
      if ($isunknown({s_axi_bvalid, s_axi_rvalid})) begin
        errors++;
        $error("AXI response valids unknown after axi_clk edge %0d: bvalid %b rvalid %b", axi_edges, s_axi_bvalid,
               s_axi_rvalid);
      end
    end
  end

  initial begin
    int ready_cycle;

    repeat (RESET_CYCLES) @(posedge clk);
    rst_n <= 1'b1;
    axi_rst_n <= 1'b1;

    ready_cycle = -1;
    for (int cycle = 0; cycle < IDLE_CYCLES; cycle++) begin
      @(posedge clk);
      if (ready_cycle < 0 && vtx_ready === 1'b1) begin
        ready_cycle = cycle;
      end
    end
    @(negedge clk);

    $display("xprop: %0d checks, %0d with unknown outputs, vtx_ready high %0d cycles after reset", checks, errors,
             ready_cycle);
    if (errors != 0 || ready_cycle < 0) begin
      $display("FAIL check-xprop: %0d unknown control outputs, vtx_ready %s", errors,
               ready_cycle < 0 ? "never rose" : "rose");
      $fatal(1);
    end
    $display("PASS check-xprop: control outputs known from the second edge of reset on, response valids from the third");
    $finish;
  end

endmodule
