`timescale 1ps / 1ps

module bin_update_tb;

  parameter int LANES = 8;

  localparam int BINS = 2048;
  localparam int CHUNK_BASE = 24'h400000;

  typedef struct {
    bit        eye;
    bit [4:0]  row;
    bit [4:0]  col;
    bit [7:0]  mask;
    bit [23:0] prim;
  } row_t;

  typedef struct {
    bit [63:0] entry;
    longint    order;
  } written_t;

  logic             clk = 1'b0;
  logic             rst_n = 1'b0;
  logic             port_rst_n = 1'b0;
  logic             test_en = 1'b0;
  logic [23:0]      head_base = 24'h012345;
  logic [5:0]       grid_cols = 6'd32;
  logic [5:0]       grid_rows = 6'd32;
  logic             hit_valid = 1'b0;
  logic             hit_ready;
  logic             hit_eye = 1'b0;
  logic [4:0]       hit_row = '0;
  logic [4:0]       hit_col = '0;
  logic [LANES-1:0] hit_mask = '0;
  logic [23:0]      hit_prim = '0;
  logic             fc_valid = 1'b0;
  logic             fc_ready;
  logic [23:0]      fc_data = '0;
  logic             lst_valid;
  logic             lst_ready = 1'b0;
  logic [127:0]     lst_data;
  logic             clear_start = 1'b0;
  logic             clear_done;
  logic             flush_start = 1'b0;
  logic             flush_done;
  logic             idle;
  logic             chunk_wait;
  logic [1:0]       beat_entries;
  logic [1:0]       beat_links;

  always #500 clk = ~clk;

  bin_update #(
    .LANES(LANES)
  ) dut (
    .clk(clk),
    .rst_n(rst_n),
    .port_rst_n(port_rst_n),
    .test_en(test_en),
    .head_base(head_base),
    .grid_cols(grid_cols),
    .grid_rows(grid_rows),
    .hit_valid(hit_valid),
    .hit_ready(hit_ready),
    .hit_eye(hit_eye),
    .hit_row(hit_row),
    .hit_col(hit_col),
    .hit_mask(hit_mask),
    .hit_prim(hit_prim),
    .fc_valid(fc_valid),
    .fc_ready(fc_ready),
    .fc_data(fc_data),
    .lst_valid(lst_valid),
    .lst_ready(lst_ready),
    .lst_data(lst_data),
    .clear_start(clear_start),
    .clear_done(clear_done),
    .flush_start(flush_start),
    .flush_done(flush_done),
    .idle(idle),
    .chunk_wait(chunk_wait),
    .beat_entries(beat_entries),
    .beat_links(beat_links)
  );

  // bench state
  longint         cycle = 0;
  int             errors = 0;
  row_t           rows [$];
  row_t           current_row;
  bit             row_taken = 0;
  int             hit_rate = 100;
  int             fc_mode = 1;
  bit             fc_shot = 0;
  bit             fc_taken = 0;
  int unsigned    next_chunk = CHUNK_BASE;
  int             ready_mode = 0;
  int             ready_rate = 100;

  int unsigned    expected [BINS][$];
  written_t       memory [bit [29:0]];
  bit             taken [int unsigned];
  bit             used [int unsigned];
  bit             flushed = 0;
  bit             clearing = 0;

  longint         first_present [int unsigned];
  longint         first_accept [int unsigned];
  bit             first_seen [int unsigned];
  bit             measuring = 0;
  longint         worst_present = 0;
  longint         worst_accept = 0;
  longint         last_accept_edge = -1;
  longint         first_valid_edge = -1;

  longint         beats = 0;
  longint         entries_out = 0;
  longint         links_out = 0;
  longint         double_crossings = 0;
  longint         wait_cycles = 0;
  longint         beats_while_waiting = 0;
  longint         bypass_count = 0;
  longint         resumes = 0;
  longint         follow_ups = 0;

  bit             held_valid = 0;
  logic [127:0]   held_data;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  function automatic int bin_index(bit eye, int row, int col);
    return (int'(eye) << 10) | (row << 5) | col;
  endfunction

  function automatic bit [23:0] head_chunk(bit eye, int row, int col);
    return 24'(head_base + (int'(eye) << 10) + (row << 5) + col);
  endfunction

  function automatic bit [5:0] start_slot(int row, int col);
    return 6'((8 * row + col) % 63);
  endfunction

  task automatic fail(string message);
    errors++;
    $error("cycle %0d: %s", cycle, message);
    if (errors > 20) begin
      $fatal(1, "too many errors");
    end
  endtask

  // hit source
  always @(posedge clk) begin
    if (rst_n && hit_valid && hit_ready) begin
      row_taken <= 1'b1;
      for (int lane = 0; lane < LANES; lane++) begin
        if (current_row.mask[lane]) begin
          expected[bin_index(current_row.eye, current_row.row, int'(current_row.col) + lane)].push_back(current_row.prim);
        end
      end
      if (!first_accept.exists(current_row.prim)) begin
        first_accept[current_row.prim] = cycle;
      end
      last_accept_edge <= cycle;
    end
  end

  always @(negedge clk) begin
    if (row_taken) begin
      if (rows.size() != 0) begin
        void'(rows.pop_front());
      end
      row_taken = 1'b0;
      hit_valid = 1'b0;
    end
    if (!hit_valid && rows.size() != 0 && !clearing && $urandom_range(99) < hit_rate) begin
      current_row = rows[0];
      hit_eye = current_row.eye;
      hit_row = current_row.row;
      hit_col = current_row.col;
      hit_mask = current_row.mask[LANES-1:0];
      hit_prim = current_row.prim;
      hit_valid = 1'b1;
      if (!first_present.exists(current_row.prim)) begin
        first_present[current_row.prim] = cycle;
      end
    end
  end

  // free-chunk source, which holds an offered pointer until it is taken
  always @(posedge clk) begin
    if (fc_valid && fc_ready) begin
      if (taken.exists(fc_data)) begin
        fail($sformatf("pointer %06h taken twice", fc_data));
      end
      taken[fc_data] = 1'b1;
      fc_taken <= 1'b1;
    end
  end

  always @(negedge clk) begin
    if (fc_taken) begin
      fc_valid = 1'b0;
      fc_taken = 1'b0;
      next_chunk++;
    end
    if (!fc_valid && rst_n) begin
      case (fc_mode)
        1: fc_valid = 1'b1;
        2: fc_valid = $urandom_range(1) == 1;
        3: fc_valid = cycle % 8 == 0;
        4: fc_valid = cycle % 48 == 0;
        5: begin
          fc_valid = fc_shot;
          fc_shot = 1'b0;
        end
        default: fc_valid = 1'b0;
      endcase
      fc_data = 24'(next_chunk);
    end
  end

  // list sink
  always @(negedge clk) begin
    case (ready_mode)
      0: lst_ready = 1'b1;
      1: lst_ready = $urandom_range(99) < ready_rate;
      default: lst_ready = 1'b0;
    endcase
  end

  task automatic write_entry(bit [63:0] entry, longint order);
    bit [29:0] address;
    bit [1:0]  kind;
    bit [23:0] value;

    address = entry[29:0];
    value = entry[53:30];
    kind = entry[55:54];
    if (!entry[63] || entry[62:56] != 0 || kind == 0) begin
      fail($sformatf("malformed entry %016h", entry));
      return;
    end
    if (memory.exists(address) && !(flushed && memory[address].entry[55:54] == 2'd3)) begin
      fail($sformatf("address %08h written twice", address));
    end
    if (kind == 2'd2) begin
      if (address[5:0] != 6'd63) begin
        fail($sformatf("link at slot %0d", address[5:0]));
      end
      if (!taken.exists(value) || used.exists(value)) begin
        fail($sformatf("link to pointer %06h that was not taken or was used", value));
      end
      used[value] = 1'b1;
      links_out++;
    end
    if (kind == 2'd1) begin
      if (address[5:0] == 6'd63) begin
        fail("primitive at slot 63");
      end
      if (measuring && !first_seen.exists(value)) begin
        first_seen[value] = 1'b1;
        if (first_present.exists(value)) begin
          if (cycle - first_present[value] > worst_present) begin
            worst_present = cycle - first_present[value];
          end
          if (cycle - first_accept[value] > worst_accept) begin
            worst_accept = cycle - first_accept[value];
          end
        end
      end
    end
    memory[address] = '{entry, order};
    entries_out++;
  endtask

  // the port flops are checked from the second edge in reset, since the
  // first one only loads the reset. fc_ready stays low until the first clear
  // after the reset has ended
  int reset_edges = 0;
  bit cleared_once = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      cleared_once <= 1'b0;
    end else if (clear_done) begin
      cleared_once <= 1'b1;
    end else if (!cleared_once && fc_ready && reset_edges > 1) begin
      fail("fc_ready high before the first clear after reset");
    end
  end

  always @(posedge clk) begin
    if (!rst_n || !port_rst_n) begin
      reset_edges <= reset_edges + 1;
      if (reset_edges != 0 && (lst_valid || fc_ready)) begin
        fail("lst_valid or fc_ready high in reset");
      end
      held_valid <= 1'b0;
    end else begin
      if (held_valid && (!lst_valid || lst_data != held_data)) begin
        fail("offered beat withdrawn or changed");
      end
      held_valid <= lst_valid && !lst_ready;
      held_data <= lst_data;
      if (lst_valid && first_valid_edge < 0) begin
        first_valid_edge <= cycle;
      end
      if (lst_valid && lst_ready) begin
        bit [1:0] count;
        bit [1:0] links;

        count = lst_data[127] ? 2'd2 : 2'd1;
        links = 2'(lst_data[55:54] == 2'd2) + 2'(lst_data[127] && lst_data[119:118] == 2'd2);
        if (beat_entries != count || beat_links != links) begin
          fail($sformatf("beat counts %0d %0d, beat has %0d %0d", beat_entries, beat_links, count, links));
        end
        write_entry(lst_data[63:0], 2 * cycle);
        if (lst_data[127]) begin
          write_entry(lst_data[127:64], 2 * cycle + 1);
        end else if (lst_data[127:64] != '0) begin
          fail("absent entry 1 not zero");
        end
        beats++;
        if (chunk_wait) begin
          beats_while_waiting++;
        end
      end else if (beat_entries != 0 || beat_links != 0) begin
        fail("beat counts without a beat");
      end
    end
  end

  // internal observations
  always @(posedge clk) begin
    if (rst_n) begin
      if (dut.u_slots.pointer_pops == 2'd2) begin
        double_crossings++;
      end
      if (chunk_wait) begin
        wait_cycles++;
      end
      if (dut.resume != 8'd0) begin
        resumes++;
      end
      if (dut.follow_up != 8'd0) begin
        follow_ups++;
      end
    end
  end

  for (genvar bank = 0; bank < 8; bank++) begin : g_probe
    always @(posedge clk) begin
      if (rst_n && dut.g_bank[bank].u_bank.bypass) begin
        bypass_count++;
      end
    end
  end

  // clear and flush
  task automatic wait_cycles_of(int count);
    repeat (count) begin
      @(negedge clk);
    end
  endtask

  task automatic check_clear_ports(int limit);
    int waited;
    waited = 0;
    @(negedge clk);
    while (clear_done !== 1'b1) begin
      if (fc_ready || hit_ready) begin
        fail("fc_ready or hit_ready high during clear");
      end
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        $fatal(1, "timed out waiting for clear_done");
      end
    end
    if (lst_valid) begin
      fail("clear answered with a beat still offered");
    end
  endtask

  task automatic start_clear();
    clearing = 1'b1;
    rows.delete();
    if (hit_valid && !row_taken) begin
      hit_valid = 1'b0;
    end
    clear_start = 1'b1;
    @(negedge clk);
    clear_start = 1'b0;
  endtask

  task automatic finish_clear(bit check_prefix);
    check_clear_ports(100000);
    if (check_prefix) begin
      walk_all(1'b1);
    end
    memory.delete();
    taken.delete();
    used.delete();
    for (int bin = 0; bin < BINS; bin++) begin
      expected[bin].delete();
    end
    flushed = 1'b0;
    clearing = 1'b0;
    @(negedge clk);
    if (!idle) begin
      fail("not idle after clear");
    end
  endtask

  task automatic clear();
    start_clear();
    finish_clear(1'b0);
  endtask

  task automatic flush_and_check();
    int waited;
    wait_idle(200000);
    flush_start = 1'b1;
    @(negedge clk);
    flush_start = 1'b0;
    waited = 0;
    while (flush_done !== 1'b1) begin
      @(negedge clk);
      waited++;
      if (waited > 100000) begin
        $fatal(1, "timed out waiting for flush_done");
      end
    end
    @(negedge clk);
    if (!idle) begin
      fail("not idle after flush");
    end
    walk_all(1'b0);
    flushed = 1'b1;
  endtask

  task automatic wait_idle(int limit);
    int waited;
    waited = 0;
    while (!(idle && rows.size() == 0 && !hit_valid)) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        $fatal(1, "timed out waiting for idle");
      end
    end
  endtask

  // list walk from each head. a flushed list must end in an end entry and
  // match its bin, and a cleared one must be a prefix of its bin
  task automatic walk_all(bit prefix);
    for (int bin = 0; bin < BINS; bin++) begin
      walk_bin(bin[10], (bin >> 5) % 32, bin % 32, prefix);
    end
  endtask

  task automatic walk_bin(bit eye, int row, int col, bit prefix);
    bit [23:0]   chunk;
    bit [5:0]    slot;
    int          bin;
    int          found;
    longint      last_order;
    bit          in_grid;

    bin = bin_index(eye, row, col);
    in_grid = col < grid_cols && row < grid_rows;
    chunk = head_chunk(eye, row, col);
    slot = start_slot(row, col);
    found = 0;
    last_order = -1;
    forever begin
      bit [29:0] address;
      bit [63:0] entry;

      address = {chunk, slot};
      if (!memory.exists(address)) begin
        if (!prefix && in_grid) begin
          fail($sformatf("bin %0d %0d %0d: list ends without an end entry after %0d", eye, row, col, found));
        end
        break;
      end
      entry = memory[address].entry;
      if (entry[55:54] == 2'd3) begin
        if (!in_grid) begin
          fail($sformatf("bin %0d %0d %0d outside the grid has an end entry", eye, row, col));
        end
        break;
      end
      if (slot == 6'd63) begin
        if (entry[55:54] != 2'd2) begin
          fail("slot 63 holds a primitive");
          break;
        end
        chunk = entry[53:30];
        slot = 6'd0;
        continue;
      end
      if (entry[55:54] != 2'd1) begin
        fail("link below slot 63");
        break;
      end
      if (found >= expected[bin].size() || expected[bin][found] != int'(entry[53:30])) begin
        fail($sformatf("bin %0d %0d %0d: entry %0d is %06h", eye, row, col, found, entry[53:30]));
        break;
      end
      if (memory[address].order <= last_order) begin
        fail($sformatf("bin %0d %0d %0d: entries left out of order", eye, row, col));
      end
      last_order = memory[address].order;
      found++;
      slot = slot + 6'd1;
    end
    if (!prefix && found != expected[bin].size()) begin
      fail($sformatf("bin %0d %0d %0d: %0d of %0d entries", eye, row, col, found, expected[bin].size()));
    end
  endtask

  // traffic
  int unsigned prim_count = 24'h000100;

  function automatic bit [7:0] grid_mask(int col, bit [7:0] mask);
    bit [7:0] result;
    result = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (mask[lane] && col + lane < grid_cols) begin
        result[lane] = 1'b1;
      end
    end
    return result;
  endfunction

  task automatic add_row(bit eye, int row, int col, bit [7:0] mask, bit [23:0] prim);
    row_t item;
    mask = grid_mask(col, mask);
    if (mask == 0) begin
      return;
    end
    item.eye = eye;
    item.row = 5'(row);
    item.col = 5'(col);
    item.mask = mask;
    item.prim = prim;
    rows.push_back(item);
  endtask

  // random rows with runs on one bin and on both bins of a word
  task automatic add_random(int count);
    for (int index = 0; index < count; index++) begin
      bit       eye;
      int       row;
      int       col;
      int       kind;
      bit [7:0] mask;

      eye = 1'($urandom_range(1));
      row = $urandom_range(int'(grid_rows) - 1);
      col = $urandom_range(int'(grid_cols) - 1);
      kind = $urandom_range(9);
      prim_count++;
      if (kind < 3) begin
        repeat ($urandom_range(6, 1)) begin
          add_row(eye, row, col, 8'h01, 24'(prim_count));
          prim_count++;
        end
      end else if (kind < 5 && col + 8 < grid_cols) begin
        repeat ($urandom_range(4, 1)) begin
          add_row(eye, row, col, 8'h01, 24'(prim_count));
          add_row(eye, row, col + 8, 8'h01, 24'(prim_count));
          prim_count++;
        end
      end else begin
        mask = 8'($urandom_range(255));
        add_row(eye, row, col, mask, 24'(prim_count));
      end
    end
  endtask

  // triangles of six bins in one, two or three rows
  task automatic add_six_bin(int count);
    for (int index = 0; index < count; index++) begin
      int shape;
      int row;
      int col;
      bit eye;

      shape = $urandom_range(2);
      eye = 1'($urandom_range(1));
      prim_count++;
      case (shape)
        0: begin
          row = $urandom_range(int'(grid_rows) - 1);
          col = $urandom_range(int'(grid_cols) - 6);
          add_row(eye, row, col, 8'h3f, 24'(prim_count));
        end
        1: begin
          row = $urandom_range(int'(grid_rows) - 2);
          col = $urandom_range(int'(grid_cols) - 3);
          add_row(eye, row, col, 8'h07, 24'(prim_count));
          add_row(eye, row + 1, col, 8'h07, 24'(prim_count));
        end
        default: begin
          row = $urandom_range(int'(grid_rows) - 3);
          col = $urandom_range(int'(grid_cols) - 2);
          add_row(eye, row, col, 8'h03, 24'(prim_count));
          add_row(eye, row + 1, col, 8'h03, 24'(prim_count));
          add_row(eye, row + 2, col, 8'h03, 24'(prim_count));
        end
      endcase
    end
  endtask

  task automatic drain_rows(int limit);
    int waited;
    waited = 0;
    while (rows.size() != 0 || hit_valid) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        $fatal(1, "timed out sending rows");
      end
    end
  endtask

  task automatic report_phase(string name);
    $display("phase %s: cycle %0d, beats %0d, entries %0d, links %0d, two crossings a cycle %0d, chunk_wait cycles %0d, bypasses %0d",
      name, cycle, beats, entries_out, links_out, double_crossings, wait_cycles, bypass_count);
  endtask

  initial begin
    int seed;
    int waiting_banks;
    longint start;
    longint start_entries;

    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end

    // reset, port stage first in and last out
    repeat (10) begin
      @(negedge clk);
    end
    rst_n = 1'b1;
    @(negedge clk);
    port_rst_n = 1'b1;
    wait_cycles_of(20);

    // clear after reset, then an empty flush checks every head and start slot
    clear();
    flush_and_check();
    report_phase("empty");

    // latency through an empty block
    clear();
    first_valid_edge = -1;
    last_accept_edge = -1;
    add_row(1'b0, 3, 5, 8'h01, 24'h000042);
    wait_idle(1000);
    if (first_valid_edge - last_accept_edge != 4) begin
      fail($sformatf("first lst_valid %0d cycles after the hit, not 4", first_valid_edge - last_accept_edge));
    end
    flush_and_check();

    // random hits over a small grid, where chunks fill fast
    grid_cols = 6'd12;
    grid_rows = 6'd3;
    fc_mode = 1;
    clear();
    ready_mode = 1;
    ready_rate = 80;
    add_random(3000);
    drain_rows(200000);
    flush_and_check();
    report_phase("random");

    // appends after a flush overwrite the end entries
    add_random(500);
    drain_rows(200000);
    flush_and_check();
    report_phase("after flush");

    // no free chunk at all while no list reaches slot 63
    fc_mode = 0;
    grid_cols = 6'd32;
    grid_rows = 6'd32;
    clear();
    repeat (50) begin
      prim_count++;
      add_row(1'b1, 0, 0, 8'hff, 24'(prim_count));
    end
    drain_rows(20000);
    flush_and_check();
    report_phase("no chunks");

    // a crossing with no free chunk waits while other banks go on, then
    // chunks come one a cycle in eight. the pointer offered before the clear
    // serves the first crossing of the bin in bank 0, and the second waits
    // with the next update of that bin behind it
    grid_cols = 6'd12;
    grid_rows = 6'd3;
    clear();
    repeat (130) begin
      prim_count++;
      add_row(1'b0, 0, 0, 8'h01, 24'(prim_count));
    end
    add_random(1500);
    start = cycle;
    while (cycle - start < 3000) begin
      @(negedge clk);
    end
    if (wait_cycles == 0) begin
      fail("no chunk wait seen with the free-chunk stream idle");
    end
    fc_mode = 3;
    drain_rows(400000);
    flush_and_check();
    fc_mode = 1;
    report_phase("chunk wait");

    // two crossings in one cycle with one pointer held, the offered one taken
    // after the clear. bins (0, 0) and (0, 1) start at slots 0 and 1, are
    // brought to slot 63 and then take one row together
    fc_mode = 0;
    clear();
    repeat (62) begin
      prim_count++;
      add_row(1'b0, 0, 0, 8'h03, 24'(prim_count));
    end
    prim_count++;
    add_row(1'b0, 0, 0, 8'h01, 24'(prim_count));
    wait_idle(20000);
    prim_count++;
    add_row(1'b0, 0, 0, 8'h03, 24'(prim_count));
    start = cycle;
    while (cycle - start < 300) begin
      @(negedge clk);
    end
    if (!chunk_wait || dut.waiting != 8'h02) begin
      fail("the crossing in slot 1 did not wait for a chunk");
    end
    fc_mode = 1;
    drain_rows(20000);
    flush_and_check();
    report_phase("one pointer");

    // a pointer set aside for a resumed crossing is not taken by a fresh one.
    // bin (0, 0) in bank 0 uses the pointer offered before the clear and then
    // waits, bin (0, 1) in bank 1 stands at slot 63, and one pointer arrives
    // together with the row that makes bank 1 cross right after the resume
    fc_mode = 5;
    grid_cols = 6'd32;
    grid_rows = 6'd32;
    clear();
    repeat (64 + 63 + 1) begin
      prim_count++;
      add_row(1'b0, 0, 0, 8'h01, 24'(prim_count));
    end
    repeat (62) begin
      prim_count++;
      add_row(1'b0, 0, 1, 8'h01, 24'(prim_count));
    end
    drain_rows(20000);
    wait_cycles_of(50);
    if (dut.waiting != 8'h01 || dut.pointer_count != 3'd0) begin
      fail("set-up for the reserved pointer not reached");
    end
    @(posedge clk);
    prim_count++;
    add_row(1'b0, 0, 1, 8'h01, 24'(prim_count));
    fc_shot = 1'b1;
    wait_cycles_of(100);
    fc_mode = 1;
    drain_rows(20000);
    flush_and_check();
    report_phase("reserved pointer");

    // several banks wait for a chunk at once, then they resume one by one
    fc_mode = 0;
    clear();
    repeat (70) begin
      prim_count++;
      add_row(1'b0, 1, 0, 8'hff, 24'(prim_count));
    end
    start = cycle;
    while (cycle - start < 1000) begin
      @(negedge clk);
    end
    waiting_banks = $countones(dut.waiting);
    if (waiting_banks < 3) begin
      fail($sformatf("banks waiting %02h, fewer than three", dut.waiting));
    end
    start = resumes;
    fc_mode = 3;
    drain_rows(400000);
    flush_and_check();
    if (resumes - start < waiting_banks) begin
      fail("fewer resumed crossings than waiting banks");
    end
    fc_mode = 1;
    report_phase("several waits");

    // scarce chunks over a few bins in every bank, so that resumed crossings
    // meet fresh ones
    grid_cols = 6'd16;
    grid_rows = 6'd1;
    fc_mode = 4;
    clear();
    ready_mode = 1;
    ready_rate = 90;
    repeat (2500) begin
      prim_count++;
      add_row(1'($urandom_range(1)), 0, $urandom_range(8), 8'($urandom_range(255)), 24'(prim_count));
    end
    drain_rows(400000);
    flush_and_check();
    fc_mode = 1;
    report_phase("scarce chunks");

    // long back-pressure
    clear();
    ready_mode = 1;
    ready_rate = 20;
    fc_mode = 2;
    add_random(1500);
    drain_rows(400000);
    flush_and_check();
    fc_mode = 1;
    report_phase("back-pressure");

    // clear with work queued and the list port stalled
    grid_cols = 6'd20;
    grid_rows = 6'd6;
    clear();
    ready_mode = 1;
    ready_rate = 50;
    add_random(800);
    start = cycle;
    while (cycle - start < 400 || !lst_valid) begin
      @(negedge clk);
    end
    ready_mode = 2;
    @(negedge clk);
    start_clear();
    wait_cycles_of(200);
    ready_mode = 1;
    finish_clear(1'b1);
    flush_and_check();
    report_phase("clear");

    // clear while a crossing waits for a chunk
    clear();
    fc_mode = 0;
    ready_mode = 0;
    add_random(1500);
    start = cycle;
    while (!chunk_wait && cycle - start < 20000) begin
      @(negedge clk);
    end
    if (!chunk_wait) begin
      fail("no chunk wait before the clear");
    end
    start_clear();
    finish_clear(1'b1);
    fc_mode = 1;
    flush_and_check();
    report_phase("clear in wait");

    // six-bin triangles with the list port always ready
    grid_cols = 6'd32;
    grid_rows = 6'd32;
    clear();
    ready_mode = 0;
    measuring = 1'b1;
    start = cycle;
    start_entries = entries_out;
    add_six_bin(3000);
    drain_rows(200000);
    wait_idle(10000);
    measuring = 1'b0;
    $display("six-bin stream: %0.3f entries a cycle, first entry at most %0d cycles after the first row was offered, %0d after it was taken",
      real'(entries_out - start_entries) / real'(cycle - start), worst_present, worst_accept);
    flush_and_check();
    report_phase("six-bin");

    // mixed triangles with small gaps, as at one vertex a cycle
    clear();
    hit_rate = 60;
    measuring = 1'b1;
    first_seen.delete();
    first_present.delete();
    first_accept.delete();
    worst_present = 0;
    worst_accept = 0;
    add_six_bin(500);
    add_random(500);
    drain_rows(200000);
    measuring = 1'b0;
    flush_and_check();
    report_phase("mixed");

    if (double_crossings == 0) begin
      fail("no cycle with two crossings");
    end
    if (beats_while_waiting == 0) begin
      fail("no beat left while a crossing waited");
    end
    if (bypass_count == 0) begin
      fail("no bypass seen");
    end
    if (follow_ups == 0) begin
      fail("no update followed a resumed crossing");
    end
    $display("resumed crossings %0d, stalled updates that followed %0d", resumes, follow_ups);

    if (errors == 0) begin
      $display("PASS bin_update LANES=%0d", LANES);
    end else begin
      $display("FAIL bin_update LANES=%0d with %0d errors", LANES, errors);
    end
    $finish;
  end

  initial begin
    #2000000000;
    $fatal(1, "bench timed out");
  end

endmodule
