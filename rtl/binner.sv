module binner
  import binner_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         axi_clk,
  input  logic         axi_rst_n,

  input  logic         vtx_valid,
  output logic         vtx_ready,
  input  logic [63:0]  vtx_data,

  input  logic         fc_valid,
  output logic         fc_ready,
  input  logic [23:0]  fc_data,

  output logic         lst_valid,
  input  logic         lst_ready,
  output logic [127:0] lst_data,

  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [11:0]  s_axi_awaddr,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [11:0]  s_axi_araddr,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,

  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // seven core stages, so that a configuration access started in the last
  // cycle before the first stage falls (four cycles to cfg_done, one to the
  // answer) still shows its answer for the two clk cycles that the AXI side
  // needs to see it before the last stage wipes it
  localparam int CORE_RESET_STAGES = 7;
  localparam int AXI_RESET_STAGES = 2;
  localparam int QUEUE_DEPTH = 6;

  // the chains are stitched in layout
  assign scan_out = '0;

  // resets
  logic core_port_rst_n;
  logic core_rst_n;
  logic axi_port_rst_n;
  logic axi_logic_rst_n;

  reset_pipe #(
    .STAGES(CORE_RESET_STAGES)
  ) u_reset_pipe_core (
    .clk       (clk),
    .pin_rst_n (rst_n),
    .hold_rst_n(1'b1),
    .port_rst_n(core_port_rst_n),
    .rst_n     (core_rst_n)
  );

  reset_pipe #(
    .STAGES   (AXI_RESET_STAGES),
    .PORT_HOLD(1'b1)
  ) u_reset_pipe_axi (
    .clk       (axi_clk),
    .pin_rst_n (axi_rst_n),
    .hold_rst_n(rst_n),
    .port_rst_n(axi_port_rst_n),
    .rst_n     (axi_logic_rst_n)
  );

  // unit status and commands
  logic intake_hold;
  logic intake_stopped;
  logic vtx_idle;
  logic setup_idle;
  logic queue_idle;
  logic coverage_idle;
  logic update_idle;
  logic front_idle;
  logic back_idle;
  logic chunk_wait;
  logic clear_start;
  logic clear_done;
  logic flush_start;
  logic flush_done;

  assign front_idle = vtx_idle & setup_idle;
  assign back_idle = queue_idle & coverage_idle & update_idle;

  // configuration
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

  // events
  logic       tri_accepted;
  logic       stall_cycle;
  logic       tri_culled;
  logic [1:0] beat_entries;
  logic [1:0] beat_links;

  // vertex intake
  logic        vert_valid;
  logic [1:0]  vert_index;
  logic [15:0] vert_x;
  logic [15:0] vert_y;
  logic [23:0] vert_prim;
  logic        vert_eye;
  logic        credit_cull;
  logic        credit_take;

  vtx_in #(
    .CREDITS(QUEUE_DEPTH)
  ) u_vtx_in (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .port_rst_n    (core_port_rst_n),
    .test_en       (scan_en),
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
    .idle          (vtx_idle)
  );

  // warp
  logic        warped_valid;
  logic [15:0] warped_x;
  logic [15:0] warped_y;

  warp u_warp_x (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .test_en  (scan_en),
    .in_valid (vert_valid),
    .in_coord (vert_x),
    .in_eye   (vert_eye),
    .out_valid(warped_valid),
    .out_coord(warped_x),
    .cfg_valid(cfg_valid_x),
    .cfg_write(cfg_write),
    .cfg_table(cfg_table),
    .cfg_addr (cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_wstrb(cfg_wstrb),
    .cfg_done (cfg_done_x),
    .cfg_rdata(cfg_rdata_x)
  );

  // the Y unit runs in step with the X unit, so its valid goes unused
  warp u_warp_y (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .test_en  (scan_en),
    .in_valid (vert_valid),
    .in_coord (vert_y),
    .in_eye   (vert_eye),
    .out_valid(),
    .out_coord(warped_y),
    .cfg_valid(cfg_valid_y),
    .cfg_write(cfg_write),
    .cfg_table(cfg_table),
    .cfg_addr (cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_wstrb(cfg_wstrb),
    .cfg_done (cfg_done_y),
    .cfg_rdata(cfg_rdata_y)
  );

  // triangle setup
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

  tri_setup u_tri_setup (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .test_en    (scan_en),
    .vert_valid (vert_valid),
    .vert_index (vert_index),
    .vert_prim  (vert_prim),
    .vert_eye   (vert_eye),
    .x_valid    (warped_valid),
    .x_coord    (warped_x),
    .y_coord    (warped_y),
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

  // triangle queue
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

  tri_queue #(
    .DEPTH(QUEUE_DEPTH)
  ) u_tri_queue (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .test_en    (scan_en),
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

  // coverage
  logic             hit_valid;
  logic             hit_ready;
  logic             hit_eye;
  logic [4:0]       hit_row;
  logic [4:0]       hit_col;
  logic [LANES-1:0] hit_mask;
  logic [23:0]      hit_prim;

  coverage #(
    .LANES(LANES)
  ) u_coverage (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .test_en    (scan_en),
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

  // bin update
  bin_update #(
    .LANES(LANES)
  ) u_bin_update (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .port_rst_n  (core_port_rst_n),
    .test_en     (scan_en),
    .head_base   (head_base),
    .grid_cols   (grid_cols),
    .grid_rows   (grid_rows),
    .hit_valid   (hit_valid),
    .hit_ready   (hit_ready),
    .hit_eye     (hit_eye),
    .hit_row     (hit_row),
    .hit_col     (hit_col),
    .hit_mask    (hit_mask),
    .hit_prim    (hit_prim),
    .fc_valid    (fc_valid),
    .fc_ready    (fc_ready),
    .fc_data     (fc_data),
    .lst_valid   (lst_valid),
    .lst_ready   (lst_ready),
    .lst_data    (lst_data),
    .clear_start (clear_start),
    .clear_done  (clear_done),
    .flush_start (flush_start),
    .flush_done  (flush_done),
    .idle        (update_idle),
    .chunk_wait  (chunk_wait),
    .beat_entries(beat_entries),
    .beat_links  (beat_links)
  );

  // AXI slave and registers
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

  axi_slave u_axi_slave (
    .clk            (axi_clk),
    .rst_n          (axi_logic_rst_n),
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

endmodule
