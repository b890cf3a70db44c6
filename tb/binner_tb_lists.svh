  // footprint of each triangle, gathered from the walked lists
  int triangle_bins [];
  int triangle_links [];
  int triangle_row_min [];
  int triangle_row_max [];
  int triangle_col_min [];
  int triangle_col_max [];
  int triangle_bank_hits [];
  int triangle_latency [];
  bit triangle_queued [];
  int triangle_allowance [];

  logic [23:0] walk_members [$];
  bit walk_after_link [$];

  function automatic bit walk_bin(input logic [23:0] head_base, input int eye, input int row, input int col);
    logic [29:0] address;
    bit linked;

    walk_members.delete();
    walk_after_link.delete();
    address = {head_base + 24'(list_key(eye, row, col)), 6'(start_slot(row, col))};
    linked = 1'b0;
    for (int steps = 0; steps < 400000; steps++) begin
      logic [63:0] entry;
      if (!l2_entry.exists(address)) begin
        fail($sformatf("list of bin eye %0d row %0d col %0d reaches %h, which was never written", eye, row, col,
                       address));
        return 1'b0;
      end
      if (l2_frame[address] != frame) begin
        fail($sformatf("list of bin eye %0d row %0d col %0d reaches %h, written before the last clear", eye, row,
                       col, address));
        return 1'b0;
      end
      entry = l2_entry[address];
      case (entry[55:54])
        KIND_PRIMITIVE: begin
          walk_members.push_back(entry[53:30]);
          walk_after_link.push_back(linked);
          linked = 1'b0;
          address = address + 30'd1;
        end
        KIND_LINK: begin
          address = {entry[53:30], 6'd0};
          linked = 1'b1;
        end
        default: return 1'b1;
      endcase
    end
    fail($sformatf("list of bin eye %0d row %0d col %0d does not end", eye, row, col));
    return 1'b0;
  endfunction

  function automatic void clear_footprints();
    int count;
    count = triangle_id.size();
    triangle_bins = new[count];
    triangle_links = new[count];
    triangle_row_min = new[count];
    triangle_row_max = new[count];
    triangle_col_min = new[count];
    triangle_col_max = new[count];
    triangle_bank_hits = new[count * 8];
    triangle_latency = new[count];
    triangle_queued = new[count];
    triangle_allowance = new[count];
    for (int i = 0; i < count; i++) begin
      triangle_bins[i] = 0;
      triangle_links[i] = 0;
      triangle_row_min[i] = 99;
      triangle_row_max[i] = -1;
      triangle_col_min[i] = 99;
      triangle_col_max[i] = -1;
      triangle_latency[i] = -1;
      triangle_queued[i] = 1'b0;
      triangle_allowance[i] = 0;
      for (int b = 0; b < 8; b++) begin
        triangle_bank_hits[i * 8 + b] = 0;
      end
    end
  endfunction

  function automatic void add_footprints(input int row, input int col);
    foreach (walk_members[m]) begin
      int index;
      if (!triangle_index_of.exists(walk_members[m]) || repeated_id.exists(walk_members[m])) begin
        continue;
      end
      index = triangle_index_of[walk_members[m]];
      triangle_bins[index]++;
      if (walk_after_link[m]) begin
        triangle_links[index]++;
      end
      if (row < triangle_row_min[index]) triangle_row_min[index] = row;
      if (row > triangle_row_max[index]) triangle_row_max[index] = row;
      if (col < triangle_col_min[index]) triangle_col_min[index] = col;
      if (col > triangle_col_max[index]) triangle_col_max[index] = col;
      triangle_bank_hits[index * 8 + col % 8]++;
    end
  endfunction

  // walk every bin of the grid and compare with the case
  task automatic check_case_lists();
    int lists;
    int members;
    int wrong;

    if (frame_head_base[frame] != case_head_base) begin
      fail($sformatf("head base in force is %h, the case ends with %h", frame_head_base[frame], case_head_base));
    end
    foreach (expected_start[key]) begin
      if (key / 1024 > 1 || (key / 32) % 32 >= grid_rows || key % 32 >= grid_columns) begin
        fail($sformatf("case lists bin %0d, which lies outside the grid", key));
      end
    end
    clear_footprints();
    lists = 0;
    members = 0;
    wrong = 0;
    for (int eye = 0; eye < 2; eye++) begin
      for (int row = 0; row < grid_rows; row++) begin
        for (int col = 0; col < grid_columns; col++) begin
          int key;
          int expected_count;
          int difference;
          key = list_key(eye, row, col);
          if (!walk_bin(case_head_base, eye, row, col)) begin
            continue;
          end
          add_footprints(row, col);
          expected_count = expected_length.exists(key) ? expected_length[key] : 0;
          difference = -1;
          for (int m = 0; m < walk_members.size() && m < expected_count; m++) begin
            if (difference < 0 && walk_members[m] != list_words[expected_start[key] + m][23:0]) begin
              difference = m;
            end
          end
          if (difference < 0 && walk_members.size() != expected_count) begin
            difference = walk_members.size() < expected_count ? walk_members.size() : expected_count;
          end
          if (difference >= 0) begin
            wrong++;
            fail($sformatf("bin eye %0d row %0d col %0d: %0d members, expected %0d, first difference at %0d (%s)",
                           eye, row, col, walk_members.size(), expected_count, difference,
                           member_pair(key, difference, expected_count)));
          end
          if (walk_members.size() != 0) begin
            lists++;
          end
          members += walk_members.size();
        end
      end
    end
    foreach (l2_entry[address]) begin
      logic [23:0] offset;
      offset = address[29:6] - case_head_base;
      if (l2_frame[address] == frame && offset < 24'd2048
          && (int'(offset[9:5]) >= grid_rows || int'(offset[4:0]) >= grid_columns)) begin
        fail($sformatf("entry at %h, in the head chunk of a bin outside the grid", address));
      end
    end
    $display("binner_tb: case %s, %0d lists with %0d members walked, %0d wrong", case_name, lists, members, wrong);
  endtask

  function automatic string member_pair(input int key, input int position, input int expected_count);
    string found;
    string wanted;
    found = position < walk_members.size() ? $sformatf("%h", walk_members[position]) : "end";
    wanted = position < expected_count ? $sformatf("%h", list_words[expected_start[key] + position][23:0]) : "end";
    return {found, ", expected ", wanted};
  endfunction

  // first-write latency, counted as in the pipeline table (a write leaves in
  // the cycle before the edge that takes it); a triangle is judged when the ten
  // before it kept to six bins in three rows and six entries, and a running
  // count of coverage, update and port cycles against the arrival gaps shows no
  // work left queued ahead of it
  task automatic check_first_writes(input bit enforce, output int worst, output int judged);
    real cover_backlog;
    real update_backlog;
    real port_backlog;
    real cover_cost;
    real update_cost;
    real port_cost;
    int large_recent;
    int window [$];
    int previous;

    worst = -1;
    judged = 0;
    cover_backlog = 0.0;
    update_backlog = 0.0;
    port_backlog = 0.0;
    cover_cost = 0.0;
    update_cost = 0.0;
    port_cost = 0.0;
    previous = -1;
    for (int i = 0; i < triangle_id.size(); i++) begin
      logic [23:0] id;
      int rows;
      int width;
      int bank_most;
      bit compact;
      real gap;

      id = triangle_id[i];
      if (triangle_frame_of[id] != frame || repeated_id.exists(id)) begin
        continue;
      end
      if (previous < 0) begin
        window.delete();
      end else begin
        gap = real'(triangle_cycle[i] - triangle_cycle[previous]);
        cover_backlog = cover_backlog + cover_cost - gap;
        update_backlog = update_backlog + update_cost - gap;
        port_backlog = port_backlog + port_cost - gap;
        if (cover_backlog < 0.0) cover_backlog = 0.0;
        if (update_backlog < 0.0) update_backlog = 0.0;
        if (port_backlog < 0.0) port_backlog = 0.0;
      end
      previous = i;
      triangle_queued[i] = cover_backlog > 0.0 || update_backlog > 0.0 || port_backlog > 0.0;
      triangle_allowance[i] = int'($ceil(cover_backlog + port_backlog));

      large_recent = 0;
      foreach (window[w]) begin
        large_recent += window[w];
      end
      if (first_write_cycle.exists(id)) begin
        triangle_latency[i] = int'(first_write_cycle[id] - triangle_cycle[i]) - 1;
        if (large_recent == 0 && !triangle_queued[i] && triangle_bins[i] > 0) begin
          judged++;
          if (triangle_latency[i] > worst) begin
            worst = triangle_latency[i];
          end
          if (enforce && triangle_latency[i] > FIRST_WRITE_LIMIT) begin
            fail($sformatf("first write of primitive %h left %0d cycles after its third vertex (limit %0d)", id,
                           triangle_latency[i], FIRST_WRITE_LIMIT));
          end
        end
      end else if (triangle_bins[i] > 0) begin
        fail($sformatf("primitive %h is in the lists but its first write was not seen", id));
      end

      // what this triangle adds for the ones behind it
      rows = triangle_bins[i] == 0 ? 0 : triangle_row_max[i] - triangle_row_min[i] + 1;
      width = triangle_bins[i] == 0 ? 0 : triangle_col_max[i] - triangle_col_min[i] + 1;
      bank_most = 0;
      for (int b = 0; b < 8; b++) begin
        if (triangle_bank_hits[i * 8 + b] > bank_most) begin
          bank_most = triangle_bank_hits[i * 8 + b];
        end
      end
      cover_cost = real'(rows * ((width + LANES_MIN - 1) / LANES_MIN));
      update_cost = real'((triangle_bins[i] + 1) / 2);
      if (real'(bank_most) > update_cost) begin
        update_cost = real'(bank_most);
      end
      port_cost = real'(triangle_bins[i] + triangle_links[i]) / 2.0;
      compact = triangle_bins[i] <= 6 && rows <= 3 && triangle_bins[i] + triangle_links[i] <= 6;
      window.push_back(compact ? 0 : 1);
      if (window.size() > 10) begin
        void'(window.pop_front());
      end
    end
  endtask
