  logic [71:0] script [0:SCRIPT_WORDS-1];
  logic [31:0] list_words [0:LIST_WORDS-1];
  logic [31:0] case_counts [0:15];

  string case_name = "";
  int script_lines = 0;
  int list_word_count = 0;
  int case_vertices = 0;
  int case_links = 0;
  int grid_columns = 32;
  int grid_rows = 32;
  logic [23:0] case_head_base = '0;
  int first_vertex_line = 0;

  int expected_start [int];
  int expected_length [int];
  int expected_bins_of [bit [23:0]];
  bit case_ids [bit [23:0]];

  // kept triangle of the case's opening traffic, reused by the directed runs
  logic [63:0] chosen_vertex [3];
  logic [23:0] chosen_id = '0;
  int chosen_keys [$];
  logic [23:0] next_bench_id = 24'hF00000;

  // every head base a run may use, kept clear of the free-chunk pool
  logic [23:0] head_bases [$];

  function automatic logic [31:0] merge_strobes(input logic [31:0] old_value, input logic [31:0] data,
                                                input logic [3:0] strobe);
    logic [31:0] merged;
    merged = old_value;
    for (int b = 0; b < 4; b++) begin
      if (strobe[b]) begin
        merged[8*b +: 8] = data[8*b +: 8];
      end
    end
    return merged;
  endfunction

  function automatic void add_head_base(input logic [23:0] head_base);
    foreach (head_bases[i]) begin
      if (head_bases[i] == head_base) begin
        return;
      end
    end
    head_bases.push_back(head_base);
  endfunction

  function automatic int list_key(input int eye, input int row, input int col);
    return eye * 1024 + row * 32 + col;
  endfunction

  task automatic load_case(input string name);
    string folder;
    int index;
    int vertex_count;
    int axi_after_vertices;
    int best_bins;
    logic [31:0] head_base_shadow;

    case_name = name;
    folder = {"tests/cases/", name, "/"};
    for (int i = 0; i < 16; i++) begin
      case_counts[i] = '0;
    end
    $readmemh({folder, "count.hex"}, case_counts);
    if ($isunknown(case_counts[0]) || case_counts[0] == 0) begin
      fail($sformatf("case %s has no count.hex", name));
      finish_run();
    end
    script_lines = int'(case_counts[0]);
    list_word_count = int'(case_counts[1]);
    case_vertices = int'(case_counts[2]);
    case_links = int'(case_counts[3]);
    grid_columns = int'(case_counts[4]);
    grid_rows = int'(case_counts[5]);
    case_head_base = case_counts[6][23:0];
    if (script_lines > SCRIPT_WORDS || list_word_count > LIST_WORDS) begin
      fail($sformatf("case %s is larger than the bench's arrays", name));
      finish_run();
    end
    $readmemh({folder, "script.hex"}, script, 0, script_lines - 1);
    if (list_word_count > 0) begin
      $readmemh({folder, "lists.hex"}, list_words, 0, list_word_count - 1);
    end
    if (script[script_lines - 1][71:64] !== 8'h00) begin
      fail($sformatf("case %s: script does not close with an end line", name));
    end

    // expected lists
    expected_start.delete();
    expected_length.delete();
    expected_bins_of.delete();
    index = 0;
    while (index < list_word_count) begin
      int key;
      int length;
      key = int'(list_words[index]);
      length = int'(list_words[index + 1]);
      expected_start[key] = index + 2;
      expected_length[key] = length;
      for (int m = 0; m < length; m++) begin
        logic [23:0] id;
        id = list_words[index + 2 + m][23:0];
        if (expected_bins_of.exists(id)) begin
          expected_bins_of[id] = expected_bins_of[id] + 1;
        end else begin
          expected_bins_of[id] = 1;
        end
      end
      index = index + 2 + length;
    end

    // head bases and primitive IDs of the script
    case_ids.delete();
    head_base_shadow = '0;
    add_head_base(24'h0);
    add_head_base(case_head_base);
    first_vertex_line = -1;
    vertex_count = 0;
    for (int line = 0; line < script_lines; line++) begin
      logic [71:0] word;
      word = script[line];
      if (word[71:64] == 8'h03) begin
        case_ids[word[55:32]] = 1'b1;
        vertex_count++;
        if (first_vertex_line < 0) begin
          first_vertex_line = line;
        end
      end else if (word[71:64] == 8'h01 && word[43:32] == REG_HEAD_BASE) begin
        head_base_shadow = merge_strobes(head_base_shadow, word[31:0], word[47:44]);
        add_head_base(head_base_shadow[23:0]);
        add_head_base(word[23:0]);
      end
    end
    if (vertex_count != case_vertices) begin
      fail($sformatf("case %s: %0d vertices in the script, count.hex says %0d", name, vertex_count,
                     case_vertices));
    end
    if (first_vertex_line < 0) begin
      first_vertex_line = script_lines - 1;
    end

    // the kept triangle with the fewest bins before the first access that follows traffic
    best_bins = 0;
    vertex_count = 0;
    axi_after_vertices = 0;
    for (int line = first_vertex_line; line < script_lines && axi_after_vertices == 0; line++) begin
      logic [71:0] word;
      word = script[line];
      if (word[71:64] == 8'h03) begin
        vertex_count++;
        if (vertex_count % 3 == 0 && expected_bins_of.exists(word[55:32])) begin
          if (best_bins == 0 || expected_bins_of[word[55:32]] < best_bins) begin
            best_bins = expected_bins_of[word[55:32]];
            chosen_id = word[55:32];
            for (int k = 0; k < 3; k++) begin
              chosen_vertex[k] = script[previous_vertex_line(line, 2 - k)][63:0];
            end
          end
        end
      end else begin
        axi_after_vertices = 1;
      end
    end
    chosen_keys.delete();
    if (best_bins > 0) begin
      foreach (expected_start[key]) begin
        for (int m = 0; m < expected_length[key]; m++) begin
          if (list_words[expected_start[key] + m][23:0] == chosen_id) begin
            chosen_keys.push_back(key);
          end
        end
      end
    end
    $display("binner_tb: case %s, %0d script lines, %0d vertices, %0d lists, grid %0d x %0d", name,
             script_lines, case_vertices, expected_start.num(), grid_columns, grid_rows);
  endtask

  function automatic int previous_vertex_line(input int line, input int back);
    int found;
    found = line;
    while (back > 0) begin
      found--;
      if (script[found][71:64] == 8'h03) begin
        back--;
      end
    end
    return found;
  endfunction

  // primitive IDs that the bench makes up for its directed traffic
  function automatic logic [23:0] new_bench_id();
    while (case_ids.exists(next_bench_id)) begin
      next_bench_id++;
    end
    case_ids[next_bench_id] = 1'b1;
    next_bench_id++;
    return next_bench_id - 1;
  endfunction

  function automatic logic [63:0] with_id(input logic [63:0] vertex, input logic [23:0] id);
    logic [63:0] changed;
    changed = vertex;
    changed[55:32] = id;
    return changed;
  endfunction
