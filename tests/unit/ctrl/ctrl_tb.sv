`timescale 1ns/1ps

module ctrl_tb;
  import binner_pkg::*;

  localparam int CORE_RESET_STAGES = 7;
  localparam int AXI_RESET_STAGES = 2;
  localparam int CLEAR_CYCLES = 132;
  localparam int FLUSH_CYCLES = 40;
  localparam int FRONT_DEPTH = 12;
  localparam int BACK_DEPTH = 20;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // clocks, edge-aligned
  logic clk;
  logic axi_clk;

  initial begin
    clk = 1'b0;
    forever begin
      #0.5 clk = 1'b1;
      #0.5 clk = 1'b0;
    end
  end

  initial begin
    axi_clk = 1'b0;
    forever begin
      #0.5 axi_clk = 1'b1;
      #1.0 axi_clk = 1'b0;
      #0.5;
    end
  end

  // pins
  logic rst_n_pin;
  logic axi_rst_n_pin;
  logic scan_en;

  logic        s_axi_awvalid;
  logic        s_axi_awready;
  logic [11:0] s_axi_awaddr;
  logic        s_axi_wvalid;
  logic        s_axi_wready;
  logic [31:0] s_axi_wdata;
  logic [3:0]  s_axi_wstrb;
  logic        s_axi_bvalid;
  logic        s_axi_bready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arvalid;
  logic        s_axi_arready;
  logic [11:0] s_axi_araddr;
  logic        s_axi_rvalid;
  logic        s_axi_rready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;

  // resets
  logic core_port_rst_n;
  logic core_rst_n;
  logic axi_port_rst_n;
  logic axi_rst_n;

  reset_pipe #(
    .STAGES(CORE_RESET_STAGES)
  ) u_reset_pipe_core (
    .clk       (clk),
    .pin_rst_n (rst_n_pin),
    .hold_rst_n(1'b1),
    .port_rst_n(core_port_rst_n),
    .rst_n     (core_rst_n)
  );

  reset_pipe #(
    .STAGES   (AXI_RESET_STAGES),
    .PORT_HOLD(1'b1)
  ) u_reset_pipe_axi (
    .clk       (axi_clk),
    .pin_rst_n (axi_rst_n_pin),
    .hold_rst_n(rst_n_pin),
    .port_rst_n(axi_port_rst_n),
    .rst_n     (axi_rst_n)
  );

  // devices under test
  logic        access_request;
  logic        access_write;
  logic [11:2] access_address;
  logic [31:0] access_wdata;
  logic [3:0]  access_wstrb;
  logic        access_taken;
  logic        access_finished;
  logic        access_error;
  logic [31:0] access_rdata;
  logic        core_up;

  logic        intake_hold;
  logic        intake_stopped;
  logic        front_idle;
  logic        back_idle;
  logic        chunk_wait;
  logic        clear_start;
  logic        clear_done;
  logic        flush_start;
  logic        flush_done;
  logic [1:0]  cull_mode;
  logic [5:0]  grid_cols;
  logic [5:0]  grid_rows;
  logic [23:0] head_base;
  logic        cfg_valid_x;
  logic        cfg_valid_y;
  logic        cfg_write;
  logic        cfg_table;
  logic [5:0]  cfg_addr;
  logic [27:0] cfg_wdata;
  logic [3:0]  cfg_wstrb;
  logic        cfg_done_x;
  logic        cfg_done_y;
  logic [27:0] cfg_rdata_x;
  logic [27:0] cfg_rdata_y;
  logic        tri_accepted;
  logic        stall_cycle;
  logic        tri_culled;
  logic [1:0]  beat_entries;
  logic [1:0]  beat_links;

  axi_slave u_axi_slave (
    .clk            (axi_clk),
    .rst_n          (axi_rst_n),
    .port_rst_n     (axi_port_rst_n),
    .test_en        (scan_en),
    .s_axi_awvalid  (s_axi_awvalid),
    .s_axi_awready  (s_axi_awready),
    .s_axi_awaddr   (s_axi_awaddr),
    .s_axi_wvalid   (s_axi_wvalid),
    .s_axi_wready   (s_axi_wready),
    .s_axi_wdata    (s_axi_wdata),
    .s_axi_wstrb    (s_axi_wstrb),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (s_axi_bready),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_arvalid  (s_axi_arvalid),
    .s_axi_arready  (s_axi_arready),
    .s_axi_araddr   (s_axi_araddr),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (s_axi_rready),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp),
    .access_request (access_request),
    .access_write   (access_write),
    .access_address (access_address),
    .access_wdata   (access_wdata),
    .access_wstrb   (access_wstrb),
    .access_taken   (access_taken),
    .access_finished(access_finished),
    .access_error   (access_error),
    .access_rdata   (access_rdata),
    .core_up        (core_up)
  );

  csr u_csr (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .port_rst_n     (core_port_rst_n),
    .test_en        (scan_en),
    .access_request (access_request),
    .access_write   (access_write),
    .access_address (access_address),
    .access_wdata   (access_wdata),
    .access_wstrb   (access_wstrb),
    .access_taken   (access_taken),
    .access_finished(access_finished),
    .access_error   (access_error),
    .access_rdata   (access_rdata),
    .core_up        (core_up),
    .intake_hold    (intake_hold),
    .intake_stopped (intake_stopped),
    .front_idle     (front_idle),
    .back_idle      (back_idle),
    .chunk_wait     (chunk_wait),
    .clear_start    (clear_start),
    .clear_done     (clear_done),
    .flush_start    (flush_start),
    .flush_done     (flush_done),
    .cull_mode      (cull_mode),
    .grid_cols      (grid_cols),
    .grid_rows      (grid_rows),
    .head_base      (head_base),
    .cfg_valid_x    (cfg_valid_x),
    .cfg_valid_y    (cfg_valid_y),
    .cfg_write      (cfg_write),
    .cfg_table      (cfg_table),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_wstrb      (cfg_wstrb),
    .cfg_done_x     (cfg_done_x),
    .cfg_done_y     (cfg_done_y),
    .cfg_rdata_x    (cfg_rdata_x),
    .cfg_rdata_y    (cfg_rdata_y),
    .tri_accepted   (tri_accepted),
    .stall_cycle    (stall_cycle),
    .tri_culled     (tri_culled),
    .beat_entries   (beat_entries),
    .beat_links     (beat_links)
  );

  int errors = 0;
  logic started = 1'b0;

  task automatic fail(input string message);
    errors++;
    $display("%0t ERROR %s", $time, message);
  endtask

  // pipeline stand-in
  // intake stops a few cycles after the hold (the rest of a triangle), the
  // front drains FRONT_DEPTH cycles later and the back BACK_DEPTH after that,
  // and a stuck back end never drains and can hold chunk_wait high
  logic traffic;
  logic stuck;
  logic stuck_wait;
  int   boundary_wait;
  int   front_count;
  int   back_count;
  logic hold_seen;

  always @(posedge clk) begin
    if (!core_rst_n) begin
      intake_stopped <= 1'b0;
      hold_seen <= 1'b0;
      boundary_wait <= 0;
      front_count <= 0;
      back_count <= 0;
    end else begin
      hold_seen <= intake_hold;
      if (intake_hold && !hold_seen) begin
        boundary_wait <= traffic ? $urandom_range(0, 6) : $urandom_range(0, 1);
      end else if (boundary_wait > 0) begin
        boundary_wait <= boundary_wait - 1;
      end
      intake_stopped <= intake_hold & hold_seen & (boundary_wait == 0);
      if (traffic && !intake_stopped) begin
        front_count <= FRONT_DEPTH;
      end else if (front_count > 0) begin
        front_count <= front_count - 1;
      end
      if (front_count > 0) begin
        back_count <= BACK_DEPTH;
      end else if (back_count > 0) begin
        back_count <= back_count - 1;
      end
      if (clear_start) begin
        back_count <= 0;
      end
    end
  end

  assign front_idle = front_count == 0;
  assign back_idle = (back_count == 0) & ~stuck;
  assign chunk_wait = stuck & stuck_wait;

  // bin update stand-in
  int clear_count;
  int flush_count;
  int clear_timer;
  int flush_timer;
  logic [23:0] clear_head_base;
  string command_log;

  always @(posedge clk) begin
    if (!core_rst_n) begin
      clear_done <= 1'b0;
      flush_done <= 1'b0;
      clear_timer <= 0;
      flush_timer <= 0;
    end else begin
      clear_done <= clear_timer == 1;
      flush_done <= flush_timer == 1;
      if (clear_timer > 0) begin
        clear_timer <= clear_timer - 1;
      end
      if (flush_timer > 0) begin
        flush_timer <= flush_timer - 1;
      end
      if (clear_start && started) begin
        if (!(intake_stopped && front_idle)) begin
          fail("clear_start while the front end runs");
        end
        if (clear_timer != 0 || flush_timer != 0) begin
          fail("clear_start during a command");
        end
        clear_timer <= CLEAR_CYCLES;
        clear_count <= clear_count + 1;
        clear_head_base <= head_base;
        command_log <= {command_log, "C"};
      end
      if (flush_start && started) begin
        if (!(intake_stopped && front_idle && back_idle)) begin
          fail("flush_start before the pipeline drained");
        end
        if (clear_timer != 0 || flush_timer != 0) begin
          fail("flush_start during a command");
        end
        flush_timer <= FLUSH_CYCLES;
        flush_count <= flush_count + 1;
        command_log <= {command_log, "F"};
      end
    end
  end

  // warp configuration stand-in with the timing of the real unit: taken on
  // the edge after cfg_valid, breakpoints written one cycle later, table words
  // two, cfg_done and read data three
  logic [15:0] breakpoint_memory [2][64];
  logic [27:0] table_memory [2][64];
  int          config_stage [2];
  logic        config_write [2];
  logic        config_table [2];
  logic [5:0]  config_address [2];
  logic [27:0] config_data [2];
  logic [3:0]  config_strobe [2];
  logic        config_done [2];
  logic [27:0] config_rdata [2];

  always @(posedge clk) begin
    for (int axis = 0; axis < 2; axis++) begin
      logic valid;
      valid = axis == 0 ? cfg_valid_x : cfg_valid_y;
      if (!core_rst_n) begin
        config_stage[axis] <= 0;
        config_done[axis] <= 1'b0;
      end else begin
        config_done[axis] <= config_stage[axis] == 3;
        if (valid && config_stage[axis] == 0 && !config_done[axis]) begin
          if (started && !(intake_stopped && front_idle && back_idle)) begin
            fail("configuration access before the pipeline drained");
          end
          config_stage[axis] <= 1;
          config_write[axis] <= cfg_write;
          config_table[axis] <= cfg_table;
          config_address[axis] <= cfg_addr;
          config_data[axis] <= cfg_wdata;
          config_strobe[axis] <= cfg_wstrb;
        end else if (config_stage[axis] == 3) begin
          config_stage[axis] <= 0;
        end else if (config_stage[axis] > 0) begin
          config_stage[axis] <= config_stage[axis] + 1;
        end
        if (config_stage[axis] == 1 && config_write[axis] && !config_table[axis]) begin
          for (int lane = 0; lane < 2; lane++) begin
            if (config_strobe[axis][lane]) begin
              breakpoint_memory[axis][config_address[axis]][lane * 8 +: 8] <= config_data[axis][lane * 8 +: 8];
            end
          end
        end
        if (config_stage[axis] == 2 && config_write[axis] && config_table[axis]) begin
          table_memory[axis][config_address[axis]] <= config_data[axis];
        end
        if (config_stage[axis] == 3) begin
          config_rdata[axis] <= config_table[axis] ? table_memory[axis][config_address[axis]] : {12'd0, breakpoint_memory[axis][config_address[axis]]};
        end
      end
    end
  end

  initial begin
    for (int axis = 0; axis < 2; axis++) begin
      for (int word = 0; word < 64; word++) begin
        breakpoint_memory[axis][word] = '0;
        table_memory[axis][word] = '0;
      end
    end
  end

  assign cfg_done_x = config_done[0];
  assign cfg_done_y = config_done[1];
  assign cfg_rdata_x = config_rdata[0];
  assign cfg_rdata_y = config_rdata[1];

  // configuration outputs move only with the pipeline drained
  logic [37:0] config_last;

  always @(posedge clk) begin
    config_last <= {cull_mode, grid_cols, grid_rows, head_base};
    if (started && core_rst_n && config_last != {cull_mode, grid_cols, grid_rows, head_base}) begin
      if (!(intake_stopped && front_idle && back_idle)) begin
        fail("configuration changed while the pipeline ran");
      end
    end
  end

  // events
  int model_triangles;
  int model_culled;
  int model_entries;
  int model_links;
  int model_stalls;

  always @(posedge clk) begin
    if (clear_done || !core_rst_n) begin
      model_triangles <= 0;
      model_culled <= 0;
      model_entries <= 0;
      model_links <= 0;
      model_stalls <= 0;
    end else begin
      model_triangles <= model_triangles + int'(tri_accepted);
      model_culled <= model_culled + int'(tri_culled);
      model_entries <= model_entries + int'(beat_entries);
      model_links <= model_links + int'(beat_links);
      model_stalls <= model_stalls + int'(stall_cycle);
    end
  end

  // reset rules at the AXI ports
  // the ready outputs fall for either reset, the response valids for axi_rst_n alone
  int axi_reset_edges = 0;
  int axi_own_reset_edges = 0;

  always @(posedge axi_clk) begin
    if (started && axi_reset_edges >= 2) begin
      if (s_axi_awready || s_axi_wready || s_axi_arready) begin
        fail("AXI ready output high in reset");
      end
    end
    if (started && axi_own_reset_edges >= 3) begin
      if (s_axi_bvalid || s_axi_rvalid) begin
        fail("AXI response valid high in an AXI reset");
      end
    end
    axi_reset_edges <= (!axi_rst_n_pin || !rst_n_pin) ? axi_reset_edges + 1 : 0;
    axi_own_reset_edges <= !axi_rst_n_pin ? axi_own_reset_edges + 1 : 0;
    if (started && ((s_axi_awvalid && s_axi_awready) || (s_axi_arvalid && s_axi_arready))) begin
      if (!axi_rst_n || !core_rst_n || !u_axi_slave.up) begin
        fail("access taken while its logic is in reset");
      end
    end
    if (started && s_axi_awready != s_axi_wready) begin
      fail("AWREADY and WREADY apart");
    end
  end

  // responses hold until taken, through a core reset too
  logic       b_last_valid;
  logic       b_last_ready;
  logic [1:0] b_last_resp;
  logic       r_last_valid;
  logic       r_last_ready;
  logic [1:0] r_last_resp;
  logic [31:0] r_last_data;

  always @(posedge axi_clk) begin
    if (started && axi_own_reset_edges == 0 && axi_rst_n_pin) begin
      if (b_last_valid && !b_last_ready && (!s_axi_bvalid || s_axi_bresp != b_last_resp)) begin
        fail("write response changed before it was taken");
      end
      if (r_last_valid && !r_last_ready && (!s_axi_rvalid || s_axi_rresp != r_last_resp || s_axi_rdata != r_last_data)) begin
        fail("read response changed before it was taken");
      end
    end
    b_last_valid <= s_axi_bvalid;
    b_last_ready <= s_axi_bready;
    b_last_resp <= s_axi_bresp;
    r_last_valid <= s_axi_rvalid;
    r_last_ready <= s_axi_rready;
    r_last_resp <= s_axi_rresp;
    r_last_data <= s_axi_rdata;
  end

  // AXI master
  // the bench drives and samples only at falling edges, so it never depends
  // on the order of processes at a rising edge
  task automatic axi_idle();
    s_axi_awvalid <= 1'b0;
    s_axi_wvalid <= 1'b0;
    s_axi_arvalid <= 1'b0;
    s_axi_bready <= 1'b0;
    s_axi_rready <= 1'b0;
  endtask

  task automatic write_request(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe);
    int gap;
    gap = $urandom_range(0, 2);
    s_axi_awvalid <= 1'b1;
    s_axi_awaddr <= address;
    s_axi_wdata <= data;
    s_axi_wstrb <= strobe;
    s_axi_wvalid <= gap == 0;
    for (int i = 0; i < gap; i++) begin
      @(negedge axi_clk);
      if (s_axi_awready) begin
        fail("write taken without WVALID");
      end
      @(negedge axi_clk);
    end
    s_axi_wvalid <= 1'b1;
    do begin
      @(negedge axi_clk);
    end while (!s_axi_awready);
    @(negedge axi_clk);
    s_axi_awvalid <= 1'b0;
    s_axi_wvalid <= 1'b0;
  endtask

  task automatic write_response(output logic [1:0] resp);
    repeat ($urandom_range(0, 3)) @(negedge axi_clk);
    s_axi_bready <= 1'b1;
    while (!s_axi_bvalid) begin
      @(negedge axi_clk);
    end
    resp = s_axi_bresp;
    @(negedge axi_clk);
    s_axi_bready <= 1'b0;
  endtask

  task automatic read_request(input logic [11:0] address);
    s_axi_arvalid <= 1'b1;
    s_axi_araddr <= address;
    do begin
      @(negedge axi_clk);
    end while (!s_axi_arready);
    @(negedge axi_clk);
    s_axi_arvalid <= 1'b0;
  endtask

  task automatic read_response(output logic [1:0] resp, output logic [31:0] data);
    repeat ($urandom_range(0, 3)) @(negedge axi_clk);
    s_axi_rready <= 1'b1;
    while (!s_axi_rvalid) begin
      @(negedge axi_clk);
    end
    resp = s_axi_rresp;
    data = s_axi_rdata;
    @(negedge axi_clk);
    s_axi_rready <= 1'b0;
  endtask

  task automatic write_check(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe, input logic [1:0] expected);
    logic [1:0] resp;
    write_request(address, data, strobe);
    write_response(resp);
    if (resp !== expected) begin
      fail($sformatf("write 0x%03x = 0x%08x strobe %b answered %0d, expected %0d", address, data, strobe, resp, expected));
    end
  endtask

  task automatic read_check(input logic [11:0] address, input logic [31:0] expected_data, input logic [1:0] expected);
    logic [1:0]  resp;
    logic [31:0] data;
    read_request(address);
    read_response(resp, data);
    if (resp !== expected || data !== expected_data) begin
      fail($sformatf("read 0x%03x gave 0x%08x resp %0d, expected 0x%08x resp %0d", address, data, resp, expected_data, expected));
    end
  endtask

  task automatic read_value(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] resp;
    read_request(address);
    read_response(resp, data);
    if (resp !== OKAY) begin
      fail($sformatf("read 0x%03x answered %0d", address, resp));
    end
  endtask

  // resets
  task automatic core_reset(input int cycles);
    rst_n_pin <= 1'b0;
    repeat (cycles) @(posedge clk);
    @(negedge clk);
    rst_n_pin <= 1'b1;
  endtask

  task automatic axi_reset(input int cycles);
    axi_rst_n_pin <= 1'b0;
    axi_idle();
    repeat (cycles) @(posedge axi_clk);
    @(negedge axi_clk);
    axi_rst_n_pin <= 1'b1;
  endtask

  task automatic wait_intake_open(output int cycles);
    cycles = 0;
    while (!rst_n_pin) begin
      @(negedge clk);
    end
    while (intake_hold || !core_up) begin
      @(negedge clk);
      cycles++;
    end
  endtask

  task automatic settle_core();
    int cycles;
    wait_intake_open(cycles);
    repeat (4) @(negedge clk);
  endtask

  function automatic logic [11:0] breakpoint_address(input int axis, input int eye, input int segment);
    return 12'h400 + 12'(axis * 256 + eye * 128 + segment * 4);
  endfunction

  function automatic logic [11:0] table_address(input int axis, input int eye, input int segment);
    return 12'h800 + 12'(axis * 256 + eye * 128 + segment * 4);
  endfunction

  // tests
  logic [11:0] unmapped_offsets [] = '{12'h014, 12'h018, 12'h01C, 12'h034, 12'h038, 12'h03C, 12'h040, 12'h3FC, 12'h600, 12'h7FC, 12'hA00, 12'hFFC};

  task automatic test_reset_values();
    read_check(12'h000, 32'h0, OKAY);
    read_check(12'h004, 32'h0, OKAY);
    read_check(12'h00C, 32'h2020, OKAY);
    read_check(12'h010, 32'h0, OKAY);
    for (int offset = 'h20; offset <= 'h30; offset += 4) begin
      read_check(12'(offset), 32'h0, OKAY);
    end
    read_check(12'h008, 32'h8, OKAY);
  endtask

  task automatic test_map();
    int clears;
    clears = clear_count;
    foreach (unmapped_offsets[i]) begin
      read_check(unmapped_offsets[i], 32'h0, SLVERR);
      write_check(unmapped_offsets[i], 32'hFFFF_FFFF, 4'hF, SLVERR);
    end
    for (int offset = 'h20; offset <= 'h30; offset += 4) begin
      write_check(12'(offset), 32'h1234_5678, 4'hF, OKAY);
      read_check(12'(offset), 32'h0, OKAY);
    end
    write_check(12'h008, 32'hFFFF_FFFF, 4'hF, OKAY);
    write_check(12'h004, 32'h0000_0000, 4'hF, OKAY);
    write_check(12'h004, 32'h0000_0003, 4'hE, OKAY);
    if (clear_count != clears || flush_count != 0) begin
      fail("a command ran for a write without command bits");
    end
  endtask

  task automatic test_registers();
    int clears;
    write_check(12'h000, 32'hFFFF_FFFD, 4'hF, OKAY);
    read_check(12'h000, 32'h1, OKAY);
    if (cull_mode != 2'd1) begin
      fail("cull_mode not written");
    end
    write_check(12'h000, 32'h0000_0002, 4'hE, OKAY);
    read_check(12'h000, 32'h1, OKAY);
    write_check(12'h00C, 32'h0000_0810, 4'hF, OKAY);
    read_check(12'h00C, 32'h0810, OKAY);
    if (grid_cols != 6'd16 || grid_rows != 6'd8) begin
      fail("grid outputs wrong");
    end
    write_check(12'h00C, 32'h0000_0000, 4'hF, SLVERR);
    write_check(12'h00C, 32'h0000_2100, 4'h2, SLVERR);
    write_check(12'h00C, 32'h0000_0021, 4'h1, SLVERR);
    write_check(12'h00C, 32'h0000_0001, 4'h2, SLVERR);
    read_check(12'h00C, 32'h0810, OKAY);
    write_check(12'h00C, 32'hFFFF_20C1, 4'h1, OKAY);
    read_check(12'h00C, 32'h0801, OKAY);
    write_check(12'h00C, 32'h0000_2020, 4'h2, OKAY);
    read_check(12'h00C, 32'h2001, OKAY);
    write_check(12'h00C, 32'h0000_2020, 4'hF, OKAY);
    clears = clear_count;
    write_check(12'h010, 32'hAB12_3456, 4'h5, OKAY);
    read_check(12'h010, 32'h0012_0056, OKAY);
    if (clear_count != clears + 1 || clear_head_base != 24'h12_0056) begin
      fail("head base write did not run a clear with the new base");
    end
    write_check(12'h010, 32'h0000_0000, 4'hF, OKAY);
  endtask

  task automatic test_commands();
    int clears;
    int flushes;
    clears = clear_count;
    flushes = flush_count;
    command_log = "";
    write_check(12'h004, 32'h1, 4'h1, OKAY);
    write_check(12'h004, 32'h2, 4'h1, OKAY);
    write_check(12'h004, 32'h3, 4'h1, OKAY);
    if (command_log != "CFCF") begin
      fail($sformatf("commands ran as %s, expected CFCF", command_log));
    end
    if (clear_count != clears + 2 || flush_count != flushes + 2) begin
      fail("command counts wrong");
    end
  endtask

  task automatic test_counters();
    logic [31:0] value;
    repeat (3) @(negedge clk);
    for (int i = 0; i < 200; i++) begin
      @(negedge clk);
      tri_accepted <= $urandom_range(0, 1);
      tri_culled <= $urandom_range(0, 3) == 0;
      stall_cycle <= $urandom_range(0, 1);
      beat_entries <= 2'($urandom_range(0, 2));
      beat_links <= 2'($urandom_range(0, 2)) & 2'($urandom_range(0, 1));
    end
    @(negedge clk);
    tri_accepted <= 1'b0;
    tri_culled <= 1'b0;
    stall_cycle <= 1'b0;
    beat_entries <= 2'd0;
    beat_links <= 2'd0;
    repeat (4) @(negedge clk);
    read_check(12'h020, 32'(model_triangles), OKAY);
    read_check(12'h024, 32'(model_culled), OKAY);
    read_check(12'h028, 32'(model_entries), OKAY);
    read_check(12'h02C, 32'(model_links), OKAY);
    read_check(12'h030, 32'(model_stalls), OKAY);
    read_value(12'h020, value);
    if (value == 0) begin
      fail("no triangles counted");
    end
    write_check(12'h004, 32'h1, 4'h1, OKAY);
    for (int offset = 'h20; offset <= 'h30; offset += 4) begin
      read_check(12'(offset), 32'h0, OKAY);
    end
  endtask

  task automatic test_tables();
    logic [27:0] expected [2][2][32];
    logic [15:0] expected_breakpoint [2][2][32];
    for (int axis = 0; axis < 2; axis++) begin
      for (int eye = 0; eye < 2; eye++) begin
        for (int segment = 0; segment < 32; segment += 7) begin
          expected[axis][eye][segment] = 28'($urandom());
          expected_breakpoint[axis][eye][segment] = 16'($urandom());
          write_check(table_address(axis, eye, segment), {4'hF, expected[axis][eye][segment]}, 4'hF, OKAY);
          write_check(breakpoint_address(axis, eye, segment), {16'hFFFF, expected_breakpoint[axis][eye][segment]}, 4'hF, OKAY);
        end
      end
    end
    for (int axis = 0; axis < 2; axis++) begin
      for (int eye = 0; eye < 2; eye++) begin
        for (int segment = 0; segment < 32; segment += 7) begin
          read_check(table_address(axis, eye, segment), {4'h0, expected[axis][eye][segment]}, OKAY);
          read_check(breakpoint_address(axis, eye, segment), {16'h0, expected_breakpoint[axis][eye][segment]}, OKAY);
        end
      end
    end
    write_check(table_address(1, 0, 3), 32'h0123_4567, 4'h7, SLVERR);
    read_check(table_address(1, 0, 3), 32'h0, OKAY);
    write_check(breakpoint_address(0, 1, 5), 32'h0000_AB00, 4'h2, OKAY);
    read_check(breakpoint_address(0, 1, 5), 32'h0000_AB00, OKAY);
    write_check(breakpoint_address(0, 1, 5), 32'h0000_00CD, 4'h1, OKAY);
    read_check(breakpoint_address(0, 1, 5), 32'h0000_ABCD, OKAY);
    write_check(breakpoint_address(0, 1, 5), 32'h0000_0000, 4'hC, OKAY);
    read_check(breakpoint_address(0, 1, 5), 32'h0000_ABCD, OKAY);
  endtask

  task automatic test_write_first();
    logic [1:0]  resp;
    logic [31:0] data;
    @(negedge axi_clk);
    s_axi_arvalid <= 1'b1;
    s_axi_araddr <= 12'h000;
    s_axi_awvalid <= 1'b1;
    s_axi_awaddr <= 12'h000;
    s_axi_wvalid <= 1'b1;
    s_axi_wdata <= 32'h2;
    s_axi_wstrb <= 4'h1;
    do begin
      @(negedge axi_clk);
      if (s_axi_arready) begin
        fail("read taken ahead of a waiting write");
      end
    end while (!s_axi_awready);
    @(negedge axi_clk);
    s_axi_awvalid <= 1'b0;
    s_axi_wvalid <= 1'b0;
    write_response(resp);
    if (resp !== OKAY) begin
      fail("write of the write-first pair failed");
    end
    do begin
      @(negedge axi_clk);
    end while (!s_axi_arready);
    @(negedge axi_clk);
    s_axi_arvalid <= 1'b0;
    read_response(resp, data);
    if (data !== 32'h2) begin
      fail("read of the write-first pair did not see the write");
    end
    write_check(12'h000, 32'h0, 4'h1, OKAY);
  endtask

  task automatic test_traffic();
    traffic <= 1'b1;
    for (int i = 0; i < 8; i++) begin
      repeat ($urandom_range(0, 40)) @(negedge clk);
      write_check(12'h000, 32'(i % 4), 4'h1, OKAY);
      read_check(12'h000, 32'(i % 4), OKAY);
      write_check(table_address(i % 2, 1, i), 32'(i * 977), 4'hF, OKAY);
      read_check(table_address(i % 2, 1, i), 32'(i * 977), OKAY);
      write_check(12'h004, 32'($urandom_range(1, 3)), 4'h1, OKAY);
    end
    traffic <= 1'b0;
    write_check(12'h000, 32'h0, 4'h1, OKAY);
  endtask

  task automatic test_timeout();
    logic [1:0] resp;
    longint start;
    longint took;
    traffic <= 1'b1;
    stuck <= 1'b1;
    stuck_wait <= 1'b1;
    repeat (10) @(negedge clk);
    write_request(table_address(0, 0, 9), 32'h0AA_AAAA, 4'hF);
    start = $time;
    s_axi_bready <= 1'b1;
    while (!s_axi_bvalid) begin
      @(negedge axi_clk);
    end
    took = $time - start;
    resp = s_axi_bresp;
    @(negedge axi_clk);
    s_axi_bready <= 1'b0;
    if (resp !== SLVERR || took < DRAIN_TIMEOUT || took > DRAIN_TIMEOUT + 16) begin
      fail($sformatf("drain answered %0d after %0d cycles, expected SLVERR after the time-out", resp, took));
    end
    $display("drain time-out answered %0d cycles after the write was taken", took);
    if (intake_hold) begin
      fail("intake still held after the time-out");
    end
    stuck <= 1'b0;
    read_check(table_address(0, 0, 9), 32'h0, OKAY);
    stuck <= 1'b1;
    fork
      begin
        write_check(table_address(0, 0, 9), 32'h0BB_BBBB, 4'hF, OKAY);
      end
      begin
        for (int i = 0; i < 3; i++) begin
          repeat (900) @(negedge clk);
          stuck_wait <= 1'b0;
          @(negedge clk);
          stuck_wait <= 1'b1;
        end
        repeat (500) @(negedge clk);
        stuck <= 1'b0;
      end
    join
    traffic <= 1'b0;
    stuck_wait <= 1'b0;
    read_check(table_address(0, 0, 9), 32'h0BB_BBBB, OKAY);
    stuck <= 1'b1;
    stuck_wait <= 1'b1;
    write_check(12'h004, 32'h1, 4'h1, OKAY);
    stuck <= 1'b0;
    stuck_wait <= 1'b0;
  endtask

  // an AXI reset while a write waits in the core, after which the write still
  // lands, its answer is dropped and a read offered straight after the reset
  // gets its own answer
  task automatic test_axi_reset_outstanding(input int delay);
    logic [1:0]  resp;
    logic [31:0] data;
    logic [27:0] value;
    value = 28'(32'h0100_0000 + delay);
    stuck <= 1'b1;
    @(negedge axi_clk);
    write_request(table_address(1, 1, 31), {4'h0, value}, 4'hF);
    repeat (delay) @(negedge clk);
    axi_reset(4);
    s_axi_arvalid <= 1'b1;
    s_axi_araddr <= 12'h00C;
    repeat (30) begin
      @(negedge axi_clk);
      if (s_axi_arready || s_axi_rvalid || s_axi_bvalid) begin
        fail("AXI side answered while the core held an access");
      end
    end
    stuck <= 1'b0;
    do begin
      @(negedge axi_clk);
      if (s_axi_bvalid) begin
        fail("dropped write answer offered after an AXI reset");
      end
    end while (!s_axi_arready);
    @(negedge axi_clk);
    s_axi_arvalid <= 1'b0;
    read_response(resp, data);
    if (resp !== OKAY || data !== 32'h2020) begin
      fail($sformatf("read after an AXI reset gave 0x%08x resp %0d", data, resp));
    end
    read_check(table_address(1, 1, 31), {4'h0, value}, OKAY);
  endtask

  // a core reset at every offset into a table write, after which the answer
  // is OKAY with the new word or SLVERR with the old one, and a write held in
  // the drain is always refused
  task automatic reset_after(input int delay, input logic after_handshake);
    if (after_handshake) begin
      do begin
        @(negedge axi_clk);
      end while (!s_axi_awready);
      @(negedge axi_clk);
    end
    repeat (delay) @(negedge clk);
    core_reset(8 + delay % 3);
    stuck <= 1'b0;
  endtask

  task automatic core_reset_trial(input int delay, input logic after_handshake, input logic hold_drain, output logic applied);
    logic [1:0]  resp;
    logic [31:0] data;
    logic [27:0] old_value;
    logic [27:0] new_value;
    old_value = table_memory[0][6];
    new_value = old_value + 28'd1;
    stuck <= hold_drain;
    fork
      begin
        write_request(table_address(0, 0, 6), {4'h0, new_value}, 4'hF);
        write_response(resp);
      end
      begin
        reset_after(delay, after_handshake);
      end
    join
    settle_core();
    read_value(table_address(0, 0, 6), data);
    applied = resp === OKAY;
    if (!((resp === OKAY && data[27:0] === new_value) || (resp === SLVERR && data[27:0] === old_value))) begin
      fail($sformatf("core reset %0d cycles into a write: answer %0d, table 0x%07x, old 0x%07x", delay, resp, data[27:0], old_value));
    end
  endtask

  task automatic test_core_reset_sweep();
    logic applied;
    int   refused;
    refused = 0;
    for (int delay = 0; delay < 12; delay++) begin
      core_reset_trial(delay, 1'b0, 1'b0, applied);
    end
    for (int delay = 0; delay < 16; delay++) begin
      core_reset_trial(delay, 1'b1, 1'b1, applied);
      if (applied) begin
        fail($sformatf("write held in the drain was applied across a core reset after %0d cycles", delay));
      end
    end
    for (int delay = 0; delay < 30; delay++) begin
      core_reset_trial(delay, 1'b1, 1'b0, applied);
      refused += int'(!applied);
    end
    $display("core reset sweep: %0d of 30 free-running writes refused", refused);
  endtask

  task automatic test_axi_reset_sweep();
    logic [1:0]  resp;
    logic [31:0] data;
    for (int delay = 0; delay < 24; delay++) begin
      fork
        begin
          write_request(12'h000, 32'(delay % 4), 4'h1);
        end
        begin
          repeat (delay) @(negedge clk);
        end
      join_any
      disable fork;
      axi_reset(4);
      read_check(12'h00C, 32'h2020, OKAY);
      write_check(12'h000, 32'h0, 4'h1, OKAY);
      read_check(12'h000, 32'h0, OKAY);
    end
  endtask

  task automatic test_core_reset_blocks();
    fork
      core_reset(8);
      begin
        repeat (2) @(negedge clk);
        read_check(12'h00C, 32'h2020, OKAY);
      end
    join
    settle_core();
  endtask

  // a read answer offered when the core is reset stays offered, unchanged,
  // with the value from before the reset
  task automatic test_held_answer();
    logic [1:0]  resp;
    logic [31:0] data;
    write_check(12'h000, 32'h3, 4'h1, OKAY);
    read_request(12'h000);
    while (!s_axi_rvalid) begin
      @(negedge axi_clk);
    end
    fork
      core_reset(8);
      repeat (12) begin
        @(negedge clk);
        if (!s_axi_rvalid) begin
          fail("read answer withdrawn in a core reset");
        end
      end
    join
    repeat (2) @(negedge axi_clk);
    read_response(resp, data);
    if (resp !== OKAY || data !== 32'h3) begin
      fail($sformatf("held read answer came back as 0x%08x resp %0d", data, resp));
    end
    settle_core();
    read_check(12'h000, 32'h0, OKAY);
  endtask

  task automatic test_both_resets(input int offset);
    fork
      core_reset(8);
      begin
        repeat (offset) @(negedge clk);
        axi_reset(4);
      end
    join
    settle_core();
    read_check(12'h00C, 32'h2020, OKAY);
    read_check(12'h000, 32'h0, OKAY);
  endtask

  int reset_cycles;

  initial begin
    rst_n_pin = 1'b0;
    axi_rst_n_pin = 1'b0;
    scan_en = 1'b0;
    traffic = 1'b0;
    stuck = 1'b0;
    stuck_wait = 1'b0;
    tri_accepted = 1'b0;
    stall_cycle = 1'b0;
    tri_culled = 1'b0;
    beat_entries = 2'd0;
    beat_links = 2'd0;
    clear_count = 0;
    flush_count = 0;
    command_log = "";
    axi_idle();
    s_axi_awaddr = '0;
    s_axi_araddr = '0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;

    // minimum lengths from the start
    fork
      begin
        repeat (8) @(posedge clk);
        @(negedge clk);
        rst_n_pin <= 1'b1;
      end
      begin
        repeat (4) @(posedge axi_clk);
        @(negedge axi_clk);
        axi_rst_n_pin <= 1'b1;
      end
    join
    started = 1'b1;
    clear_count = 0;
    wait_intake_open(reset_cycles);
    $display("intake opens %0d cycles after rst_n rises", reset_cycles);
    if ($isunknown({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid, s_axi_bresp, s_axi_rresp, access_request, access_taken, access_finished, core_up})) begin
      fail("AXI control output unknown after reset");
    end
    if ($isunknown({intake_hold, clear_start, flush_start, cfg_valid_x, cfg_valid_y, cull_mode, grid_cols, grid_rows, head_base})) begin
      fail("core control output unknown after reset");
    end
    if (reset_cycles > 190) begin
      fail("automatic clear too slow");
    end
    if (clear_count != 1) begin
      fail("no automatic clear after reset");
    end

    test_reset_values();
    $display("%0t %s done", $time, "reset_values");
    test_map();
    $display("%0t %s done", $time, "map");
    test_registers();
    $display("%0t %s done", $time, "registers");
    test_commands();
    $display("%0t %s done", $time, "commands");
    test_counters();
    $display("%0t %s done", $time, "counters");
    test_tables();
    $display("%0t %s done", $time, "tables");
    test_write_first();
    $display("%0t %s done", $time, "write_first");
    test_traffic();
    $display("%0t %s done", $time, "traffic");
    test_timeout();
    $display("%0t %s done", $time, "timeout");
    for (int delay = 0; delay < 12; delay++) begin
      test_axi_reset_outstanding(delay);
    end
    test_core_reset_sweep();
    $display("%0t %s done", $time, "core_reset_sweep");
    test_axi_reset_sweep();
    $display("%0t %s done", $time, "axi_reset_sweep");
    test_core_reset_blocks();
    $display("%0t %s done", $time, "core_reset_blocks");
    test_held_answer();
    for (int offset = 0; offset < 6; offset++) begin
      test_both_resets(offset);
    end

    if (errors == 0) begin
      $display("PASS ctrl_tb");
    end else begin
      $error("FAIL ctrl_tb, %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2000000;
    $error("FAIL ctrl_tb, watchdog");
    $finish;
  end

endmodule
