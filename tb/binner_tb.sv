`timescale 1ns/1ps

module binner_tb;

  localparam int DRAIN_TIMEOUT = 1024;
  localparam int FIRST_WRITE_LIMIT = 26;
  localparam int READY_AFTER_RESET = 200;
  localparam int CORE_RESET_MIN = 8;
  localparam int AXI_RESET_MIN = 4;
  localparam int CLEAR_LOW_MIN = 128;
  localparam int HELD_POINTERS = 4;
  localparam int LANES_MIN = 5;
  // six-bin streams run at 63/64 in steady state; a finite run gets some slack
  localparam real SIX_BIN_RATE_MIN = 0.96;
  localparam int MAX_ERRORS = 20;
  localparam int SCRIPT_WORDS = 65536;
  localparam int LIST_WORDS = 262144;
  localparam int AXI_WAIT_LIMIT = 20000;

  localparam logic [1:0] OKAY = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;

  localparam logic [1:0] KIND_PRIMITIVE = 2'd1;
  localparam logic [1:0] KIND_LINK = 2'd2;
  localparam logic [1:0] KIND_END = 2'd3;

  localparam logic [11:0] REG_CONTROL = 12'h000;
  localparam logic [11:0] REG_COMMAND = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_GRID = 12'h00C;
  localparam logic [11:0] REG_HEAD_BASE = 12'h010;
  localparam logic [11:0] REG_TRIANGLES = 12'h020;
  localparam logic [11:0] REG_STALLS = 12'h030;
  localparam logic [11:0] REG_TABLES = 12'h800;

  // ports
  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  logic rst_n = 1'b0;
  logic axi_rst_n = 1'b0;

  logic vtx_valid = 1'b0;
  logic vtx_ready;
  logic [63:0] vtx_data = '0;

  logic fc_valid = 1'b0;
  logic fc_ready;
  logic [23:0] fc_data = '0;

  logic lst_valid;
  logic lst_ready = 1'b0;
  logic [127:0] lst_data;

  logic s_axi_awvalid = 1'b0;
  logic s_axi_awready;
  logic [11:0] s_axi_awaddr = '0;
  logic s_axi_wvalid = 1'b0;
  logic s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_bvalid;
  logic s_axi_bready = 1'b0;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid = 1'b0;
  logic s_axi_arready;
  logic [11:0] s_axi_araddr = '0;
  logic s_axi_rvalid;
  logic s_axi_rready = 1'b0;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;

  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  binner dut (
    .clk(clk),
    .rst_n(rst_n),
    .axi_clk(axi_clk),
    .axi_rst_n(axi_rst_n),
    .vtx_valid(vtx_valid),
    .vtx_ready(vtx_ready),
    .vtx_data(vtx_data),
    .fc_valid(fc_valid),
    .fc_ready(fc_ready),
    .fc_data(fc_data),
    .lst_valid(lst_valid),
    .lst_ready(lst_ready),
    .lst_data(lst_data),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  `include "binner_tb_common.svh"
  `include "binner_tb_case.svh"
  `include "binner_tb_streams.svh"
  `include "binner_tb_axi.svh"
  `include "binner_tb_lists.svh"
  `include "binner_tb_runs.svh"

  // clocks
  // both clocks change in the same step, so that the paths between the domains
  // see edge-aligned clocks as at the block's pins
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.0;
    end
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      axi_clk = ~axi_clk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  initial begin
    int seed;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    seed_random(seed);
    $display("binner_tb: test %s seed %0d", test_name, seed);

    case (test_name)
      "workload": run_workload();
      "six_bin": run_six_bin();
      "quarter": run_quarter();
      "idle": run_idle();
      "random": run_random();
      "config": run_config();
      "boundary": run_boundary();
      "tiled": run_tiled();
      "large_small": run_large_small();
      "exhaust": run_exhaust();
      "clear": run_clear();
      "resets": run_resets();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    finish_run();
  end

endmodule

