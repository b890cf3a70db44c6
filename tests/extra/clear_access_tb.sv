`timescale 1ns/1ps

module clear_access_tb;

  // sign-off's mutants build the block flat, without its parameter, so the
  // lane count is set only where the build defines it
`ifdef BENCH_LANES
  localparam int LANES = `BENCH_LANES;
`else
  localparam int LANES = 8;
`endif

  localparam logic [1:0] OKAY = 2'd0;

  localparam logic [1:0] KIND_PRIMITIVE = 2'd1;
  localparam logic [1:0] KIND_LINK = 2'd2;
  localparam logic [1:0] KIND_END = 2'd3;

  localparam logic [11:0] REG_CONTROL = 12'h000;
  localparam logic [11:0] REG_COMMAND = 12'h004;
  localparam logic [11:0] REG_GRID = 12'h00C;
  localparam logic [11:0] REG_HEAD_BASE = 12'h010;
  localparam logic [11:0] REG_TRIANGLES = 12'h020;
  localparam logic [11:0] REG_CULLED = 12'h024;
  localparam logic [11:0] REG_ENTRIES = 12'h028;
  localparam logic [11:0] REG_BREAKPOINTS = 12'h400;
  localparam logic [11:0] REG_TABLES = 12'h800;

  localparam int BIN_UNITS = 512;
  localparam int GRID_SIZE = 32;
  localparam int HEAD_CHUNKS = 2048;
  localparam int PATTERN_SIZE = 10;
  localparam int PATTERN_ROUNDS = 4;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int ACCESS_LIMIT = 6000;
  localparam int DRAIN_LIMIT = 20000;
  localparam int QUIET_CYCLES = 64;
  localparam int MAX_ERRORS = 20;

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

`ifdef BENCH_LANES
  binner #(.LANES(LANES)) dut (.*);
`else
  binner dut (.*);
`endif

  typedef struct {
    int row0;
    int row1;
    int column0;
    int column1;
    bit negative;
  } shape_t;

  real period_ns = 1.0;
  string test_name = "all";
  int offer_override = -1;
  longint cycle = 0;
  longint watchdog_limit = 200000;
  int error_count = 0;

  // stream sources
  logic [63:0] vertex_queue [$];
  logic [23:0] next_chunk = 24'h800000;
  logic [23:0] frame_first_chunk = 24'h800000;
  logic next_vtx_valid = 1'b0;
  logic [63:0] next_vtx_data = '0;
  logic next_fc_valid = 1'b0;
  logic [23:0] next_fc_data = '0;
  logic [23:0] next_id = 24'h000100;

  // configuration the frame must see
  int expect_columns = GRID_SIZE;
  int expect_rows = GRID_SIZE;
  logic [1:0] expect_control = 2'b00;
  logic [23:0] expect_head_base = '0;
  bit flush_expected = 1'b0;

  // the access under test
  bit watching = 1'b0;
  int edges_high = 0;
  longint ready_cycle = -1;
  longint address_cycle = -1;
  int address_edge = -1;
  longint answer_cycle = -1;
  longint response_cycle = -1;
  longint early_vertex_cycle = -1;
  bit early_vertex_failed = 1'b0;
  bit access_open = 1'b0;

  // vertex side
  shape_t shape_of [bit [23:0]];
  int vertex_position = 0;
  longint first_vertex_cycle = -1;
  logic [23:0] taken_ids [$];

  // list side
  logic [63:0] memory [bit [29:0]];
  bit [23:0] link_parent [bit [23:0]];
  bit end_written [bit [29:0]];
  bit [29:0] primitive_addresses [$];
  int entry_count = 0;
  int primitive_count = 0;
  int end_count = 0;
  longint first_primitive_cycle = -1;
  longint last_end_cycle = -1;
  longint quiet_cycles = 0;

  function automatic void fail(input string message);
    error_count++;
    if (error_count <= MAX_ERRORS) begin
      $display("BENCH FAIL cycle %0d: %s", cycle, message);
    end
    if (error_count == MAX_ERRORS) begin
      $display("BENCH FAIL stopped after %0d errors", error_count);
      $finish;
    end
  endfunction

  task automatic finish_run();
    $display("FIGURE cycles %0d", cycle);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", error_count);
    end
    $finish;
  endtask

  // clocks
  // axi_clk toggles on every rising edge of clk, so the two are edge-aligned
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

  // list entries
  task automatic note_entry(input logic [63:0] entry);
    logic [1:0] kind;
    logic [29:0] address;
    logic [23:0] value;
    kind = entry[55:54];
    address = entry[29:0];
    value = entry[53:30];
    if (entry[63] !== 1'b1 || entry[62:56] !== 7'd0 || kind == 2'd0) begin
      fail($sformatf("malformed entry %h", entry));
      return;
    end
    entry_count++;

    if (kind == KIND_END) begin
      end_count++;
      last_end_cycle = cycle;
      if (!flush_expected) begin
        fail($sformatf("end entry at %h with no flush", address));
      end else if (answer_cycle >= 0) begin
        fail($sformatf("end entry at %h after the flush was answered", address));
      end
      if (first_primitive_cycle >= 0) begin
        fail($sformatf("end entry at %h after the first primitive entry (cycle %0d)", address,
                       first_primitive_cycle));
      end
      if (end_written.exists(address)) begin
        fail($sformatf("second end entry at %h", address));
      end
      end_written[address] = 1'b1;
      memory[address] = entry;
      return;
    end

    // primitives and links belong to the new frame, so none may leave before the answer
    if (answer_cycle < 0) begin
      fail($sformatf("entry %h left before the access was answered", entry));
    end
    if (memory.exists(address) && memory[address][55:54] != KIND_END) begin
      fail($sformatf("entry address %h written twice in one frame", address));
    end
    memory[address] = entry;

    if (kind == KIND_PRIMITIVE) begin
      primitive_count++;
      primitive_addresses.push_back(address);
      if (first_primitive_cycle < 0) begin
        first_primitive_cycle = cycle;
      end
      if (!shape_of.exists(value)) begin
        fail($sformatf("primitive entry at %h with unknown ID %h", address, value));
      end
    end else begin
      if (address[5:0] != 6'd63) begin
        fail($sformatf("link entry at %h outside slot 63", address));
      end
      if (value < frame_first_chunk || value >= next_chunk) begin
        fail($sformatf("link at %h to chunk %h, which was not taken since the reset", address, value));
      end
      link_parent[value] = address[29:6];
    end
  endtask

  // port monitor
  always @(posedge clk) begin
    cycle++;
    if (cycle > watchdog_limit) begin
      fail("watchdog: the run did not finish");
      finish_run();
    end
    edges_high = rst_n === 1'b1 ? edges_high + 1 : 0;

    // The window opens at the edge that takes the address and closes at the
    // edge that raises BVALID, which is seen one edge later. A first vertex is
    // therefore judged at the edge after it, and passes if BVALID rose with it.
    if (watching) begin
      if (axi_clk && s_axi_awvalid && s_axi_wvalid && s_axi_awready === 1'b1) begin
        address_cycle = cycle;
        address_edge = edges_high;
        access_open = 1'b1;
        if (ready_cycle >= 0) begin
          fail($sformatf("address taken at edge %0d, after vtx_ready rose at cycle %0d", edges_high, ready_cycle));
        end
      end
      if (access_open && answer_cycle < 0) begin
        if (s_axi_bvalid === 1'b1) begin
          answer_cycle = cycle - 1;
        end else if (early_vertex_cycle >= 0 && !early_vertex_failed) begin
          fail($sformatf("first vertex of a triangle taken %0d cycles after the address, before the answer",
                         early_vertex_cycle - address_cycle));
          early_vertex_failed = 1'b1;
        end
      end
      if (axi_clk && s_axi_bvalid === 1'b1 && s_axi_bready) begin
        response_cycle = cycle;
        access_open = 1'b0;
      end
    end

    if (rst_n === 1'b1) begin
      if (vtx_ready === 1'b1 && ready_cycle < 0) begin
        ready_cycle = cycle;
      end
      if (vtx_valid && vtx_ready === 1'b1) begin
        void'(vertex_queue.pop_front());
        if (vertex_position == 0) begin
          if (first_vertex_cycle < 0) begin
            first_vertex_cycle = cycle;
          end
          if (access_open && answer_cycle < 0 && early_vertex_cycle < 0) begin
            early_vertex_cycle = cycle;
          end
        end
        if (vertex_position == 2) begin
          taken_ids.push_back(vtx_data[55:32]);
        end
        vertex_position = vertex_position == 2 ? 0 : vertex_position + 1;
      end
      if (fc_valid && fc_ready === 1'b1) begin
        next_chunk++;
      end
      if (lst_valid === 1'b1 && lst_ready) begin
        if ($isunknown(lst_data)) begin
          fail($sformatf("unknown bits in a list beat: %h", lst_data));
        end else begin
          note_entry(lst_data[63:0]);
          if (lst_data[127]) begin
            note_entry(lst_data[127:64]);
          end
        end
      end
      quiet_cycles = lst_valid === 1'b1 ? 0 : quiet_cycles + 1;
    end

    // sources
    if (vtx_valid && vtx_ready !== 1'b1) begin
      next_vtx_valid = 1'b1;
    end else if (vertex_queue.size() != 0) begin
      next_vtx_valid = 1'b1;
      next_vtx_data = vertex_queue[0];
    end else begin
      next_vtx_valid = 1'b0;
    end
    next_fc_valid = 1'b1;
    next_fc_data = next_chunk;
  end

  // inputs change away from the sampling edge
  always @(negedge clk) begin
    vtx_valid = next_vtx_valid;
    vtx_data = next_vtx_data;
    fc_valid = next_fc_valid;
    fc_data = next_fc_data;
    lst_ready = 1'b1;
  end

  // AXI4-Lite master
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] response);
    int waited;
    @(negedge clk);
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_wstrb = strobe;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    waited = 0;
    do begin
      @(posedge axi_clk);
      if (++waited > ACCESS_LIMIT) begin
        fail($sformatf("write of %h to %h never taken", data, address));
        finish_run();
      end
    end while (s_axi_awready !== 1'b1);
    @(negedge clk);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b1;
    waited = 0;
    do begin
      @(posedge axi_clk);
      if (++waited > ACCESS_LIMIT) begin
        fail($sformatf("write of %h to %h never answered", data, address));
        finish_run();
      end
    end while (s_axi_bvalid !== 1'b1);
    response = s_axi_bresp;
    @(negedge clk);
    s_axi_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    int waited;
    @(negedge clk);
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    waited = 0;
    do begin
      @(posedge axi_clk);
      if (++waited > ACCESS_LIMIT) begin
        fail($sformatf("read of %h never taken", address));
        finish_run();
      end
    end while (s_axi_arready !== 1'b1);
    @(negedge clk);
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b1;
    waited = 0;
    do begin
      @(posedge axi_clk);
      if (++waited > ACCESS_LIMIT) begin
        fail($sformatf("read of %h never answered", address));
        finish_run();
      end
    end while (s_axi_rvalid !== 1'b1);
    data = s_axi_rdata;
    response = s_axi_rresp;
    @(negedge clk);
    s_axi_rready = 1'b0;
  endtask

  task automatic write_okay(input logic [11:0] address, input logic [31:0] data, input string what);
    logic [1:0] response;
    axi_write(address, data, 4'hf, response);
    if (response !== OKAY) begin
      fail($sformatf("%s: write of %h to %h answered %0d", what, data, address, response));
    end
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    logic [1:0] response;
    axi_read(address, data, response);
    if (response !== OKAY || data !== expected) begin
      fail($sformatf("%s: read of %h gave %h (response %0d), expected %h", what, address, data, response,
                     expected));
    end
  endtask

  // identity warps on eye 0: breakpoint 0 at 0, the rest at the top, and
  // segment 0 with base 0 and slope 1.0
  task automatic identity_warps();
    for (int axis = 0; axis < 2; axis++) begin
      logic [11:0] word;
      word = 12'(axis * 64 * 4);
      for (int segment = 0; segment < 32; segment++) begin
        write_okay(REG_BREAKPOINTS + word + 12'(4 * segment), segment == 0 ? 32'h0 : 32'hffff, "breakpoint");
      end
      write_okay(REG_TABLES + word, 32'h0800_0000, "table word of segment 0");
      write_okay(REG_TABLES + word + 12'h07c, 32'h0800_ffff, "table word of segment 31");
    end
  endtask

  task automatic setup_block();
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    repeat (CORE_RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    identity_warps();
  endtask

  // triangles
  // one-bin triangles, row slivers and column slivers, each covering exactly
  // the bins of its rectangle, in both windings
  function automatic shape_t pattern_shape(input int index);
    shape_t shape;
    case (index)
      0: shape = '{0, 0, 1, 3, 1'b0};
      1: shape = '{1, 1, 1, 1, 1'b1};
      2: shape = '{0, 0, 0, 0, 1'b0};
      3: shape = '{0, 0, 1, 1, 1'b1};
      4: shape = '{0, 4, 0, 0, 1'b0};
      5: shape = '{3, 3, 5, 5, 1'b1};
      6: shape = '{1, 1, 0, 4, 1'b1};
      7: shape = '{7, 7, 6, 6, 1'b0};
      8: shape = '{0, 0, 3, 6, 1'b0};
      default: shape = '{1, 6, 1, 1, 1'b1};
    endcase
    return shape;
  endfunction

  function automatic logic [63:0] vertex_at(input int x, input int y, input logic [23:0] id);
    return {8'h0, id, 16'(y), 16'(x)};
  endfunction

  task automatic send_triangle(input shape_t shape);
    int x [3];
    int y [3];
    longint area;
    logic [23:0] id;
    int left;
    int top;
    int swap;

    left = BIN_UNITS * shape.column0;
    top = BIN_UNITS * shape.row0;
    if (shape.column1 != shape.column0) begin
      x = '{left + 100, BIN_UNITS * shape.column1 + 400, left + 250};
      y = '{top + 100, top + 100, top + 400};
    end else if (shape.row1 != shape.row0) begin
      x = '{left + 100, left + 100, left + 400};
      y = '{top + 100, BIN_UNITS * shape.row1 + 400, top + 250};
    end else begin
      x = '{left + 100, left + 400, left + 250};
      y = '{top + 100, top + 120, top + 400};
    end
    area = longint'(y[0] - y[1]) * longint'(x[2] - x[0]) + longint'(x[1] - x[0]) * longint'(y[2] - y[0]);
    if ((area < 0) != shape.negative) begin
      swap = x[1];
      x[1] = x[2];
      x[2] = swap;
      swap = y[1];
      y[1] = y[2];
      y[2] = swap;
    end

    id = next_id;
    next_id++;
    shape_of[id] = shape;
    for (int v = 0; v < 3; v++) begin
      vertex_queue.push_back(vertex_at(x[v], y[v], id));
    end
  endtask

  // expected coverage
  function automatic bit culled(input shape_t shape);
    if (shape.negative ? expect_control[0] : expect_control[1]) begin
      return 1'b1;
    end
    return shape.column0 >= expect_columns || shape.row0 >= expect_rows;
  endfunction

  function automatic bit covers(input shape_t shape, input int row, input int column);
    if (culled(shape)) begin
      return 1'b0;
    end
    return row >= shape.row0 && row <= shape.row1 && row < expect_rows &&
           column >= shape.column0 && column <= shape.column1 && column < expect_columns;
  endfunction

  function automatic logic [23:0] head_chunk(input int row, input int column);
    return expect_head_base + 24'(row * 32 + column);
  endfunction

  function automatic logic [5:0] start_slot(input int row, input int column);
    return 6'((8 * row + column) % 63);
  endfunction

  function automatic bit [23:0] list_root(input bit [23:0] chunk);
    for (int step = 0; step < 64 && link_parent.exists(chunk); step++) begin
      chunk = link_parent[chunk];
    end
    return chunk;
  endfunction

  // waits
  task automatic wait_drained();
    longint limit;
    limit = cycle + DRAIN_LIMIT;
    while (vertex_queue.size() != 0 || next_vtx_valid || vtx_valid) begin
      @(posedge clk);
      if (cycle > limit) begin
        fail($sformatf("vertex source did not drain, %0d vertices left", vertex_queue.size()));
        finish_run();
      end
    end
  endtask

  task automatic wait_quiet();
    longint limit;
    wait_drained();
    repeat (QUIET_CYCLES) @(posedge clk);
    limit = cycle + DRAIN_LIMIT;
    while (quiet_cycles < QUIET_CYCLES) begin
      @(posedge clk);
      if (cycle > limit) begin
        fail("the list port did not go quiet");
        finish_run();
      end
    end
  endtask

  // list checks
  // Every primitive entry must lie in a list of the expected head range and
  // grid, and each bin's list, walked from its start slot, must hold exactly
  // the taken triangles that cover the bin, in order.
  task automatic check_lists(input string what);
    int walked_total;
    int culled_count;

    foreach (primitive_addresses[i]) begin
      bit [23:0] root;
      bit [23:0] offset;
      root = list_root(primitive_addresses[i][29:6]);
      offset = root - expect_head_base;
      if (offset >= 24'(HEAD_CHUNKS)) begin
        fail($sformatf("%s: primitive at %h is in a list with head chunk %h, outside the range from %h", what,
                       primitive_addresses[i], root, expect_head_base));
      end else if (offset[10] != 1'b0 || int'(offset[9:5]) >= expect_rows || int'(offset[4:0]) >= expect_columns) begin
        fail($sformatf("%s: primitive at %h is in bin (eye %0d, row %0d, column %0d), outside the %0d x %0d grid",
                       what, primitive_addresses[i], offset[10], offset[9:5], offset[4:0], expect_columns,
                       expect_rows));
      end
    end

    walked_total = 0;
    for (int row = 0; row < expect_rows; row++) begin
      for (int column = 0; column < expect_columns; column++) begin
        logic [23:0] expected [$];
        logic [23:0] walked [$];
        bit [29:0] address;

        expected.delete();
        walked.delete();
        foreach (taken_ids[i]) begin
          if (covers(shape_of[taken_ids[i]], row, column)) begin
            expected.push_back(taken_ids[i]);
          end
        end

        address = {head_chunk(row, column), start_slot(row, column)};
        for (int step = 0; step < 4 * HEAD_CHUNKS && memory.exists(address); step++) begin
          logic [63:0] entry;
          entry = memory[address];
          if (entry[55:54] == KIND_PRIMITIVE && address[5:0] != 6'd63) begin
            walked.push_back(entry[53:30]);
            address++;
          end else if (entry[55:54] == KIND_LINK) begin
            address = {entry[53:30], 6'd0};
          end else begin
            break;
          end
        end
        walked_total += walked.size();

        if (walked.size() != expected.size()) begin
          fail($sformatf("%s: bin (row %0d, column %0d) lists %0d primitives, expected %0d", what, row, column,
                         walked.size(), expected.size()));
        end else begin
          foreach (expected[i]) begin
            if (walked[i] != expected[i]) begin
              fail($sformatf("%s: bin (row %0d, column %0d) lists %h at position %0d, expected %h", what, row,
                             column, walked[i], i, expected[i]));
              break;
            end
          end
        end
      end
    end
    if (walked_total != primitive_count) begin
      fail($sformatf("%s: %0d primitive entries written, %0d of them in the lists of the frame", what,
                     primitive_count, walked_total));
    end

    // counters of the frame
    culled_count = 0;
    foreach (taken_ids[i]) begin
      if (culled(shape_of[taken_ids[i]])) begin
        culled_count++;
      end
    end
    expect_read(REG_TRIANGLES, 32'(taken_ids.size()), {what, ", triangle counter"});
    expect_read(REG_CULLED, 32'(culled_count), {what, ", culled counter"});
    expect_read(REG_ENTRIES, 32'(entry_count), {what, ", entry counter"});
    $display("clear_access_tb: %s: %0d triangles taken, %0d culled, %0d primitive, %0d link and %0d end entries",
             what, taken_ids.size(), culled_count, primitive_count, entry_count - primitive_count - end_count,
             end_count);
  endtask

  task automatic start_frame();
    vertex_queue.delete();
    vertex_position = 0;
    taken_ids.delete();
    first_vertex_cycle = -1;
    ready_cycle = -1;
    address_cycle = -1;
    address_edge = -1;
    answer_cycle = -1;
    response_cycle = -1;
    early_vertex_cycle = -1;
    early_vertex_failed = 1'b0;
    access_open = 1'b0;
    memory.delete();
    link_parent.delete();
    end_written.delete();
    primitive_addresses.delete();
    entry_count = 0;
    primitive_count = 0;
    end_count = 0;
    first_primitive_cycle = -1;
    last_end_cycle = -1;
    frame_first_chunk = next_chunk;
    expect_columns = GRID_SIZE;
    expect_rows = GRID_SIZE;
    expect_control = 2'b00;
    expect_head_base = '0;
    flush_expected = 1'b0;
    watching = 1'b1;
  endtask

  // one access during the automatic clear
  // The core is reset with the vertex stream offering whole triangles through
  // the reset, and the write is offered a few edges after rst_n rises, so its
  // address is taken while the automatic clear still holds vtx_ready low.
  // Resets of 16 and 17 cycles put the earliest take on both axi_clk phases.
  task automatic run_case(input string what);
    logic [11:0] address;
    logic [31:0] data;
    int reset_cycles;
    int offer;
    logic [1:0] response;
    longint limit;

    // core reset with triangles offered
    @(posedge axi_clk);
    @(negedge clk);
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    start_frame();
    case (what)
      "control": begin
        address = REG_CONTROL;
        data = 32'h3;
        reset_cycles = CORE_RESET_CYCLES;
        offer = 2;
        expect_control = 2'b11;
      end
      "grid": begin
        address = REG_GRID;
        data = 32'h0202;
        reset_cycles = CORE_RESET_CYCLES + 1;
        offer = 2;
        expect_columns = 2;
        expect_rows = 2;
      end
      "flush": begin
        address = REG_COMMAND;
        data = 32'h2;
        reset_cycles = CORE_RESET_CYCLES;
        offer = 9;
        flush_expected = 1'b1;
      end
      "clear": begin
        address = REG_COMMAND;
        data = 32'h1;
        reset_cycles = CORE_RESET_CYCLES + 1;
        offer = 14;
      end
      default: begin
        address = REG_HEAD_BASE;
        data = 32'h001000;
        reset_cycles = CORE_RESET_CYCLES;
        offer = 18;
        expect_head_base = 24'h001000;
      end
    endcase
    if (offer_override >= 0) begin
      offer = offer_override;
    end

    repeat (2) @(negedge clk);
    for (int round = 0; round < PATTERN_ROUNDS; round++) begin
      for (int index = 0; index < PATTERN_SIZE; index++) begin
        send_triangle(pattern_shape(index));
      end
    end
    repeat (reset_cycles - 2) @(negedge clk);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;

    repeat (offer) @(posedge clk);
    axi_write(address, data, 4'hf, response);
    if (response !== OKAY) begin
      fail($sformatf("%s: write of %h to %h answered %0d", what, data, address, response));
    end

    // the block goes on after the answer
    limit = cycle + DRAIN_LIMIT;
    while (first_vertex_cycle < 0) begin
      @(posedge clk);
      if (cycle > limit) begin
        fail($sformatf("%s: no vertex taken after the answer", what));
        finish_run();
      end
    end
    $display("clear_access_tb: %s: address at edge %0d, then answer at +%0d, response taken at +%0d, %s",
             what, address_edge, answer_cycle - address_cycle, response_cycle - address_cycle,
             $sformatf("first vertex at +%0d", first_vertex_cycle - address_cycle));
    wait_quiet();

    if (taken_ids.size() != PATTERN_ROUNDS * PATTERN_SIZE) begin
      fail($sformatf("%s: %0d triangles taken, %0d offered", what, taken_ids.size(), PATTERN_ROUNDS * PATTERN_SIZE));
    end
    if (what == "control" && primitive_count != 0) begin
      fail($sformatf("%s: %0d primitive entries with every triangle culled", what, primitive_count));
    end
    if (what != "control" && primitive_count == 0) begin
      fail($sformatf("%s: no primitive entry written", what));
    end
    if (flush_expected) begin
      if (end_count != 2 * GRID_SIZE * GRID_SIZE) begin
        fail($sformatf("%s: %0d end entries, expected %0d", what, end_count, 2 * GRID_SIZE * GRID_SIZE));
      end
      foreach (end_written[entry_address]) begin
        bit [23:0] offset;
        offset = entry_address[29:6] - expect_head_base;
        if (offset >= 24'(HEAD_CHUNKS) ||
            entry_address[5:0] != start_slot(int'(offset[9:5]), int'(offset[4:0]))) begin
          fail($sformatf("%s: end entry at %h is not at the start of a list", what, entry_address));
          break;
        end
      end
      $display("clear_access_tb: %s: last end entry at cycle %0d, first primitive entry at cycle %0d", what,
               last_end_cycle, first_primitive_cycle);
    end
    check_lists(what);
    watching = 1'b0;
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "all";
    end
    if (!$value$plusargs("offer=%d", offer_override)) begin
      offer_override = -1;
    end
    $display("clear_access_tb: test %s, LANES %0d", test_name, LANES);
    setup_block();
    case (test_name)
      "control", "grid", "flush", "clear", "head": run_case(test_name);
      "all": begin
        run_case("control");
        run_case("grid");
        run_case("flush");
        run_case("clear");
        run_case("head");
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
