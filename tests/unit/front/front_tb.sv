module front_tb;

  parameter int LANES = 8;
  parameter int RANDOM_BATCHES = 60;

  localparam int LATENCY = binner_pkg::WARP_LATENCY;
  localparam int CREDITS = 6;
  localparam int FIRST_HIT_CYCLE = 12;

  typedef struct {
    int unsigned x[3];
    int unsigned y[3];
    int unsigned prim;
    bit          eye;
  } triangle_t;

  typedef struct {
    int unsigned      prim;
    bit               eye;
    int unsigned      row;
    int unsigned      col;
    logic [LANES-1:0] mask;
    bit               first;
  } hit_row_t;

  typedef struct {
    logic [63:0] data;
    int          position;
  } vertex_t;

  // clocks and resets

  logic clk = 1'b0;
  logic port_rst_n = 1'b0;
  logic rst_n = 1'b0;
  logic test_en = 1'b0;

  always #5 clk = !clk;

  always @(posedge clk) begin
    rst_n <= port_rst_n;
  end

  // device under test

  logic        vtx_valid = 1'b0;
  logic        vtx_ready;
  logic [63:0] vtx_data = '0;
  logic        vert_valid;
  logic [1:0]  vert_index;
  logic [15:0] vert_x;
  logic [15:0] vert_y;
  logic [23:0] vert_prim;
  logic        vert_eye;
  logic        intake_hold = 1'b0;
  logic        intake_stopped;
  logic        credit_cull;
  logic        credit_take;
  logic        tri_accepted;
  logic        stall_cycle;
  logic        tri_culled;
  logic        clear_start = 1'b0;
  logic [1:0]  cull_mode = 2'd0;
  logic [5:0]  grid_cols = 6'd32;
  logic [5:0]  grid_rows = 6'd32;

  logic        x_valid;
  logic [15:0] x_coord;
  logic [15:0] y_coord;

  logic             setup_valid;
  logic [2:0][24:0] setup_corner;
  logic [2:0][16:0] setup_edge_a;
  logic [2:0][16:0] setup_edge_b;
  logic             setup_flip;
  logic [4:0]       setup_col0;
  logic [4:0]       setup_col1;
  logic [4:0]       setup_row0;
  logic [4:0]       setup_row1;
  logic [23:0]      setup_prim;
  logic             setup_eye;

  logic             queue_valid;
  logic             queue_ready;
  logic [2:0][24:0] queue_corner;
  logic [2:0][16:0] queue_edge_a;
  logic [2:0][16:0] queue_edge_b;
  logic             queue_flip;
  logic [4:0]       queue_col0;
  logic [4:0]       queue_col1;
  logic [4:0]       queue_row0;
  logic [4:0]       queue_row1;
  logic [23:0]      queue_prim;
  logic             queue_eye;

  logic             hit_valid;
  logic             hit_ready = 1'b1;
  logic             hit_eye;
  logic [4:0]       hit_row;
  logic [4:0]       hit_col;
  logic [LANES-1:0] hit_mask;
  logic [23:0]      hit_prim;

  logic vtx_in_idle;
  logic setup_idle;
  logic queue_idle;
  logic coverage_idle;

  vtx_in #(.CREDITS(CREDITS)) u_vtx_in (
    .clk           (clk),
    .rst_n         (rst_n),
    .port_rst_n    (port_rst_n),
    .test_en       (test_en),
    .vtx_valid     (vtx_valid),
    .vtx_ready     (vtx_ready),
    .vtx_data      (vtx_data),
    .vert_valid    (vert_valid),
    .vert_index    (vert_index),
    .vert_x        (vert_x),
    .vert_y        (vert_y),
    .vert_prim     (vert_prim),
    .vert_eye      (vert_eye),
    .intake_hold   (intake_hold),
    .intake_stopped(intake_stopped),
    .credit_cull   (credit_cull),
    .credit_take   (credit_take),
    .tri_accepted  (tri_accepted),
    .stall_cycle   (stall_cycle),
    .idle          (vtx_in_idle)
  );

  // warp stand-in: coordinates pass unchanged, WARP_LATENCY cycles later
  logic [LATENCY:1]       warp_valid;
  logic [LATENCY:1][15:0] warp_x;
  logic [LATENCY:1][15:0] warp_y;

  always @(posedge clk) begin
    if (!rst_n) begin
      warp_valid <= '0;
    end else begin
      warp_valid <= {warp_valid[LATENCY-1:1], vert_valid};
    end
    warp_x <= {warp_x[LATENCY-1:1], vert_x};
    warp_y <= {warp_y[LATENCY-1:1], vert_y};
  end

  assign x_valid = warp_valid[LATENCY];
  assign x_coord = warp_x[LATENCY];
  assign y_coord = warp_y[LATENCY];

  tri_setup u_tri_setup (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_en    (test_en),
    .vert_valid (vert_valid),
    .vert_index (vert_index),
    .vert_prim  (vert_prim),
    .vert_eye   (vert_eye),
    .x_valid    (x_valid),
    .x_coord    (x_coord),
    .y_coord    (y_coord),
    .cull_mode  (cull_mode),
    .grid_cols  (grid_cols),
    .grid_rows  (grid_rows),
    .tri_valid  (setup_valid),
    .tri_corner (setup_corner),
    .tri_edge_a (setup_edge_a),
    .tri_edge_b (setup_edge_b),
    .tri_flip   (setup_flip),
    .tri_col0   (setup_col0),
    .tri_col1   (setup_col1),
    .tri_row0   (setup_row0),
    .tri_row1   (setup_row1),
    .tri_prim   (setup_prim),
    .tri_eye    (setup_eye),
    .credit_cull(credit_cull),
    .tri_culled (tri_culled),
    .idle       (setup_idle)
  );

  tri_queue #(.DEPTH(CREDITS)) u_tri_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_en    (test_en),
    .clear_start(clear_start),
    .in_valid   (setup_valid),
    .in_corner  (setup_corner),
    .in_edge_a  (setup_edge_a),
    .in_edge_b  (setup_edge_b),
    .in_flip    (setup_flip),
    .in_col0    (setup_col0),
    .in_col1    (setup_col1),
    .in_row0    (setup_row0),
    .in_row1    (setup_row1),
    .in_prim    (setup_prim),
    .in_eye     (setup_eye),
    .out_valid  (queue_valid),
    .out_ready  (queue_ready),
    .out_corner (queue_corner),
    .out_edge_a (queue_edge_a),
    .out_edge_b (queue_edge_b),
    .out_flip   (queue_flip),
    .out_col0   (queue_col0),
    .out_col1   (queue_col1),
    .out_row0   (queue_row0),
    .out_row1   (queue_row1),
    .out_prim   (queue_prim),
    .out_eye    (queue_eye),
    .credit_take(credit_take),
    .idle       (queue_idle)
  );

  coverage #(.LANES(LANES)) u_coverage (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_en    (test_en),
    .clear_start(clear_start),
    .tri_valid  (queue_valid),
    .tri_ready  (queue_ready),
    .tri_corner (queue_corner),
    .tri_edge_a (queue_edge_a),
    .tri_edge_b (queue_edge_b),
    .tri_flip   (queue_flip),
    .tri_col0   (queue_col0),
    .tri_col1   (queue_col1),
    .tri_row0   (queue_row0),
    .tri_row1   (queue_row1),
    .tri_prim   (queue_prim),
    .tri_eye    (queue_eye),
    .hit_valid  (hit_valid),
    .hit_ready  (hit_ready),
    .hit_eye    (hit_eye),
    .hit_row    (hit_row),
    .hit_col    (hit_col),
    .hit_mask   (hit_mask),
    .hit_prim   (hit_prim),
    .idle       (coverage_idle)
  );

  // results

  int passed = 0;
  int failed = 0;

  function automatic void check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $error("%s", what);
    end
  endfunction

  // reference model, straight from the specification's formulas

  hit_row_t    expected[$];
  int unsigned expected_culled = 0;
  int unsigned next_prim = 1;

  function automatic void reference(input triangle_t t);
    longint x[3];
    longint y[3];
    longint a[3];
    longint b[3];
    longint area;
    longint sign;
    int     col0;
    int     col1;
    int     row0;
    int     row1;
    bit     first;

    for (int i = 0; i < 3; i++) begin
      x[i] = longint'(t.x[i]);
      y[i] = longint'(t.y[i]);
    end
    for (int i = 0; i < 3; i++) begin
      a[i] = y[i] - y[(i+1)%3];
      b[i] = x[(i+1)%3] - x[i];
    end
    area = a[0] * (x[2] - x[0]) + b[0] * (y[2] - y[0]);

    col0 = int'(x[0] >> 9);
    col1 = col0;
    row0 = int'(y[0] >> 9);
    row1 = row0;
    for (int i = 1; i < 3; i++) begin
      col0 = (int'(x[i] >> 9) < col0) ? int'(x[i] >> 9) : col0;
      col1 = (int'(x[i] >> 9) > col1) ? int'(x[i] >> 9) : col1;
      row0 = (int'(y[i] >> 9) < row0) ? int'(y[i] >> 9) : row0;
      row1 = (int'(y[i] >> 9) > row1) ? int'(y[i] >> 9) : row1;
    end

    if (area == 0 || (area < 0 && cull_mode[0]) || (area > 0 && cull_mode[1]) || col0 >= int'(grid_cols) || row0 >= int'(grid_rows)) begin
      expected_culled++;
      return;
    end
    col1 = (col1 > int'(grid_cols) - 1) ? int'(grid_cols) - 1 : col1;
    row1 = (row1 > int'(grid_rows) - 1) ? int'(grid_rows) - 1 : row1;

    sign = (area < 0) ? -1 : 1;
    first = 1'b1;
    for (int row = row0; row <= row1; row++) begin
      for (int group = col0; group <= col1; group += LANES) begin
        hit_row_t hit;
        hit.prim = t.prim;
        hit.eye = t.eye;
        hit.row = row;
        hit.col = group;
        hit.mask = '0;
        hit.first = first && row == row0 && group == col0;
        for (int lane = 0; lane < LANES; lane++) begin
          bit in_triangle;
          in_triangle = (group + lane <= col1);
          for (int i = 0; i < 3; i++) begin
            longint edge_a;
            longint edge_b;
            longint corner_x;
            longint corner_y;
            edge_a = sign * a[i];
            edge_b = sign * b[i];
            corner_x = 512 * longint'(group + lane) + ((edge_a > 0) ? 512 : 0);
            corner_y = 512 * longint'(row) + ((edge_b > 0) ? 512 : 0);
            if (edge_a * (corner_x - x[i]) + edge_b * (corner_y - y[i]) < 0) begin
              in_triangle = 1'b0;
            end
          end
          hit.mask[lane] = in_triangle;
        end
        if (hit.mask != '0) begin
          expected.push_back(hit);
          first = 1'b0;
        end
      end
    end
  endfunction

  // vertex source

  vertex_t     source[$];
  int          gap_percent = 0;
  int          ready_percent = 100;
  int unsigned cycle = 0;
  int unsigned stalls = 0;
  int unsigned accepted_vertices = 0;
  int unsigned accepted_triangles = 0;
  int unsigned culled_seen = 0;
  int unsigned third_vertices = 0;
  int unsigned stall_pulses = 0;
  int unsigned third_cycle[int unsigned];
  bit          measure_latency = 1'b0;

  task automatic send(input triangle_t t);
    vertex_t vertex;
    for (int i = 0; i < 3; i++) begin
      vertex.data = '0;
      vertex.data[15:0] = 16'(t.x[i]);
      vertex.data[31:16] = 16'(t.y[i]);
      // only the third vertex carries the triangle's primitive and eye
      vertex.data[55:32] = (i == 2) ? 24'(t.prim) : 24'($urandom);
      vertex.data[56] = (i == 2) ? t.eye : 1'($urandom);
      vertex.data[63:57] = 7'($urandom);
      vertex.position = i;
      source.push_back(vertex);
    end
    reference(t);
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n) begin
      vtx_valid <= 1'b0;
    end else begin
      if (vtx_valid && vtx_ready) begin
        if (source[0].position == 2) begin
          third_vertices++;
        end
        void'(source.pop_front());
        accepted_vertices++;
      end
      if (vtx_valid && !vtx_ready) begin
        stalls++;
      end else if (source.size() != 0 && $urandom_range(99) >= gap_percent) begin
        vtx_valid <= 1'b1;
        vtx_data <= source[0].data;
      end else begin
        vtx_valid <= 1'b0;
      end
    end
  end

  // hit sink and scoreboard

  always @(posedge clk) begin
    if (rst_n) begin
      hit_ready <= $urandom_range(99) < ready_percent;
    end
    if (rst_n && hit_valid && hit_ready) begin
      if (expected.size() == 0) begin
        check(1'b0, $sformatf("unexpected hit prim %0d row %0d col %0d mask %b", hit_prim, hit_row, hit_col, hit_mask));
      end else begin
        hit_row_t hit;
        hit = expected.pop_front();
        check(hit_prim == 24'(hit.prim) && hit_eye == hit.eye && hit_row == 5'(hit.row) && hit_col == 5'(hit.col) && hit_mask == hit.mask,
              $sformatf("hit prim %0d eye %0d row %0d col %0d mask %b, expected prim %0d eye %0d row %0d col %0d mask %b",
                        hit_prim, hit_eye, hit_row, hit_col, hit_mask, hit.prim, hit.eye, hit.row, hit.col, hit.mask));
        if (hit.first && measure_latency) begin
          check(third_cycle.exists(hit.prim) && cycle - third_cycle[hit.prim] == FIRST_HIT_CYCLE,
                $sformatf("first hit of prim %0d after %0d cycles", hit.prim, cycle - third_cycle[hit.prim]));
        end
      end
    end
    if (rst_n && vert_valid && vert_index == 2'd2) begin
      third_cycle[32'(vert_prim)] = cycle;
    end
    if (rst_n && tri_culled) begin
      culled_seen++;
    end
    if (rst_n && tri_accepted) begin
      accepted_triangles++;
    end
    if (rst_n && stall_cycle) begin
      stall_pulses++;
    end
  end

  // properties of the units seen together

  function automatic void fail_property();
    failed++;
    $error("property failed");
  endfunction

  no_unknown_control : assert property (@(posedge clk) rst_n |-> !$isunknown({vtx_ready, vert_valid, setup_valid, credit_cull, credit_take,
                                                                              queue_valid, queue_ready, hit_valid, intake_stopped,
                                                                              vtx_in_idle, setup_idle, queue_idle, coverage_idle}))
    else fail_property();

  stopped_at_boundary : assert property (@(posedge clk) disable iff (!rst_n) intake_stopped |-> u_vtx_in.index == 2'd0 && !vtx_ready)
    else fail_property();

  accepted_with_third : assert property (@(posedge clk) disable iff (!rst_n) tri_accepted == (vert_valid && vert_index == 2'd2))
    else fail_property();

  triangle_completes : assert property (@(posedge clk) disable iff (!port_rst_n || !rst_n) u_vtx_in.index != 2'd0 |-> vtx_ready)
    else fail_property();

  ready_low_in_reset : assert property (@(posedge clk) (!port_rst_n || !rst_n) |=> !vtx_ready)
    else fail_property();

  credits_balance : assert property (@(posedge clk) (rst_n && vtx_in_idle && setup_idle && queue_idle && coverage_idle && u_vtx_in.index == 2'd0
                                                     && warp_valid == '0) |-> u_vtx_in.credits == CREDITS)
    else fail_property();

  // expectation of the whole triangles still waiting in the source, once
  // everything accepted ahead of a clear or reset has gone
  task automatic rebuild_expected();
    expected.delete();
    expected_culled = culled_seen;
    for (int i = 0; i + 2 < source.size(); i += 3) begin
      triangle_t t;
      for (int j = 0; j < 3; j++) begin
        t.x[j] = 32'(source[i+j].data[15:0]);
        t.y[j] = 32'(source[i+j].data[31:16]);
      end
      t.prim = 32'(source[i+2].data[55:32]);
      t.eye = source[i+2].data[56];
      reference(t);
    end
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_idle();
    int guard;
    guard = 0;
    do begin
      @(posedge clk);
      guard++;
    end while (guard < 200000 && !(source.size() == 0 && !vtx_valid && vtx_in_idle && warp_valid == '0 && setup_idle && queue_idle
                                    && coverage_idle && expected.size() == 0));
    check(guard < 200000, "pipeline did not drain");
    wait_cycles(2);
    check(accepted_triangles == third_vertices, $sformatf("%0d triangles accepted, %0d third vertices sent", accepted_triangles, third_vertices));
    check(stall_pulses == stalls, $sformatf("%0d stall pulses, %0d stall cycles", stall_pulses, stalls));
  endtask

  task automatic configure(input logic [1:0] mode, input int cols, input int rows);
    wait_idle();
    cull_mode <= mode;
    grid_cols <= 6'(cols);
    grid_rows <= 6'(rows);
    @(posedge clk);
  endtask

  function automatic triangle_t make(input int unsigned x0, input int unsigned y0, input int unsigned x1, input int unsigned y1,
                                     input int unsigned x2, input int unsigned y2);
    triangle_t t;
    t.x[0] = x0;
    t.y[0] = y0;
    t.x[1] = x1;
    t.y[1] = y1;
    t.x[2] = x2;
    t.y[2] = y2;
    t.prim = next_prim;
    t.eye = 1'($urandom);
    next_prim++;
    return t;
  endfunction

  function automatic int unsigned coordinate(input int style, input int unsigned centre, input int unsigned spread);
    int unsigned value;
    longint      low;
    longint      high;
    low = (centre > spread) ? longint'(centre) - longint'(spread) : 64'sd0;
    high = (longint'(centre) + longint'(spread) > 65535) ? 64'sd65535 : longint'(centre) + longint'(spread);
    value = $urandom_range(int'(high), int'(low));
    case (style)
      0: value = $urandom_range(65535);
      1: value = ($urandom_range(1) == 0) ? 0 : 65535;
      // on or next to a bin corner, so that edge values at corners come close to zero
      2: value = 512 * ((value + 256) / 512) + $urandom_range(4) - 2;
      3: value = 256 * ((value + 128) / 256) + (($urandom_range(3) == 0) ? $urandom_range(2) - 1 : 0);
      4: value = 64 * (value / 64);
      default: ;
    endcase
    // 0 - 1 and 512 * 128 + 1 wrap to the ends of the range, which is wanted here
    return value & 32'hffff;
  endfunction

  function automatic triangle_t random_triangle(input int unsigned limit);
    int          style;
    int unsigned spread;
    int unsigned centre_x;
    int unsigned centre_y;
    int unsigned x[3];
    int unsigned y[3];
    case ($urandom_range(3))
      0: spread = 300;
      1: spread = 900;
      2: spread = 3000;
      default: spread = 20000;
    endcase
    centre_x = $urandom_range(limit);
    centre_y = $urandom_range(limit);
    for (int i = 0; i < 3; i++) begin
      style = ($urandom_range(9) < 4) ? 5 : $urandom_range(4);
      x[i] = coordinate(style, centre_x, spread);
      y[i] = coordinate(style, centre_y, spread);
    end
    return make(x[0], y[0], x[1], y[1], x[2], y[2]);
  endfunction

  // a triangle within a 2 x 2 bin square, which takes at most two coverage rows
  function automatic triangle_t small_triangle();
    int unsigned base_x;
    int unsigned base_y;
    base_x = 512 * $urandom_range(30);
    base_y = 512 * $urandom_range(30);
    return make(base_x + $urandom_range(1023), base_y + $urandom_range(1023), base_x + $urandom_range(1023), base_y + $urandom_range(1023),
                base_x + $urandom_range(1023), base_y + $urandom_range(1023));
  endfunction

  // a right triangle with legs of at least 100 units, never culled by area
  function automatic triangle_t solid_triangle(input int unsigned limit);
    int unsigned x;
    int unsigned y;
    int unsigned width;
    int unsigned height;
    x = $urandom_range(limit - 2000);
    y = $urandom_range(limit - 2000);
    width = $urandom_range(2000, 100);
    height = $urandom_range(2000, 100);
    return make(x, y, x + width, y, x, y + height);
  endfunction

  task automatic directed();
    // one bin, both orientations, with and without culling
    configure(2'd0, 32, 32);
    send(make(1600, 2100, 1900, 2150, 1700, 2400));
    send(make(1600, 2100, 1700, 2400, 1900, 2150));
    configure(2'd1, 32, 32);
    send(make(1600, 2100, 1900, 2150, 1700, 2400));
    send(make(1600, 2100, 1700, 2400, 1900, 2150));
    configure(2'd2, 32, 32);
    send(make(1600, 2100, 1900, 2150, 1700, 2400));
    send(make(1600, 2100, 1700, 2400, 1900, 2150));
    configure(2'd3, 32, 32);
    send(make(1600, 2100, 1900, 2150, 1700, 2400));
    send(make(1600, 2100, 1700, 2400, 1900, 2150));

    // zero area: collinear, repeated vertex, single point
    configure(2'd0, 32, 32);
    send(make(100, 100, 3000, 3000, 9000, 9000));
    send(make(4000, 700, 4000, 700, 9000, 3000));
    send(make(5555, 5555, 5555, 5555, 5555, 5555));
    send(make(0, 0, 65535, 0, 30000, 0));

    // outside the grid, and just inside its last column and row
    configure(2'd0, 8, 6);
    send(make(4096, 100, 5000, 900, 4500, 1500));
    send(make(100, 3072, 900, 3500, 1500, 4000));
    send(make(4095, 3071, 9000, 3071, 4095, 9000));
    send(make(3584, 2560, 4095, 2560, 3584, 3071));

    // clamp to the grid and boxes wider than the lanes
    configure(2'd0, 20, 12);
    send(make(200, 300, 65535, 800, 3000, 65535));
    send(make(300, 5000, 15000, 5200, 14000, 5600));
    send(make(15000, 5200, 300, 5000, 14000, 5600));
    configure(2'd0, 32, 32);
    send(make(100, 100, 16000, 700, 8000, 16300));

    // vertices and edges on bin corners
    send(make(512, 512, 1536, 512, 512, 1536));
    send(make(1536, 512, 512, 512, 512, 1536));
    send(make(1024, 1024, 2048, 2048, 1024, 2048));
    send(make(2048, 2048, 2048, 4096, 4096, 4096));
    send(make(1000, 1024, 3072, 1024, 2000, 1500));
    send(make(3072, 3072, 3073, 3072, 3072, 3073));
    send(make(3071, 3071, 3072, 3071, 3071, 3072));
    send(make(5120, 5119, 5121, 5120, 5120, 5121));

    // an edge value of exactly -256 at a tested corner, so the rounding to units
    // of 512 must not carry; both orientations
    send(make(1696, 5384, 992, 1968, 3102, 1621));
    send(make(685, 4262, 368, 2080, 5302, 5157));
    send(make(5709, 5140, 1305, 5828, 1296, 3890));
    send(make(3680, 5856, 1083, 1402, 3558, 1670));
    send(make(3102, 1621, 992, 1968, 1696, 5384));
    send(make(5302, 5157, 368, 2080, 685, 4262));

    // extreme coordinates
    send(make(0, 0, 65535, 0, 0, 65535));
    send(make(0, 0, 0, 65535, 65535, 0));
    send(make(65535, 65535, 0, 65535, 65535, 0));
    send(make(0, 0, 65535, 65535, 0, 65535));
    send(make(0, 0, 1, 0, 0, 1));
    send(make(65535, 65535, 65534, 65535, 65535, 65534));
    configure(2'd0, 1, 1);
    send(make(0, 0, 65535, 0, 0, 65535));
    send(make(0, 0, 511, 0, 0, 511));
    send(make(512, 0, 600, 0, 512, 80));
    configure(2'd0, 32, 1);
    send(make(0, 0, 65535, 300, 100, 500));
    configure(2'd0, 32, 32);
    wait_idle();
  endtask

  task automatic random_batches();
    for (int batch = 0; batch < RANDOM_BATCHES; batch++) begin
      int unsigned cols;
      int unsigned rows;
      cols = ($urandom_range(3) == 0) ? $urandom_range(32, 1) : 32;
      rows = ($urandom_range(3) == 0) ? $urandom_range(32, 1) : 32;
      configure(2'($urandom_range(3)), int'(cols), int'(rows));
      gap_percent = ($urandom_range(1) == 0) ? 0 : $urandom_range(60);
      ready_percent = ($urandom_range(2) == 0) ? 100 : $urandom_range(100, 20);
      repeat ($urandom_range(40, 5)) begin
        send(random_triangle(($urandom_range(1) == 0) ? 512 * cols + 1000 : 65535));
      end
    end
    gap_percent = 0;
    ready_percent = 100;
    wait_idle();
  endtask

  // full rate with an unblocked coverage: no stall and every first test at cycle 11
  task automatic sustained(input int count);
    int unsigned stalls_before;
    int unsigned vertices_before;
    int unsigned start;
    configure(2'd0, 32, 32);
    gap_percent = 0;
    ready_percent = 100;
    measure_latency = 1'b1;
    stalls_before = stalls;
    vertices_before = accepted_vertices;
    start = cycle;
    repeat (count) begin
      send(small_triangle());
    end
    do begin
      @(posedge clk);
    end while (source.size() != 0);
    check(stalls == stalls_before, $sformatf("%0d stall cycles at full rate", stalls - stalls_before));
    $display("front_tb: %0d vertices in %0d cycles at full rate", accepted_vertices - vertices_before, cycle - start);
    wait_idle();
    measure_latency = 1'b0;
  endtask

  // clear with triangles queued and a row held at the output
  task automatic clear_with_work();
    configure(2'd0, 32, 32);
    ready_percent = 0;
    repeat (20) begin
      send(solid_triangle(16383));
    end
    wait_cycles(20);
    intake_hold <= 1'b1;
    do begin
      @(posedge clk);
    end while (!(intake_stopped && vtx_in_idle && warp_valid == '0 && setup_idle));
    check(u_tri_queue.count != 0 && hit_valid, "clear test found no queued work");
    clear_start <= 1'b1;
    @(posedge clk);
    clear_start <= 1'b0;
    rebuild_expected();
    @(posedge clk);
    check(!hit_valid && u_tri_queue.count == 0, "clear left work behind");
    ready_percent = 100;
    wait_cycles(20);
    check(u_vtx_in.credits == CREDITS, $sformatf("%0d credits after clear", u_vtx_in.credits));

    // the vertices still waiting are sent once intake opens again
    intake_hold <= 1'b0;
    wait_idle();
  endtask

  // intake held after the first vertex of a triangle: the triangle completes, then intake stops
  task automatic hold_mid_triangle();
    int unsigned accepted_at_hold;
    configure(2'd0, 32, 32);
    gap_percent = 70;
    repeat (3) begin
      send(small_triangle());
    end
    do begin
      @(posedge clk);
    end while (!(u_vtx_in.index == 2'd1 && accepted_triangles >= 1));
    intake_hold <= 1'b1;
    accepted_at_hold = accepted_vertices;
    wait_cycles(40);
    check(accepted_vertices - accepted_at_hold == 2, $sformatf("%0d vertices taken after hold", accepted_vertices - accepted_at_hold));
    check(intake_stopped && !vtx_ready, "intake did not stop at the boundary");
    intake_hold <= 1'b0;
    gap_percent = 0;
    wait_idle();
  endtask

  // core reset after two vertices of a triangle
  task automatic reset_mid_triangle();
    configure(2'd0, 32, 32);
    gap_percent = 0;
    ready_percent = 50;
    repeat (8) begin
      send(small_triangle());
    end
    do begin
      @(posedge clk);
    end while (!(u_vtx_in.index == 2'd2 && accepted_triangles >= 2));
    port_rst_n <= 1'b0;
    wait_cycles(8);

    // the vertex source shares the reset, so it restarts at a triangle boundary
    while (source.size() != 0 && source[0].position != 0) begin
      void'(source.pop_front());
    end
    culled_seen = 0;
    stall_pulses = stalls;
    accepted_triangles = third_vertices;
    rebuild_expected();
    port_rst_n <= 1'b1;
    ready_percent = 100;
    wait_idle();
  endtask

  initial begin
    wait_cycles(10);
    port_rst_n <= 1'b1;
    wait_cycles(4);

    directed();
    check(culled_seen == expected_culled, $sformatf("directed: %0d culled, expected %0d", culled_seen, expected_culled));
    random_batches();
    check(culled_seen == expected_culled, $sformatf("random: %0d culled, expected %0d", culled_seen, expected_culled));
    sustained(300);
    clear_with_work();
    sustained(60);
    hold_mid_triangle();
    reset_mid_triangle();
    check(culled_seen == expected_culled, $sformatf("after reset: %0d culled, expected %0d", culled_seen, expected_culled));
    sustained(60);

    $display("front_tb: LANES %0d, %0d triangles accepted", LANES, accepted_triangles);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
