  // script execution
  function automatic bit reads_live_state(input logic [11:0] address);
    return address == REG_STATUS || (address >= REG_TRIANGLES && address <= 12'h03C);
  endfunction

  task automatic run_script(input int first, input int last);
    for (int line = first; line < last; line++) begin
      logic [71:0] word;
      string where;
      word = script[line];
      where = $sformatf("%s line %0d", case_name, line + 1);
      case (word[71:64])
        8'h03: vertex_queue.push_back(word[63:0]);
        8'h01: begin
          wait_vertices_drained();
          close_segment();
          expect_write(word[43:32], word[31:0], word[47:44], word[49:48], where);
        end
        8'h02: begin
          wait_vertices_drained();
          close_segment();
          // counters and status are read once the work before them has left
          if (reads_live_state(word[43:32])) begin
            wait_quiet(64);
          end
          expect_read(word[43:32], word[31:0], word[49:48], where);
        end
        8'h00: begin
          wait_vertices_drained();
          close_segment();
          return;
        end
        default: fail($sformatf("%s: unknown operation %h", where, word[71:64]));
      endcase
    end
    wait_vertices_drained();
    close_segment();
  endtask

  task automatic start_run(input string name, input longint cycles);
    watchdog_limit = cycles;
    load_case(name);
    repeat (16) @(negedge clk);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
  endtask

  // a core reset with both sides down, and another case loaded while it lasts
  task automatic restart_case(input string name);
    @(negedge clk);
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    load_case(name);
    repeat (CORE_RESET_MIN) @(negedge clk);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
  endtask

  task automatic finish_case();
    int held;
    wait_quiet(64);
    held = held_pointers();
    if (held > HELD_POINTERS) begin
      fail($sformatf("the block holds %0d free chunks, more than %0d", held, HELD_POINTERS));
    end
    check_case_lists();
  endtask

  function automatic real vertex_rate();
    return rate_cycles == 0 ? 0.0 : real'(rate_vertices) / real'(rate_cycles);
  endfunction

  task automatic report_first_writes(input string figure);
    int worst;
    int judged;
    check_first_writes(1'b1, worst, judged);
    $display("binner_tb: first writes judged for %0d of %0d triangles, worst %0d cycles", judged,
             triangle_id.size(), worst);
    if (judged == 0) begin
      fail("no triangle met the conditions of the first-write check");
    end
    $display("FIGURE %s %0d", figure, worst);
  endtask

  task automatic send_chosen(input logic [23:0] id, input int count);
    for (int k = 0; k < count; k++) begin
      vertex_queue.push_back(with_id(chosen_vertex[k], id));
    end
  endtask

  // copies of the kept triangle at full pace go in at one vertex a cycle
  task automatic check_full_rate(input int triangles, input string what);
    longint vertices;
    longint cycles;

    close_segment();
    vertices = rate_vertices;
    cycles = rate_cycles;
    for (int t = 0; t < triangles; t++) begin
      send_chosen(new_bench_id(), 3);
    end
    wait_vertices_drained();
    close_segment();
    if (rate_vertices - vertices != rate_cycles - cycles) begin
      fail($sformatf("%s: %0d vertices took %0d cycles", what, rate_vertices - vertices, rate_cycles - cycles));
    end
    wait_quiet(64);
  endtask

  // directed triangles, for a case that leaves identity warps on eye 0
  function automatic logic [63:0] vertex_at(input int x, input int y, input logic [23:0] id);
    return {8'h0, id, 16'(y), 16'(x)};
  endfunction

  task automatic send_bin(input int row, input int col, input logic [23:0] id);
    vertex_queue.push_back(vertex_at(512 * col + 100, 512 * row + 100, id));
    vertex_queue.push_back(vertex_at(512 * col + 400, 512 * row + 120, id));
    vertex_queue.push_back(vertex_at(512 * col + 250, 512 * row + 400, id));
  endtask

  task automatic send_strip(input int row, input int columns, input logic [23:0] id);
    vertex_queue.push_back(vertex_at(16, 512 * row + 28, id));
    vertex_queue.push_back(vertex_at(512 * columns - 16, 512 * row + 28, id));
    vertex_queue.push_back(vertex_at(256 * columns, 512 * row + 428, id));
  endtask

  function automatic logic [63:0] opening_vertex(input int position);
    int line;
    int seen;
    seen = 0;
    for (line = first_vertex_line; line < script_lines; line++) begin
      if (script[line][71:64] != 8'h03) begin
        return '0;
      end
      if (seen == position) begin
        return script[line][63:0];
      end
      seen++;
    end
    return '0;
  endfunction

  // the case's opening triangles under new IDs
  task automatic send_opening(input int triangles);
    for (int t = 0; t < triangles; t++) begin
      logic [23:0] id;
      if (opening_vertex(3 * t + 2) == '0) begin
        return;
      end
      id = new_bench_id();
      for (int k = 0; k < 3; k++) begin
        vertex_queue.push_back(with_id(opening_vertex(3 * t + k), id));
      end
    end
  endtask

  task automatic wait_triangle_position(input int position);
    longint limit;
    limit = cycle + 5000;
    while (triangle_position != position || vertex_queue.size() != 0) begin
      @(posedge clk);
      if (cycle > limit) begin
        fail($sformatf("vertex %0d of a triangle was never taken", position));
        return;
      end
    end
  endtask

  // bins listed in keys hold exactly ids, every other bin of the grid is empty
  task automatic check_directed_lists(input logic [23:0] head_base, input int keys [$], input logic [23:0] ids [$],
                                      input string what);
    int columns;
    int rows;
    columns = int'(grid_shadow[5:0]);
    rows = int'(grid_shadow[13:8]);
    for (int eye = 0; eye < 2; eye++) begin
      for (int row = 0; row < rows; row++) begin
        for (int col = 0; col < columns; col++) begin
          bit listed;
          bit same;
          listed = 1'b0;
          foreach (keys[k]) begin
            if (keys[k] == list_key(eye, row, col)) begin
              listed = 1'b1;
            end
          end
          if (!walk_bin(head_base, eye, row, col)) begin
            continue;
          end
          same = walk_members.size() == (listed ? ids.size() : 0);
          for (int m = 0; same && m < walk_members.size(); m++) begin
            same = walk_members[m] == ids[m];
          end
          if (!same) begin
            fail($sformatf("%s: bin eye %0d row %0d col %0d holds %0d members, expected %0d", what, eye, row, col,
                           walk_members.size(), listed ? ids.size() : 0));
          end
        end
      end
    end
  endtask

  // sustained stream at full rate
  task automatic run_workload();
    start_run("sustained", 200000);
    run_script(0, script_lines);
    finish_case();
    $display("FIGURE vertex_rate %0.4f", vertex_rate());
    if (rate_vertices != rate_cycles) begin
      fail($sformatf("sustained stream took %0d vertices in %0d cycles", rate_vertices, rate_cycles));
    end
    report_first_writes("first_write_max");
  endtask

  // six bins a triangle fill the list port
  task automatic run_six_bin();
    start_run("six_bin", 200000);
    run_script(0, script_lines);
    finish_case();
    $display("FIGURE six_bin_rate %0.4f", vertex_rate());
    if (vertex_rate() < SIX_BIN_RATE_MIN) begin
      fail($sformatf("six-bin stream ran at %0.4f vertices a cycle, below %0.2f", vertex_rate(), SIX_BIN_RATE_MIN));
    end
    report_first_writes("six_bin_first_write_max");
  endtask

  // a vertex one cycle in four
  task automatic run_quarter();
    vertex_pace = PACE_SPACED;
    vertex_spacing = 4;
    start_run("sustained", 400000);
    run_script(0, script_lines);
    finish_case();
  endtask

  // configured and idle
  task automatic run_idle();
    longint beats;
    longint takes;
    start_run("small", 100000);
    run_script(0, first_vertex_line);
    wait_quiet(32);
    beats = beats_taken;
    takes = chunks_taken;
    $display("FIGURE idle_start_ns %0d", longint'($realtime));
    wait_cycles(2000);
    $display("FIGURE idle_end_ns %0d", longint'($realtime));
    if (beats_taken != beats) begin
      fail($sformatf("%0d list beats while idle", beats_taken - beats));
    end
    if (chunks_taken != takes) begin
      fail($sformatf("%0d free chunks taken while idle", chunks_taken - takes));
    end
    run_script(first_vertex_line, script_lines);
    finish_case();
  endtask

  // random gaps and back-pressure everywhere
  task automatic run_random();
    vertex_pace = PACE_RANDOM;
    list_pace = LIST_RANDOM;
    chunk_mode = CHUNKS_RANDOM;
    axi_delay_percent = 40;
    axi_lead_percent = 30;
    start_run("random", 400000);
    run_script(0, script_lines);
    finish_case();
    $display("binner_tb: %0d stall cycles since the case's last clear", stalls_seen);
    expect_read(REG_STALLS, 32'(stalls_seen), OKAY, "stall cycles since the case's last clear");
  endtask

  // configuration between phases, with a read and a write offered together
  task automatic write_read_together(input logic [31:0] control, input logic [31:0] grid, input string what);
    logic [1:0] write_response;
    logic [1:0] read_response;
    logic [31:0] data;
    bit write_dropped;
    bit read_dropped;
    longint start;
    int lead_percent;

    wait_vertices_drained();
    start = cycle;
    lead_percent = axi_lead_percent;
    axi_lead_percent = 0;
    fork
      axi_write(REG_CONTROL, control, 4'hf, write_response, write_dropped);
      axi_read(REG_GRID, data, read_response, read_dropped);
    join
    axi_lead_percent = lead_percent;
    if (write_dropped || read_dropped || write_response !== OKAY || read_response !== OKAY || data !== grid) begin
      fail($sformatf("%s: write answered %0d, read answered %0d with %h, expected %h", what, write_response,
                     read_response, data, grid));
    end
    if (!(aw_taken_cycle > start && ar_taken_cycle > aw_taken_cycle)) begin
      fail($sformatf("%s: the read was taken before the write offered with it", what));
    end
  endtask

  task automatic run_config();
    vertex_pace = PACE_RANDOM;
    vertex_gap_percent = 10;
    list_pace = LIST_RANDOM;
    list_ready_percent = 85;
    chunk_mode = CHUNKS_RANDOM;
    axi_delay_percent = 15;
    axi_lead_percent = 30;
    start_run("config", 400000);
    write_read_together(32'h0, 32'h2020, "write and read together after reset");
    run_script(0, script_lines);
    write_read_together(control_shadow, grid_shadow, "write and read together at the end");
    finish_case();
  endtask

  // edges of the grid and of the number ranges
  task automatic run_boundary();
    start_run("boundary", 200000);
    run_script(0, script_lines);
    finish_case();
  endtask

  // small tiled triangles must run at one vertex a cycle
  task automatic run_tiled();
    start_run("tiled", 200000);
    run_script(0, script_lines);
    finish_case();
    $display("FIGURE tiled_rate %0.4f", vertex_rate());
    if (rate_vertices != rate_cycles) begin
      fail($sformatf("tiled stream took %0d vertices in %0d cycles", rate_vertices, rate_cycles));
    end
    report_first_writes("tiled_first_write_max");
  endtask

  // small triangles behind large ones
  task automatic run_large_small();
    int worst;
    int judged;
    int fastest;
    int delay;
    start_run("large_small", 200000);
    run_script(0, script_lines);
    finish_case();
    check_first_writes(1'b0, worst, judged);
    fastest = -1;
    for (int i = 0; i < triangle_id.size(); i++) begin
      if (triangle_latency[i] >= 0 && (fastest < 0 || triangle_latency[i] < fastest)) begin
        fastest = triangle_latency[i];
      end
    end
    delay = 0;
    for (int i = 0; i < triangle_id.size(); i++) begin
      if (triangle_latency[i] >= 0 && triangle_queued[i]) begin
        if (triangle_latency[i] - fastest > delay) begin
          delay = triangle_latency[i] - fastest;
        end
        // the wait grows by the extra coverage and output cycles queued ahead
        if (triangle_latency[i] > FIRST_WRITE_LIMIT + triangle_allowance[i]) begin
          fail($sformatf("primitive %h waited %0d cycles behind %0d cycles of queued work", triangle_id[i],
                         triangle_latency[i], triangle_allowance[i]));
        end
      end
    end
    $display("FIGURE large_small_delay %0d", delay);
  endtask

  // no free chunks
  task automatic run_exhaust();
    logic [23:0] ids [$];
    logic [29:0] starts [$];
    int keys [$];
    logic [31:0] status;
    logic [1:0] response;
    bit dropped;
    int lowest;
    int copies;
    int held;
    longint beats;

    chunk_mode = CHUNKS_OFF;
    start_run("small", 150000);
    if (chosen_keys.size() == 0) begin
      fail("case small has no kept triangle before its first access");
      return;
    end
    run_script(0, first_vertex_line);

    // the first copy shows where the triangle's lists start
    ids.push_back(new_bench_id());
    send_chosen(ids[0], 3);
    wait_quiet(64);
    lowest = 63;
    foreach (l2_entry[address]) begin
      if (l2_frame[address] == frame && l2_entry[address][55:54] == KIND_PRIMITIVE
          && l2_entry[address][53:30] == ids[0]) begin
        starts.push_back(address);
        if (int'(address[5:0]) < lowest) begin
          lowest = int'(address[5:0]);
        end
      end
    end
    if (starts.size() != chosen_keys.size()) begin
      fail($sformatf("triangle %h made %0d entries, the case lists it in %0d bins", ids[0], starts.size(),
                     chosen_keys.size()));
    end
    if (starts.size() == 0) begin
      return;
    end

    // copies up to the crossing of the bin that starts lowest
    copies = 64 - lowest;
    for (int k = 1; k < copies; k++) begin
      ids.push_back(new_bench_id());
      send_chosen(ids[k], 3);
    end
    wait_quiet(64);
    foreach (starts[s]) begin
      int first_slot;
      first_slot = int'(starts[s][5:0]);
      for (int slot = first_slot; slot < 63; slot++) begin
        logic [29:0] address;
        logic [23:0] wanted;
        address = {starts[s][29:6], 6'(slot)};
        wanted = ids[slot - first_slot];
        if (!l2_entry.exists(address) || l2_frame[address] != frame || l2_entry[address][53:30] != wanted) begin
          fail($sformatf("with no free chunk, slot %0d of head chunk %h does not hold copy %0d", slot,
                         starts[s][29:6], slot - first_slot));
          break;
        end
      end
      if (l2_entry.exists({starts[s][29:6], 6'd63}) && l2_frame[{starts[s][29:6], 6'd63}] == frame) begin
        fail($sformatf("slot 63 of head chunk %h written with no free chunk offered", starts[s][29:6]));
      end
    end
    axi_read(REG_STATUS, status, response, dropped);
    if (dropped || response !== OKAY || status[4] !== 1'b1 || status[0] !== 1'b1) begin
      fail($sformatf("status %h while a crossing waits, expected busy and bit 4 set", status));
    end

    // the flush waits on the crossing and gives up
    beats = beats_taken;
    expect_write(REG_COMMAND, 32'h2, 4'h1, SLVERR, "flush with a crossing waiting");
    if (write_answer_cycle - aw_taken_cycle < DRAIN_TIMEOUT
        || write_answer_cycle - aw_taken_cycle > DRAIN_TIMEOUT + 64) begin
      fail($sformatf("flush gave up %0d cycles after it was taken, expected %0d", write_answer_cycle - aw_taken_cycle,
                     DRAIN_TIMEOUT));
    end
    $display("binner_tb: flush gave up %0d cycles after it was taken", write_answer_cycle - aw_taken_cycle);
    if (beats_taken != beats) begin
      fail("list writes from a flush that was not applied");
    end
    axi_read(REG_STATUS, status, response, dropped);
    if (dropped || response !== OKAY || status[3] !== 1'b1 || status[4] !== 1'b1) begin
      fail($sformatf("status %h after the drain time-out, expected intake open and bit 4 set", status));
    end

    // a table read waits on the same crossing, gives up and returns zero
    expect_read(REG_TABLES, 32'h0, SLVERR, "table read with a crossing waiting");
    if (r_taken_cycle - ar_taken_cycle < DRAIN_TIMEOUT || r_taken_cycle - ar_taken_cycle > DRAIN_TIMEOUT + 64) begin
      fail($sformatf("table read gave up %0d cycles after it was taken, expected %0d", r_taken_cycle - ar_taken_cycle,
                     DRAIN_TIMEOUT));
    end

    // chunks again: every waiting crossing goes on and keeps its primitive
    chunk_mode = CHUNKS_ALWAYS;
    wait_quiet(64);
    expect_write(REG_COMMAND, 32'h2, 4'h1, OKAY, "flush once free chunks return");
    wait_quiet(64);
    keys = chosen_keys;
    check_directed_lists(frame_head_base[frame], keys, ids, "copies once free chunks return");
    held = held_pointers();
    $display("binner_tb: %0d free chunks held before the clear", held);

    // a clear drops the held pointers, so the block must take new ones
    expect_write(REG_COMMAND, 32'h1, 4'h1, OKAY, "clear after the drain time-out");
    wait_cycles(64);
    if (held > 0 && held_pointers() == 0) begin
      fail($sformatf("no free chunk taken after the clear, although %0d were held before it", held));
    end

    // the pointers offered again are used once
    chunk_mode = CHUNKS_SPACED;
    chunk_spacing = 8;
    ids.delete();
    for (int k = 0; k < copies + 2; k++) begin
      ids.push_back(new_bench_id());
      send_chosen(ids[k], 3);
    end
    wait_vertices_drained();
    expect_write(REG_COMMAND, 32'h2, 4'h1, OKAY, "flush after the clear");
    wait_quiet(64);
    keys = chosen_keys;
    check_directed_lists(frame_head_base[frame], keys, ids, "copies after the clear");

    // then the whole case, chunks one cycle in eight
    pulse_both_resets(CORE_RESET_MIN);
    run_script(0, script_lines);
    finish_case();

    // a free chunk every few hundred cycles, so that crossings wait with updates
    // queued behind them
    chunk_mode = CHUNKS_DROUGHT;
    list_pace = LIST_RANDOM;
    restart_case("crossing");
    run_script(0, script_lines);
    finish_case();

    // Every bank waits on a crossing with a hit queued behind it when a clear
    // comes. Columns 7 to 14 of row 6 start at slots 55 to 62 and fall in the
    // eight banks, so each is filled to slot 62 first. The clear runs with no
    // pointer held, and the supplier stays quiet until the strips.
    list_pace = LIST_HIGH;
    chunk_mode = CHUNKS_OFF;
    expect_write(REG_COMMAND, 32'h1, 4'h1, OKAY, "clear before the crossings");
    for (int col = 7; col <= 14; col++) begin
      for (int k = start_slot(6, col); k < 63; k++) begin
        send_bin(6, col, new_bench_id());
      end
    end
    for (int round = 0; round < 2; round++) begin
      for (int col = 7; col <= 14; col++) begin
        send_bin(6, col, new_bench_id());
      end
    end
    wait_vertices_drained();
    wait_cycles(200);
    axi_read(REG_STATUS, status, response, dropped);
    if (dropped || response !== OKAY || status[4] !== 1'b1) begin
      fail($sformatf("status %h with every bank at a crossing, expected bit 4 set", status));
    end
    expect_write(REG_COMMAND, 32'h1, 4'h1, OKAY, "clear with crossings waiting and hits queued");

    // nothing from before the clear may follow it
    chunk_mode = CHUNKS_ALWAYS;
    ids.delete();
    for (int k = 0; k < 3; k++) begin
      ids.push_back(new_bench_id());
      send_strip(6, grid_columns, ids[k]);
    end
    wait_vertices_drained();
    expect_write(REG_COMMAND, 32'h2, 4'h1, OKAY, "flush after the strips");
    wait_quiet(64);
    keys.delete();
    for (int col = 0; col < grid_columns; col++) begin
      keys.push_back(list_key(0, 6, col));
    end
    check_directed_lists(frame_head_base[frame], keys, ids, "strips after a clear with hits queued");
  endtask

  // clear with entries held back, head base without clear, reset inside a triangle
  task automatic run_clear();
    logic [23:0] ids [$];
    int keys [$];
    logic [23:0] head_base;
    longint limit;

    head_base = 24'h3a5000;
    add_head_base(head_base);
    start_run("small", 150000);
    if (chosen_keys.size() == 0) begin
      fail("case small has no kept triangle before its first access");
      return;
    end
    run_script(0, first_vertex_line);

    // fill the block while the list port is held
    list_pace = LIST_LOW;
    send_opening(24);
    limit = cycle + 3000;
    while (vertex_queue.size() != 0 && !(ready_low_run >= 32 && triangle_position == 0) && cycle < limit) begin
      @(posedge clk);
    end
    wait_cycles(32);
    if (lst_valid !== 1'b1) begin
      fail("no list entry waiting with lst_ready held low");
    end
    fork
      expect_write(REG_COMMAND, 32'h1, 4'h1, OKAY, "clear with entries held back");
      begin
        longint taken_after;
        taken_after = cycle;
        limit = cycle + 2000;
        while (aw_taken_cycle < taken_after && cycle < limit) begin
          @(posedge clk);
        end
        wait_cycles(100);
        if (write_answered && write_answer_cycle > taken_after) begin
          fail("clear answered while formed entries were still held back");
        end
        list_pace = LIST_HIGH;
      end
    join
    wait_quiet(64);

    // the clear hands back the credits of the discarded triangles, and the
    // credits of a finished burst all come back too
    check_full_rate(40, "first burst after a clear that discarded queued triangles");
    check_full_rate(40, "second burst once the first has drained");

    // head base write, one triangle and a flush
    expect_write(REG_HEAD_BASE, {8'h0, head_base}, 4'hf, OKAY, "head base write");
    send_chosen(new_bench_id(), 3);

    // a write of the unused byte alone still runs a clear, which drops that triangle
    wait_vertices_drained();
    expect_write(REG_HEAD_BASE, 32'h5a00_0000, 4'h8, OKAY, "head base write of the unused byte");
    ids.push_back(new_bench_id());
    send_chosen(ids[0], 3);
    wait_vertices_drained();
    expect_write(REG_COMMAND, 32'h2, 4'h1, OKAY, "flush without a clear");
    wait_quiet(64);
    keys = chosen_keys;
    check_directed_lists(head_base, keys, ids, "one triangle after a head base write");

    // core reset between the second and the third vertex
    send_chosen(new_bench_id(), 2);
    wait_triangle_position(2);
    pulse_core_reset(CORE_RESET_MIN);
    run_script(0, script_lines);
    finish_case();
  endtask

  // resets
  task automatic run_resets();
    logic [11:0] word_address;
    logic [31:0] word_mask;
    logic [31:0] word_value;
    logic [31:0] data;
    logic [1:0] response;
    bit dropped;

    vertex_hold_in_reset = 1'b1;
    start_run("small", 150000);
    if (chosen_keys.size() == 0) begin
      fail("case small has no kept triangle before its first access");
      return;
    end
    run_script(0, first_vertex_line);

    // a segment table word that the case writes, else a breakpoint
    word_address = '0;
    for (int line = 0; line < first_vertex_line; line++) begin
      if (script[line][71:64] == 8'h01 && script[line][43:32] >= 12'h400 && script[line][49:48] == OKAY
          && (word_address == '0 || script[line][43:32] >= 12'h800)) begin
        word_address = script[line][43:32];
      end
    end
    if (word_address == '0) begin
      fail("case small configures no breakpoint or table word");
      return;
    end
    word_mask = word_address >= 12'h800 ? 32'h0fffffff : 32'h0000ffff;
    axi_read(word_address, word_value, response, dropped);

    // answers offered when the core is reset, taken in the reset or after it.
    // control is cleared by the reset, yet its read returns the value it had
    // when the read was answered
    for (int n = 0; n < 4; n++) begin
      bit write;
      bit during;
      longint taken;

      write = n[0];
      during = n[1];
      expect_write(REG_CONTROL, 32'h1, 4'h1, OKAY, "control before a core reset");
      axi_answer_hold = 1'b1;
      fork
        if (write) begin
          expect_write(REG_CONTROL, 32'h1, 4'h1, OKAY, "write answered across a core reset");
        end else begin
          expect_read(REG_CONTROL, 32'h1, OKAY, "read of control answered across a core reset");
        end
        begin
          while (s_axi_bvalid !== 1'b1 && s_axi_rvalid !== 1'b1) begin
            @(posedge clk);
          end
          wait_cycles(4);
          fork
            pulse_core_reset(CORE_RESET_MIN);
            begin
              wait_cycles(during ? 3 : CORE_RESET_MIN + 4);
              axi_answer_hold = 1'b0;
            end
          join
        end
      join
      taken = write ? b_taken_cycle : r_taken_cycle;
      if (during && (taken < core_reset_start || taken >= core_reset_start + CORE_RESET_MIN)) begin
        fail($sformatf("answer offered across a core reset taken at cycle %0d, not in the reset", taken));
      end
      expect_read(REG_CONTROL, 32'h0, OKAY, "control after a core reset with an answer offered");
    end

    // core resets in mid-traffic, of random length
    for (int n = 0; n < 3; n++) begin
      send_opening(12);
      wait_cycles(5 + random_below(60));
      pulse_core_reset(n == 0 ? CORE_RESET_MIN : CORE_RESET_MIN + random_below(16));
      axi_start_now = 1'b1;
      expect_read(REG_GRID, 32'h2020, OKAY, "grid in the first cycle after a core reset");
      expect_read(REG_HEAD_BASE, 32'h0, OKAY, "head base after a core reset");
      expect_read(REG_CONTROL, 32'h0, OKAY, "control after a core reset");
      wait_quiet(64);
    end

    // AXI reset alone while a write waits for the third vertex, until it has been answered
    for (int offset = 0; offset < 22; offset++) begin
      logic [31:0] value;
      logic [23:0] id;
      longint start;
      longint reset_cycle;
      longint answer_before;
      logic [1:0] write_response;
      bit write_dropped;
      logic [31:0] read_value;
      logic [1:0] read_response;
      bit read_dropped;

      value = (word_value ^ (32'h5a5 << offset)) & word_mask;
      id = new_bench_id();
      send_chosen(id, 2);
      wait_triangle_position(2);
      start = cycle;
      reset_cycle = -1;
      answer_before = b_taken_cycle;
      fork
        axi_write(word_address, value, 4'hf, write_response, write_dropped);
        begin
          repeat (offset) @(posedge axi_clk);
          reset_cycle = cycle;
          pulse_axi_reset(AXI_RESET_MIN);
          axi_start_now = 1'b1;
          axi_read(word_address, read_value, read_response, read_dropped);
        end
        begin
          repeat (6) @(posedge axi_clk);
          vertex_queue.push_back(with_id(chosen_vertex[2], id));
        end
      join
      if (read_dropped || read_response !== OKAY) begin
        fail($sformatf("AXI reset at %0d: read-back answered %0d", offset, read_response));
      end else if (aw_taken_cycle <= start && !aw_offered_in_reset) begin
        if (read_value !== word_value) begin
          fail($sformatf("AXI reset at %0d: write never taken, yet the word reads %h", offset, read_value));
        end
      end else if (aw_taken_cycle <= start || aw_taken_in_reset || aw_offered_in_reset) begin
        if (read_value !== word_value && read_value !== value) begin
          fail($sformatf("AXI reset at %0d: word reads %h", offset, read_value));
        end
      end else begin
        if (read_value !== value) begin
          fail($sformatf("AXI reset at %0d: the taken write was lost (word reads %h, expected %h)", offset,
                         read_value, value));
        end
        if (b_taken_cycle == answer_before && ar_taken_cycle < triangle_cycle[triangle_cycle.size() - 1]) begin
          fail($sformatf("AXI reset at %0d: read taken before the waiting write completed", offset));
        end
      end
      if (!write_dropped && write_response !== OKAY) begin
        fail($sformatf("AXI reset at %0d: write answered %0d before the reset", offset, write_response));
      end
      word_value = read_value;
      wait_quiet(32);
    end

    // core reset alone while a write waits: answered SLVERR and not applied
    for (int offset = 0; offset < 10; offset++) begin
      logic [31:0] value;
      longint start;
      logic [1:0] write_response;
      bit write_dropped;

      value = (word_value ^ (32'h3c3 << offset)) & word_mask;
      send_chosen(new_bench_id(), 2);
      wait_triangle_position(2);
      start = cycle;
      fork
        axi_write(word_address, value, 4'hf, write_response, write_dropped);
        begin
          repeat (offset) @(posedge axi_clk);
          pulse_core_reset(CORE_RESET_MIN);
          axi_start_now = 1'b1;
          expect_read(REG_GRID, 32'h2020, OKAY, "grid in the first cycle after a core reset");
        end
      join
      axi_read(word_address, data, response, dropped);
      if (write_dropped || dropped || response !== OKAY) begin
        fail($sformatf("core reset at %0d: accesses not answered", offset));
      end else if (aw_taken_in_reset || aw_offered_in_reset) begin
        if (!((write_response === OKAY && data === value) || (write_response === SLVERR && data === word_value))) begin
          fail($sformatf("core reset at %0d: write answered %0d, word reads %h", offset, write_response, data));
        end
      end else if (aw_taken_cycle < core_reset_start) begin
        if (write_response !== SLVERR || data !== word_value) begin
          fail($sformatf("core reset at %0d: waiting write answered %0d, word reads %h, expected SLVERR and %h",
                         offset, write_response, data, word_value));
        end
      end else if (write_response !== OKAY || data !== value) begin
        fail($sformatf("core reset at %0d: write taken after the reset answered %0d, word reads %h, expected %h",
                       offset, write_response, data, value));
      end
      if (!dropped) begin
        word_value = data;
      end
    end

    // core reset alone while a read waits: answered SLVERR with zero data
    for (int offset = 0; offset < 6; offset++) begin
      logic [1:0] read_response;
      bit read_dropped;

      send_chosen(new_bench_id(), 2);
      wait_triangle_position(2);
      fork
        axi_read(word_address, data, read_response, read_dropped);
        begin
          repeat (offset) @(posedge axi_clk);
          pulse_core_reset(CORE_RESET_MIN);
        end
      join
      if (read_dropped) begin
        fail($sformatf("core reset at %0d: waiting read not answered", offset));
      end else if (ar_taken_in_reset) begin
        if (!((read_response === OKAY && data === word_value) || (read_response === SLVERR && data === 32'h0))) begin
          fail($sformatf("core reset at %0d: read answered %0d with %h", offset, read_response, data));
        end
      end else if (ar_taken_cycle < core_reset_start) begin
        if (read_response !== SLVERR || data !== 32'h0) begin
          fail($sformatf("core reset at %0d: waiting read answered %0d with %h, expected SLVERR and 0", offset,
                         read_response, data));
        end
      end else if (read_response !== OKAY || data !== word_value) begin
        fail($sformatf("core reset at %0d: read taken after the reset answered %0d with %h, expected %h", offset,
                       read_response, data, word_value));
      end
      wait_quiet(32);
    end

    // both resets while a write waits: never applied
    for (int offset = 0; offset < 6; offset++) begin
      logic [31:0] value;
      logic [1:0] write_response;
      bit write_dropped;

      value = (word_value ^ (32'h11 << offset)) & word_mask;
      send_chosen(new_bench_id(), 2);
      wait_triangle_position(2);
      fork
        axi_write(word_address, value, 4'hf, write_response, write_dropped);
        begin
          repeat (offset) @(posedge axi_clk);
          pulse_both_resets(CORE_RESET_MIN);
          axi_start_now = 1'b1;
          expect_read(REG_GRID, 32'h2020, OKAY, "grid in the first cycle after both resets");
        end
      join
      expect_read(word_address, word_value, OKAY, $sformatf("word after both resets at %0d", offset));
    end

    // then the whole case
    pulse_both_resets(CORE_RESET_MIN);
    run_script(0, script_lines);
    finish_case();
  endtask
