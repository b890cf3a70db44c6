module csr
  import binner_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_rst_n,
  input  logic        test_en,

  input  logic        access_request,
  input  logic        access_write,
  input  logic [11:2] access_address,
  input  logic [31:0] access_wdata,
  input  logic [3:0]  access_wstrb,
  output logic        access_taken,
  output logic        access_finished,
  output logic        access_error,
  output logic [31:0] access_rdata,
  output logic        core_up,

  output logic        intake_hold,
  input  logic        intake_stopped,
  input  logic        front_idle,
  input  logic        back_idle,
  input  logic        chunk_wait,
  output logic        clear_start,
  input  logic        clear_done,
  output logic        flush_start,
  input  logic        flush_done,

  output logic [1:0]  cull_mode,
  output logic [5:0]  grid_cols,
  output logic [5:0]  grid_rows,
  output logic [23:0] head_base,

  output logic        cfg_valid_x,
  output logic        cfg_valid_y,
  output logic        cfg_write,
  output logic        cfg_table,
  output logic [5:0]  cfg_addr,
  output logic [27:0] cfg_wdata,
  output logic [3:0]  cfg_wstrb,
  input  logic        cfg_done_x,
  input  logic        cfg_done_y,
  input  logic [27:0] cfg_rdata_x,
  input  logic [27:0] cfg_rdata_y,

  input  logic        tri_accepted,
  input  logic        stall_cycle,
  input  logic        tri_culled,
  input  logic [1:0]  beat_entries,
  input  logic [1:0]  beat_links
);

  typedef enum logic [2:0] {
    S_IDLE,
    S_STOP,
    S_CLEAR,
    S_DRAIN,
    S_FLUSH,
    S_CONFIG
  } state_t;

  typedef enum logic [2:0] {
    ACTION_CONTROL,
    ACTION_GRID,
    ACTION_HEAD,
    ACTION_FLUSH,
    ACTION_CLEAR,
    ACTION_CLEAR_FLUSH,
    ACTION_CONFIG
  } action_t;

  localparam logic [3:0] REG_CONTROL = 4'h0;
  localparam logic [3:0] REG_COMMAND = 4'h1;
  localparam logic [3:0] REG_STATUS = 4'h2;
  localparam logic [3:0] REG_GRID = 4'h3;
  localparam logic [3:0] REG_HEAD = 4'h4;
  localparam logic [3:0] REG_TRIANGLES = 4'h8;
  localparam logic [3:0] REG_CULLED = 4'h9;
  localparam logic [3:0] REG_ENTRIES = 4'hA;
  localparam logic [3:0] REG_LINKS = 4'hB;
  localparam logic [3:0] REG_STALLS = 4'hC;

  // the drain looks at intake_stopped and the idle inputs only after the hold
  // has been up this long, so that a stop seen before the hold went up is
  // never taken for a drained pipeline
  localparam logic [1:0] SETTLE_CYCLES = 2'd3;

  state_t      state;
  state_t      state_next;
  logic        auto_clear;
  logic [1:0]  settle;
  logic [9:0]  wait_count;

  logic        intake_stopped_q;
  logic        front_idle_q;
  logic        back_idle_q;
  logic        chunk_wait_q;

  logic        held_write;
  logic        held_table;
  logic        held_axis;
  logic [5:0]  held_cfg_address;
  logic [27:0] held_wdata;
  logic [3:0]  held_wstrb;
  action_t     held_action;
  logic        held_deferred;

  logic [31:0] triangles;
  logic [31:0] culled;
  logic [31:0] entries;
  logic [31:0] links;
  logic [31:0] stalls;

  // reset edge
  // nothing new starts once the first reset stage is low, but an access that
  // has started can still finish before the last stage wipes the flags
  logic running;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_up <= 1'b0;
    end else begin
      core_up <= port_rst_n;
    end
  end

  assign running = core_up & port_rst_n;

  // unit status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      intake_stopped_q <= 1'b0;
      front_idle_q <= 1'b0;
      back_idle_q <= 1'b0;
      chunk_wait_q <= 1'b0;
    end else begin
      intake_stopped_q <= intake_stopped;
      front_idle_q <= front_idle;
      back_idle_q <= back_idle;
      chunk_wait_q <= chunk_wait;
    end
  end

  // decode of the offered access
  logic        offer_register;
  logic        offer_breakpoint;
  logic        offer_table;
  logic [3:0]  offer_index;
  logic [5:0]  offer_columns;
  logic [5:0]  offer_rows;
  logic        offer_grid_valid;
  logic        offer_clear;
  logic        offer_flush;
  logic        offer_deferred;
  logic        offer_error;
  action_t     offer_action;

  assign offer_register = access_address[11:6] == 6'd0;
  assign offer_breakpoint = access_address[11:9] == 3'b010;
  assign offer_table = access_address[11:9] == 3'b100;
  assign offer_index = access_address[5:2];
  assign offer_columns = access_wstrb[0] ? access_wdata[5:0] : grid_cols;
  assign offer_rows = access_wstrb[1] ? access_wdata[13:8] : grid_rows;
  assign offer_grid_valid = (offer_columns != 6'd0) & (offer_columns <= 6'd32) & (offer_rows != 6'd0) & (offer_rows <= 6'd32);
  assign offer_clear = access_wstrb[0] & access_wdata[0];
  assign offer_flush = access_wstrb[0] & access_wdata[1];

  // writes that change nothing, and writes refused outright, are answered at
  // once rather than after a drain that could time out
  always_comb begin
    offer_deferred = 1'b0;
    offer_error = 1'b0;
    offer_action = ACTION_CONFIG;
    if (offer_breakpoint) begin
      offer_deferred = 1'b1;
    end else if (offer_table) begin
      offer_error = access_write & (access_wstrb != 4'hF);
      offer_deferred = ~offer_error;
    end else if (!offer_register) begin
      offer_error = 1'b1;
    end else begin
      case (offer_index)
        REG_CONTROL: begin
          offer_action = ACTION_CONTROL;
          offer_deferred = access_write;
        end
        REG_COMMAND: begin
          if (offer_clear && offer_flush) begin
            offer_action = ACTION_CLEAR_FLUSH;
          end else if (offer_clear) begin
            offer_action = ACTION_CLEAR;
          end else begin
            offer_action = ACTION_FLUSH;
          end
          offer_deferred = access_write & (offer_clear | offer_flush);
        end
        REG_GRID: begin
          offer_action = ACTION_GRID;
          offer_error = access_write & ~offer_grid_valid;
          offer_deferred = access_write & offer_grid_valid;
        end
        REG_HEAD: begin
          offer_action = ACTION_HEAD;
          offer_deferred = access_write;
        end
        REG_STATUS, REG_TRIANGLES, REG_CULLED, REG_ENTRIES, REG_LINKS, REG_STALLS: begin
          offer_deferred = 1'b0;
        end
        default: begin
          offer_error = 1'b1;
        end
      endcase
    end
  end

  // register read
  logic [31:0] status_word;
  logic [31:0] read_word;

  assign status_word = {27'd0, chunk_wait_q, ~intake_stopped_q, state == S_FLUSH, state == S_STOP || state == S_CLEAR, ~(front_idle_q & back_idle_q)};

  always_comb begin
    read_word = '0;
    if (offer_register) begin
      case (offer_index)
        REG_CONTROL: read_word = {30'd0, cull_mode};
        REG_STATUS: read_word = status_word;
        REG_GRID: read_word = {18'd0, grid_rows, 2'd0, grid_cols};
        REG_HEAD: read_word = {8'd0, head_base};
        REG_TRIANGLES: read_word = triangles;
        REG_CULLED: read_word = culled;
        REG_ENTRIES: read_word = entries;
        REG_LINKS: read_word = links;
        REG_STALLS: read_word = stalls;
        default: read_word = '0;
      endcase
    end
  end

  // sequencer conditions
  logic take;
  logic pending;
  logic settled;
  logic front_ready;
  logic drain_ready;
  logic timeout;
  logic config_done;
  logic apply;
  logic apply_control;
  logic apply_grid;
  logic apply_head;
  logic start_clear;
  logic start_flush;
  logic start_config;
  logic sequence_finish;
  logic sequence_error;
  logic finish;
  logic finish_error;

  assign take = running & access_request & ~access_taken;
  assign pending = access_taken & held_deferred & ~access_finished;
  assign settled = settle == SETTLE_CYCLES;
  assign front_ready = settled & intake_stopped_q & front_idle_q;
  assign drain_ready = front_ready & back_idle_q;
  assign timeout = (state == S_DRAIN) & chunk_wait_q & (wait_count == 10'(DRAIN_TIMEOUT - 1));
  assign config_done = cfg_done_x | cfg_done_y;

  assign apply = (state == S_DRAIN) & drain_ready & running;
  assign apply_control = apply & (held_action == ACTION_CONTROL);
  assign apply_grid = apply & (held_action == ACTION_GRID);
  assign apply_head = apply & (held_action == ACTION_HEAD);
  assign start_clear = ((state == S_STOP) & front_ready & running) | apply_head;
  assign start_flush = apply & ((held_action == ACTION_FLUSH) | (held_action == ACTION_CLEAR_FLUSH));
  assign start_config = apply & (held_action == ACTION_CONFIG);

  always_comb begin
    sequence_finish = 1'b0;
    sequence_error = 1'b0;
    case (state)
      S_CLEAR: begin
        sequence_finish = clear_done & ~auto_clear & (held_action != ACTION_CLEAR_FLUSH);
      end
      S_DRAIN: begin
        sequence_finish = apply_control | apply_grid | (~apply & timeout);
        sequence_error = ~apply & timeout;
      end
      S_FLUSH: begin
        sequence_finish = flush_done;
      end
      S_CONFIG: begin
        sequence_finish = config_done;
      end
      default: begin
      end
    endcase
  end

  assign finish = (take & ~offer_deferred) | sequence_finish;
  assign finish_error = (take & offer_error) | sequence_error;

  // sequencer
  always_comb begin
    state_next = state;
    case (state)
      S_IDLE: begin
        if (running && pending) begin
          if (held_action == ACTION_CLEAR || held_action == ACTION_CLEAR_FLUSH) begin
            state_next = S_STOP;
          end else begin
            state_next = S_DRAIN;
          end
        end
      end
      S_STOP: begin
        if (start_clear) begin
          state_next = S_CLEAR;
        end
      end
      S_CLEAR: begin
        if (clear_done) begin
          if (!auto_clear && held_action == ACTION_CLEAR_FLUSH) begin
            state_next = S_DRAIN;
          end else begin
            state_next = S_IDLE;
          end
        end
      end
      S_DRAIN: begin
        if (apply_head) begin
          state_next = S_CLEAR;
        end else if (start_flush) begin
          state_next = S_FLUSH;
        end else if (start_config) begin
          state_next = S_CONFIG;
        end else if (apply || timeout) begin
          state_next = S_IDLE;
        end
      end
      S_FLUSH: begin
        if (flush_done) begin
          state_next = S_IDLE;
        end
      end
      S_CONFIG: begin
        if (config_done) begin
          state_next = S_IDLE;
        end
      end
      default: begin
        state_next = S_IDLE;
      end
    endcase
  end

  // a core reset starts with the automatic clear
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= S_STOP;
      auto_clear <= 1'b1;
      settle <= '0;
      wait_count <= '0;
      intake_hold <= 1'b1;
      clear_start <= 1'b0;
      flush_start <= 1'b0;
      cfg_valid_x <= 1'b0;
      cfg_valid_y <= 1'b0;
    end else begin
      state <= state_next;
      if (state == S_CLEAR && clear_done) begin
        auto_clear <= 1'b0;
      end
      if (state_next != state) begin
        settle <= '0;
      end else if (!settled) begin
        settle <= settle + 2'd1;
      end
      if (state == S_DRAIN && chunk_wait_q && !timeout) begin
        wait_count <= wait_count + 10'd1;
      end else begin
        wait_count <= '0;
      end
      intake_hold <= state_next != S_IDLE;
      clear_start <= start_clear;
      flush_start <= start_flush;
      cfg_valid_x <= start_config & ~held_axis;
      cfg_valid_y <= start_config & held_axis;
    end
  end

  // access flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_taken <= 1'b0;
      access_finished <= 1'b0;
      access_error <= 1'b0;
    end else begin
      if (take) begin
        access_taken <= 1'b1;
      end else if (access_finished && !access_request) begin
        access_taken <= 1'b0;
      end
      if (finish) begin
        access_finished <= 1'b1;
        access_error <= finish_error;
      end else if (access_finished && !access_request) begin
        access_finished <= 1'b0;
      end
    end
  end

  // held access
  logic held_clk;

  clock_gate u_held_gate (
    .clk        (clk),
    .enable     (take),
    .test_enable(test_en),
    .gated_clk  (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_write <= access_write;
    held_table <= access_address[11];
    held_axis <= access_address[8];
    held_cfg_address <= access_address[7:2];
    held_wdata <= access_wdata[27:0];
    held_wstrb <= access_wstrb;
    held_action <= offer_action;
    held_deferred <= offer_deferred;
  end

  assign cfg_write = held_write;
  assign cfg_table = held_table;
  assign cfg_addr = held_cfg_address;
  assign cfg_wdata = held_wdata;
  assign cfg_wstrb = held_wstrb;

  // read data
  logic        rdata_clk;
  logic        rdata_load;
  logic [27:0] config_rdata;

  assign config_rdata = held_axis ? cfg_rdata_y : cfg_rdata_x;
  assign rdata_load = (take & ~access_write) | (sequence_finish & ~held_write);

  clock_gate u_rdata_gate (
    .clk        (clk),
    .enable     (rdata_load),
    .test_enable(test_en),
    .gated_clk  (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (take) begin
      access_rdata <= read_word;
    end else if (state == S_CONFIG && held_table) begin
      access_rdata <= {4'd0, config_rdata};
    end else if (state == S_CONFIG) begin
      access_rdata <= {16'd0, config_rdata[15:0]};
    end else begin
      access_rdata <= '0;
    end
  end

  // configuration registers
  logic config_clk;

  clock_gate u_config_gate (
    .clk        (clk),
    .enable     (apply_control | apply_grid | apply_head | ~rst_n),
    .test_enable(test_en),
    .gated_clk  (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (!rst_n) begin
      cull_mode <= 2'd0;
      grid_cols <= 6'd32;
      grid_rows <= 6'd32;
      head_base <= 24'd0;
    end else begin
      if (apply_control && held_wstrb[0]) begin
        cull_mode <= held_wdata[1:0];
      end
      if (apply_grid && held_wstrb[0]) begin
        grid_cols <= held_wdata[5:0];
      end
      if (apply_grid && held_wstrb[1]) begin
        grid_rows <= held_wdata[13:8];
      end
      for (int i = 0; i < 3; i++) begin
        if (apply_head && held_wstrb[i]) begin
          head_base[8 * i +: 8] <= held_wdata[8 * i +: 8];
        end
      end
    end
  end

  // event counters
  // events and the clear are both registered, so a beat taken in the cycle of
  // clear_done is dropped with the counts it would have joined
  logic       tri_accepted_q;
  logic       stall_cycle_q;
  logic       tri_culled_q;
  logic [1:0] beat_entries_q;
  logic [1:0] beat_links_q;
  logic       counter_clear;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tri_accepted_q <= 1'b0;
      stall_cycle_q <= 1'b0;
      tri_culled_q <= 1'b0;
      beat_entries_q <= 2'd0;
      beat_links_q <= 2'd0;
      counter_clear <= 1'b0;
    end else begin
      tri_accepted_q <= tri_accepted;
      stall_cycle_q <= stall_cycle;
      tri_culled_q <= tri_culled;
      beat_entries_q <= beat_entries;
      beat_links_q <= beat_links;
      counter_clear <= clear_done;
    end
  end

  event_counter u_triangles (
    .clk      (clk),
    .rst_n    (rst_n),
    .test_en  (test_en),
    .clear    (counter_clear),
    .increment({1'b0, tri_accepted_q}),
    .count    (triangles)
  );

  event_counter u_culled (
    .clk      (clk),
    .rst_n    (rst_n),
    .test_en  (test_en),
    .clear    (counter_clear),
    .increment({1'b0, tri_culled_q}),
    .count    (culled)
  );

  event_counter u_entries (
    .clk      (clk),
    .rst_n    (rst_n),
    .test_en  (test_en),
    .clear    (counter_clear),
    .increment(beat_entries_q),
    .count    (entries)
  );

  event_counter u_links (
    .clk      (clk),
    .rst_n    (rst_n),
    .test_en  (test_en),
    .clear    (counter_clear),
    .increment(beat_links_q),
    .count    (links)
  );

  event_counter u_stalls (
    .clk      (clk),
    .rst_n    (rst_n),
    .test_en  (test_en),
    .clear    (counter_clear),
    .increment({1'b0, stall_cycle_q}),
    .count    (stalls)
  );

endmodule
