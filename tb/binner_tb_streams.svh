  localparam int PACE_FULL = 0;
  localparam int PACE_SPACED = 1;
  localparam int PACE_RANDOM = 2;

  localparam int CHUNKS_ALWAYS = 0;
  localparam int CHUNKS_OFF = 1;
  localparam int CHUNKS_SPACED = 2;
  localparam int CHUNKS_RANDOM = 3;
  localparam int CHUNKS_DROUGHT = 4;

  localparam int LIST_HIGH = 0;
  localparam int LIST_LOW = 1;
  localparam int LIST_RANDOM = 2;

  // core reset as seen at the clk edges
  int core_low_edges = 0;
  bit core_judged = 1'b0;
  longint ready_deadline = -1;
  longint core_reset_start = -1;
  longint reset_clear_end = -1;
  bit early_take_seen = 1'b0;
  int ready_low_run = 0;

  // vertex source
  logic [63:0] vertex_queue [$];
  int vertex_pace = PACE_FULL;
  int vertex_spacing = 1;
  int vertex_gap_percent = 30;
  int vertex_gap = 0;
  bit vertex_hold_in_reset = 1'b0;
  int triangle_position = 0;
  longint vertices_accepted = 0;
  longint segment_vertices = 0;
  longint segment_first = 0;
  longint segment_last = 0;
  longint rate_vertices = 0;
  longint rate_cycles = 0;
  logic next_vtx_valid = 1'b0;
  logic [63:0] next_vtx_data = '0;

  // triangles in acceptance order
  logic [23:0] triangle_id [$];
  longint triangle_cycle [$];
  int triangle_frame_of [bit [23:0]];
  int triangle_index_of [bit [23:0]];
  longint first_write_cycle [bit [23:0]];
  bit repeated_id [bit [23:0]];

  // free-chunk source
  int chunk_mode = CHUNKS_ALWAYS;
  int chunk_spacing = 8;
  int chunk_gap = 0;
  logic [23:0] chunk_pool [$];
  logic [23:0] next_fresh_chunk = 24'h800000;
  int pointer_frame [bit [23:0]];
  int pointer_link_frame [bit [23:0]];
  longint pointer_cycle [bit [23:0]];
  logic [23:0] window_takes [$];
  longint chunks_taken = 0;
  int pointers_held = 0;
  bit fc_judged = 1'b0;
  logic next_fc_valid = 1'b0;
  logic [23:0] next_fc_data = '0;

  // list sink
  int list_pace = LIST_HIGH;
  int list_ready_percent = 60;
  int list_low_burst = 0;
  bit list_waiting = 1'b0;
  logic [127:0] list_held = '0;
  longint beats_taken = 0;
  longint entries_taken = 0;
  longint quiet_cycles = 0;

  // cycles with a vertex offered and refused since the last clear or core reset
  longint stalls_seen = 0;
  logic next_lst_ready = 1'b0;

  // L2, by entry address
  logic [63:0] l2_entry [bit [29:0]];
  int l2_frame [bit [29:0]];

  // a frame runs from one clear or core reset to the next
  int frame = 0;
  logic [23:0] frame_head_base [int];
  bit frame_flushed [int];

  // clear in flight, from its write being taken to its answer
  bit clear_window = 1'b0;
  bit clear_window_flush = 1'b0;
  logic [23:0] clear_window_head_base = '0;
  int fc_low_run = 0;
  int fc_low_longest = 0;
  longint fc_last_low_cycle = 0;

  // registers as the bench expects them
  logic [31:0] control_shadow = '0;
  logic [31:0] grid_shadow = 32'h2020;
  logic [31:0] head_base_shadow = '0;

  // write taken by the AXI side, answered as seen from the clk edges
  bit write_open = 1'b0;
  bit write_answered = 1'b0;
  logic [11:0] open_address = '0;
  logic [31:0] open_data = '0;
  logic [3:0] open_strobe = '0;
  longint write_answer_cycle = -1;

  initial begin
    frame_head_base[0] = '0;
    frame_flushed[0] = 1'b0;
  end

  function automatic bit is_clear_write(input logic [11:0] address, input logic [31:0] data,
                                        input logic [3:0] strobe);
    return (address == REG_COMMAND && strobe[0] && data[0]) || address == REG_HEAD_BASE;
  endfunction

  function automatic bit is_flush_write(input logic [11:0] address, input logic [31:0] data,
                                        input logic [3:0] strobe);
    return address == REG_COMMAND && strobe[0] && data[1];
  endfunction

  function automatic int start_slot(input int row, input int col);
    return (8 * row + col) % 63;
  endfunction

  // free-chunk pool
  function automatic bit near_head(input logic [23:0] chunk);
    foreach (head_bases[i]) begin
      logic [23:0] offset;
      offset = chunk - head_bases[i];
      if (offset < 24'd2048) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic logic [23:0] pool_pointer();
    logic [23:0] chunk;
    if (chunk_pool.size() != 0) begin
      return chunk_pool.pop_front();
    end
    chunk = next_fresh_chunk;
    while (near_head(chunk)) begin
      chunk = chunk + 24'd2048;
    end
    next_fresh_chunk = chunk + 24'd1;
    return chunk;
  endfunction

  // frames
  function automatic void start_frame(input logic [23:0] head_base, input bit by_clear);
    int old_frame;
    old_frame = frame;
    if (by_clear && clear_window) begin
      if (fc_low_longest < CLEAR_LOW_MIN) begin
        fail($sformatf("fc_ready was low for only %0d cycles in a row during a clear", fc_low_longest));
      end
      // takes after the clear's quiet stretch belong to the new frame
      foreach (window_takes[i]) begin
        if (pointer_cycle[window_takes[i]] > fc_last_low_cycle) begin
          pointer_frame[window_takes[i]] = old_frame + 1;
        end
      end
    end
    frame = old_frame + 1;
    stalls_seen = 0;
    frame_head_base[frame] = head_base;
    frame_flushed[frame] = 1'b0;
    clear_window = 1'b0;
    window_takes.delete();

    // the supplier owns again every pointer that the old frame did not link
    foreach (pointer_frame[chunk]) begin
      if (pointer_frame[chunk] == old_frame
          && !(pointer_link_frame.exists(chunk) && pointer_link_frame[chunk] == old_frame)) begin
        chunk_pool.push_front(chunk);
      end
    end
    pointers_held = held_pointers();
  endfunction

  function automatic void apply_write(input logic [11:0] address, input logic [31:0] data,
                                      input logic [3:0] strobe);
    case (address)
      REG_CONTROL: control_shadow = merge_strobes(control_shadow, data, strobe) & 32'h3;
      REG_GRID: grid_shadow = merge_strobes(grid_shadow, data, strobe) & 32'h3f3f;
      REG_HEAD_BASE: head_base_shadow = merge_strobes(head_base_shadow, data, strobe) & 32'hffffff;
      default: ;
    endcase
    if (is_clear_write(address, data, strobe)) begin
      start_frame(head_base_shadow[23:0], 1'b1);
    end
    if (is_flush_write(address, data, strobe)) begin
      frame_flushed[frame] = 1'b1;
    end
  endfunction

  function automatic void core_reset_released();
    start_frame(24'h0, 1'b0);
    control_shadow = '0;
    grid_shadow = 32'h2020;
    head_base_shadow = '0;
    ready_deadline = cycle + READY_AFTER_RESET;
    reset_clear_end = cycle + CLEAR_LOW_MIN;
    early_take_seen = 1'b0;
  endfunction

  function automatic void note_answer();
    if (write_open && !write_answered && s_axi_bvalid === 1'b1) begin
      write_answered = 1'b1;
      write_answer_cycle = cycle;
      if (s_axi_bresp === OKAY) begin
        apply_write(open_address, open_data, open_strobe);
      end else begin
        clear_window = 1'b0;
      end
    end
  endfunction

  // list entries
  function automatic bit is_head_start(input logic [29:0] address, input logic [23:0] head_base);
    logic [23:0] offset;
    offset = address[29:6] - head_base;
    return offset < 24'd2048 && int'(address[5:0]) == start_slot(int'(offset[9:5]), int'(offset[4:0]));
  endfunction

  function automatic void note_entry(input logic [63:0] entry, input int position);
    logic [1:0] kind;
    logic [29:0] address;
    logic [23:0] value;
    logic [23:0] chunk;
    logic [5:0] slot;
    logic [23:0] head_base;
    logic [23:0] offset;
    int entry_frame;

    if (entry[63] !== 1'b1) begin
      fail($sformatf("entry %0d of a beat is not marked present: %h", position, entry));
      return;
    end
    kind = entry[55:54];
    address = entry[29:0];
    value = entry[53:30];
    chunk = address[29:6];
    slot = address[5:0];
    if (entry[62:56] != 0 || kind == 0) begin
      fail($sformatf("malformed entry %h", entry));
      return;
    end
    entries_taken++;

    // the end entries of a clear-and-flush command already belong to the new frame
    entry_frame = frame;
    head_base = frame_head_base[frame];
    if (clear_window && clear_window_flush && kind == KIND_END && is_head_start(address, clear_window_head_base)) begin
      entry_frame = frame + 1;
      head_base = clear_window_head_base;
    end

    case (kind)
      KIND_PRIMITIVE: begin
        if (slot == 6'd63) begin
          fail($sformatf("primitive entry in slot 63 at %h", address));
        end
        if (!triangle_frame_of.exists(value)) begin
          fail($sformatf("entry of unknown primitive %h at %h", value, address));
        end else if (triangle_frame_of[value] != entry_frame) begin
          fail($sformatf("primitive %h, accepted before a clear or core reset, left after it", value));
        end
        if (!first_write_cycle.exists(value)) begin
          first_write_cycle[value] = cycle;
        end
      end
      KIND_LINK: begin
        if (slot != 6'd63) begin
          fail($sformatf("link entry outside slot 63 at %h", address));
        end
        if (!pointer_frame.exists(value) || pointer_frame[value] != entry_frame) begin
          fail($sformatf("link at %h to chunk %h, which was not taken from the free-chunk stream since the last clear",
                         address, value));
        end else if (pointer_link_frame.exists(value) && pointer_link_frame[value] == entry_frame) begin
          fail($sformatf("chunk %h linked a second time (at %h)", value, address));
        end
        pointer_link_frame[value] = entry_frame;
        if (entry_frame == frame) begin
          pointers_held--;
        end
      end
      default: ;
    endcase

    offset = chunk - head_base;
    if (offset < 24'd2048) begin
      if (int'(slot) < start_slot(int'(offset[9:5]), int'(offset[4:0]))) begin
        fail($sformatf("entry at %h lies below the start slot %0d of its bin", address,
                       start_slot(int'(offset[9:5]), int'(offset[4:0]))));
      end
    end else if (!pointer_frame.exists(chunk) || pointer_frame[chunk] != entry_frame) begin
      fail($sformatf("entry at %h in chunk %h, which is no head chunk and was not taken since the last clear",
                     address, chunk));
    end

    if (l2_entry.exists(address) && l2_frame[address] == entry_frame) begin
      if (!(frame_flushed.exists(entry_frame) && frame_flushed[entry_frame])) begin
        fail($sformatf("entry address %h written twice before the flush (%h, then %h)", address,
                       l2_entry[address], entry));
      end else if (l2_entry[address][55:54] != KIND_END) begin
        fail($sformatf("entry address %h written over a non-end entry after the flush", address));
      end
    end
    l2_entry[address] = entry;
    l2_frame[address] = entry_frame;
  endfunction

  function automatic void note_beat(input logic [127:0] data);
    beats_taken++;
    if ($isunknown(data)) begin
      fail($sformatf("unknown bits in a list beat: %h", data));
      return;
    end
    note_entry(data[63:0], 0);
    if (data[127]) begin
      note_entry(data[127:64], 1);
    end else if (data[127:64] != 0) begin
      fail($sformatf("absent entry 1 is not all zeros: %h", data[127:64]));
    end
  endfunction

  // vertices
  function automatic void note_vertex(input logic [63:0] vertex);
    logic [23:0] id;
    if (vertex_queue.size() != 0) begin
      void'(vertex_queue.pop_front());
    end
    vertices_accepted++;
    if (segment_vertices == 0) begin
      segment_first = cycle;
    end
    segment_last = cycle;
    segment_vertices++;
    triangle_position++;
    if (triangle_position == 3) begin
      triangle_position = 0;
      id = vertex[55:32];
      if (triangle_frame_of.exists(id)) begin
        repeated_id[id] = 1'b1;
      end
      triangle_frame_of[id] = frame;
      triangle_index_of[id] = triangle_id.size();
      triangle_id.push_back(id);
      triangle_cycle.push_back(cycle);
    end
  endfunction

  function automatic void close_segment();
    if (segment_vertices != 0) begin
      rate_vertices += segment_vertices;
      rate_cycles += segment_last - segment_first + 1;
      segment_vertices = 0;
    end
  endfunction

  function automatic int vertex_gap_after();
    case (vertex_pace)
      PACE_SPACED: return vertex_spacing - 1;
      PACE_RANDOM: return chance(vertex_gap_percent) ? 1 + random_below(6) : 0;
      default: return 0;
    endcase
  endfunction

  function automatic void drive_vertex(input bit core_low, input bit taken);
    if (taken) begin
      vertex_gap = vertex_gap_after();
    end
    if (vtx_valid && !taken && !core_low) begin
      next_vtx_valid = 1'b1;
      next_vtx_data = vtx_data;
    end else if (core_low) begin
      // the source shares rst_n and starts again at a triangle boundary
      next_vtx_valid = vertex_hold_in_reset && vertex_queue.size() != 0;
      if (next_vtx_valid) begin
        next_vtx_data = vertex_queue[0];
      end
    end else if (vertex_gap > 0) begin
      vertex_gap--;
      next_vtx_valid = 1'b0;
    end else if (vertex_queue.size() != 0) begin
      next_vtx_valid = 1'b1;
      next_vtx_data = vertex_queue[0];
    end else begin
      next_vtx_valid = 1'b0;
    end
  endfunction

  // free chunks
  function automatic void note_chunk(input logic [23:0] chunk);
    chunks_taken++;
    // the clear after a core reset drops what was taken before it ended
    if (cycle < reset_clear_end) begin
      if (!early_take_seen) begin
        fail($sformatf("free chunk %h taken %0d cycles after a core reset, before its clear could end", chunk,
                       cycle - (reset_clear_end - CLEAR_LOW_MIN)));
      end
      early_take_seen = 1'b1;
      chunk_pool.push_back(chunk);
      return;
    end
    if (pointer_frame.exists(chunk) && pointer_frame[chunk] == frame
        && !(pointer_link_frame.exists(chunk) && pointer_link_frame[chunk] == frame)) begin
      fail($sformatf("bench offered held chunk %h twice", chunk));
    end
    pointer_frame[chunk] = frame;
    pointer_cycle[chunk] = cycle;
    pointers_held++;
    if (clear_window) begin
      window_takes.push_back(chunk);
    end
  endfunction

  function automatic void drive_chunk(input bit taken);
    if (taken) begin
      case (chunk_mode)
        CHUNKS_SPACED: chunk_gap = chunk_spacing - 1;
        CHUNKS_RANDOM: chunk_gap = chance(50) ? random_below(8) : 0;
        CHUNKS_DROUGHT: chunk_gap = 150 + random_below(300);
        default: chunk_gap = 0;
      endcase
    end
    if (fc_valid && !taken) begin
      next_fc_valid = 1'b1;
      next_fc_data = fc_data;
    end else if (chunk_gap > 0) begin
      chunk_gap--;
      next_fc_valid = 1'b0;
    end else if (chunk_mode == CHUNKS_OFF || (chunk_mode == CHUNKS_RANDOM && chance(30))) begin
      next_fc_valid = 1'b0;
    end else begin
      next_fc_valid = 1'b1;
      next_fc_data = pool_pointer();
    end
  endfunction

  // list sink
  function automatic void drive_list();
    case (list_pace)
      LIST_LOW: next_lst_ready = 1'b0;
      LIST_RANDOM: begin
        if (list_low_burst > 0) begin
          list_low_burst--;
          next_lst_ready = 1'b0;
        end else if (chance(1)) begin
          list_low_burst = 4 + random_below(32);
          next_lst_ready = 1'b0;
        end else begin
          next_lst_ready = chance(list_ready_percent);
        end
      end
      default: next_lst_ready = 1'b1;
    endcase
  endfunction

  // every clk edge
  always @(posedge clk) begin
    bit core_low;
    bit vertex_take;
    bit chunk_take;
    bit beat_take;
    int held_before;
    int counted_take;
    int held_now;

    cycle++;
    if (cycle > watchdog_limit) begin
      fail("watchdog: the run did not finish");
      finish_run();
    end
    core_low = rst_n !== 1'b1;
    if (!core_low && core_low_edges != 0) begin
      core_reset_released();
    end
    if (core_low && core_low_edges == 0) begin
      core_reset_start = cycle;
    end
    ready_low_run = vtx_ready === 1'b1 ? 0 : ready_low_run + 1;

    // handshake outputs fall from the second edge of a core reset
    if (core_low_edges >= 2) begin
      if (vtx_ready !== 1'b0) begin
        fail("vtx_ready is not low in core reset");
      end
      if (fc_ready !== 1'b0) begin
        fail("fc_ready is not low in core reset");
      end
      if (lst_valid !== 1'b0) begin
        fail("lst_valid is not low in core reset");
      end
      core_judged = 1'b1;
    end

    vertex_take = 1'b0;
    chunk_take = 1'b0;
    beat_take = 1'b0;
    if (core_judged) begin
      if ($isunknown({vtx_ready, fc_ready, lst_valid})) begin
        fail("unknown value on a stream handshake output");
      end
      if (!core_low && triangle_position != 0 && vtx_ready !== 1'b1) begin
        fail("vtx_ready fell between the vertices of a triangle");
      end
      if (list_waiting && !core_low) begin
        if (lst_valid !== 1'b1) begin
          fail("lst_valid withdrawn before its beat was taken");
        end else if (lst_data !== list_held) begin
          fail("lst_data changed while its beat waited for lst_ready");
        end
      end
      vertex_take = vtx_valid && vtx_ready === 1'b1;
      chunk_take = fc_valid && fc_ready === 1'b1;
      beat_take = lst_valid === 1'b1 && lst_ready;
    end

    // an answer closes a clear before the beats of this edge are placed
    note_answer();
    if (clear_window) begin
      if (fc_ready !== 1'b1) begin
        fc_low_run++;
        fc_last_low_cycle = cycle;
        if (fc_low_run > fc_low_longest) begin
          fc_low_longest = fc_low_run;
        end
      end else begin
        fc_low_run = 0;
      end
    end

    held_before = pointers_held;
    if (chunk_take) begin
      note_chunk(fc_data);
    end
    counted_take = pointers_held - held_before;
    if (beat_take) begin
      note_beat(lst_data);
    end

    // fc_ready is high whenever fewer than four pointers are held, outside
    // resets and clears. a pointer leaves the count when its link is taken,
    // which is never before the block used it
    held_now = pointers_held - counted_take;
    if (fc_judged && !core_low && !clear_window && fc_ready !== 1'b1 && held_now < HELD_POINTERS) begin
      fail($sformatf("fc_ready low with %0d free chunks held", held_now));
    end
    fc_judged = !core_low && !clear_window && (fc_judged || fc_ready === 1'b1);
    list_waiting = core_judged && !core_low && lst_valid === 1'b1 && !lst_ready;
    list_held = lst_data;
    quiet_cycles = lst_valid === 1'b1 ? 0 : quiet_cycles + 1;
    if (vertex_take) begin
      note_vertex(vtx_data);
    end
    if (core_judged && !core_low && vtx_valid && vtx_ready !== 1'b1) begin
      stalls_seen++;
    end

    if (core_low) begin
      for (int i = triangle_position; i != 0 && i < 3 && vertex_queue.size() != 0; i++) begin
        void'(vertex_queue.pop_front());
      end
      triangle_position = 0;
    end
    core_low_edges = core_low ? core_low_edges + 1 : 0;

    if (ready_deadline >= 0) begin
      if (vtx_ready === 1'b1) begin
        ready_deadline = -1;
      end else if (cycle > ready_deadline) begin
        fail($sformatf("vtx_ready did not rise within %0d cycles of the core reset", READY_AFTER_RESET));
        ready_deadline = -1;
      end
    end

    drive_vertex(core_low, vertex_take);
    drive_chunk(chunk_take);
    drive_list();
  end

  // inputs change away from the sampling edge
  always @(negedge clk) begin
    vtx_valid = next_vtx_valid;
    vtx_data = next_vtx_data;
    fc_valid = next_fc_valid;
    fc_data = next_fc_data;
    lst_ready = next_lst_ready;
  end

  // waits
  task automatic wait_vertices_drained();
    longint limit;
    limit = cycle + 100000;
    while (vertex_queue.size() != 0 || next_vtx_valid) begin
      @(posedge clk);
      if (cycle > limit) begin
        fail("vertex source did not drain");
        return;
      end
    end
  endtask

  // the port must stay quiet for a while after the last vertex has gone in
  task automatic wait_quiet(input int cycles);
    longint limit;
    wait_vertices_drained();
    wait_cycles(cycles);
    limit = cycle + 50000;
    while (quiet_cycles < cycles) begin
      @(posedge clk);
      if (cycle > limit) begin
        fail("the list port did not go quiet");
        return;
      end
    end
  endtask

  function automatic int held_pointers();
    int held;
    held = 0;
    foreach (pointer_frame[chunk]) begin
      if (pointer_frame[chunk] == frame
          && !(pointer_link_frame.exists(chunk) && pointer_link_frame[chunk] == frame)) begin
        held++;
      end
    end
    return held;
  endfunction
