module bin_update #(
  parameter int LANES = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             port_rst_n,
  input  logic             test_en,

  input  logic [23:0]      head_base,
  input  logic [5:0]       grid_cols,
  input  logic [5:0]       grid_rows,

  input  logic             hit_valid,
  output logic             hit_ready,
  input  logic             hit_eye,
  input  logic [4:0]       hit_row,
  input  logic [4:0]       hit_col,
  input  logic [LANES-1:0] hit_mask,
  input  logic [23:0]      hit_prim,

  input  logic             fc_valid,
  output logic             fc_ready,
  input  logic [23:0]      fc_data,

  output logic             lst_valid,
  input  logic             lst_ready,
  output logic [127:0]     lst_data,

  input  logic             clear_start,
  output logic             clear_done,
  input  logic             flush_start,
  output logic             flush_done,

  output logic             idle,
  output logic             chunk_wait,
  output logic [1:0]       beat_entries,
  output logic [1:0]       beat_links
);

  localparam int HIT_DEPTH = 4;
  localparam int HIT_LIMIT = 8;
  localparam int LIST_DEPTH = 12;
  localparam int HIT_WIDTH = 13;

  logic             hit_mode;
  logic             flush_mode;
  logic             clearing;
  logic             chunks_open;
  logic             command_busy;
  logic             sweep;
  logic [6:0]       sweep_word;
  logic [19:0]      sweep_chunk;
  logic [19:0]      sweep_chunk_next;
  logic [3:0]       sweep_chunk_low;
  logic [5:0]       sweep_slot;
  logic [5:0]       sweep_slot_next;
  logic [7:0]       flush_banks;
  logic [7:0]       flush_slots;
  logic [6:0]       flush_word;
  logic             flush_half;
  logic             flush_grant;

  logic [7:0]       lane_mask;
  logic [7:0]       need;
  logic [7:0]       push;
  logic             row_taken;
  logic [4:0]       row_stamp;
  logic [5:0]       hits_queued;
  logic [7:0]       popped;
  logic [7:0]       room;
  logic [7:0]       head_valid;
  logic [39:0]      head_stamp;
  logic [HIT_WIDTH-1:0] head_data [8];

  logic [7:0]       issue;
  logic [7:0]       issue_slot;
  logic [7:0]       pop;
  logic [7:0]       follow_up;
  logic [7:0]       resume;
  logic             resume_write;
  logic [1:0]       reserved;

  logic [7:0]       read_valid;
  logic [7:0]       write_valid;
  logic [7:0]       waiting;
  logic [7:0]       issue_open;
  logic [7:0]       active;
  logic [7:0]       slot;
  logic [7:0]       update_flush;
  logic [191:0]     update_prim;
  logic [239:0]     tail;
  logic [7:0]       crossing;
  logic [7:0]       commit;

  logic [1:0]       pointer_ok;
  logic [23:0]      pointer0;
  logic [23:0]      pointer1;
  logic [1:0]       pointer_pops;
  logic [2:0]       pointer_count;
  logic [23:0]      pointer_head;
  logic [23:0]      pointer_next;

  logic [3:0]       entry_valid;
  logic [223:0]     entries;
  logic [4:0]       list_count;
  logic [3:0]       list_arriving;
  logic             list_empty;

  // commands
  bin_command u_command (
    .clk(clk),
    .rst_n(rst_n),
    .clear_start(clear_start),
    .flush_start(flush_start),
    .head_base(head_base),
    .grid_cols(grid_cols),
    .grid_rows(grid_rows),
    .list_empty(list_empty),
    .pipeline_empty(read_valid == 8'd0 && write_valid == 8'd0),
    .flush_grant(flush_grant),
    .hit_mode(hit_mode),
    .flush_mode(flush_mode),
    .clearing(clearing),
    .chunks_open(chunks_open),
    .busy(command_busy),
    .clear_done(clear_done),
    .flush_done(flush_done),
    .flush_banks(flush_banks),
    .flush_slots(flush_slots),
    .flush_word(flush_word),
    .flush_half(flush_half),
    .sweep(sweep),
    .sweep_word(sweep_word),
    .sweep_chunk(sweep_chunk),
    .sweep_chunk_next(sweep_chunk_next),
    .sweep_chunk_low(sweep_chunk_low),
    .sweep_slot(sweep_slot),
    .sweep_slot_next(sweep_slot_next)
  );

  // hit intake
  assign lane_mask = 8'(hit_mask);
  assign hit_ready = hit_mode && room == 8'hff && hits_queued <= 6'(HIT_LIMIT);
  assign row_taken = hit_valid && hit_ready;

  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      logic [2:0] lane;
      lane = 3'(bank) - hit_col[2:0];
      need[bank] = lane_mask[lane];
    end
  end

  assign push = need & {8{row_taken}};

  // issued hits leave the count a cycle late, which can only hold hit_ready back
  always_ff @(posedge clk) begin
    if (!rst_n || clear_start) begin
      row_stamp <= '0;
      hits_queued <= '0;
      popped <= '0;
    end else begin
      if (row_taken) begin
        row_stamp <= row_stamp + 5'd1;
      end
      hits_queued <= hits_queued + (row_taken ? 6'(count_ones(lane_mask)) : 6'd0) - 6'(count_ones(popped));
      popped <= pop;
    end
  end

  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    logic [1:0]           column_high;
    logic [HIT_WIDTH-1:0] push_data;
    logic [4:0]           stamp;
    logic                 eye;
    logic [4:0]           row;
    logic [1:0]           column;

    assign column_high = hit_col[4:3] + 2'(bank < int'(hit_col[2:0]));
    assign push_data = {row_stamp, hit_eye, hit_row, column_high};
    assign {stamp, eye, row, column} = head_data[bank];
    assign head_stamp[5*bank +: 5] = stamp;

    bin_hit_fifo #(
      .DEPTH(HIT_DEPTH),
      .WIDTH(HIT_WIDTH)
    ) u_hits (
      .clk(clk),
      .rst_n(rst_n),
      .test_en(test_en),
      .discard(clear_start),
      .push(push[bank]),
      .push_data(push_data),
      .push_prim(hit_prim),
      .issue(pop[bank]),
      .commit(commit[bank]),
      .head_valid(head_valid[bank]),
      .head_data(head_data[bank]),
      .commit_prim(update_prim[24*bank +: 24]),
      .room(room[bank])
    );

    tail_bank #(
      .BANK(3'(bank))
    ) u_bank (
      .clk(clk),
      .rst_n(rst_n),
      .test_en(test_en),
      .discard(clear_start),
      .issue_pending(head_valid[bank] || flush_mode),
      .issue(issue[bank]),
      .issue_slot(issue_slot[bank]),
      .issue_flush(flush_mode),
      .issue_word(flush_mode ? flush_word : {eye, row, column[1]}),
      .issue_half(flush_mode ? flush_half : column[0]),
      .follow_up(follow_up[bank]),
      .resume(resume[bank]),
      .read_valid(read_valid[bank]),
      .write_valid(write_valid[bank]),
      .waiting(waiting[bank]),
      .issue_open(issue_open[bank]),
      .active(active[bank]),
      .slot(slot[bank]),
      .update_flush(update_flush[bank]),
      .tail(tail[30*bank +: 30]),
      .crossing(crossing[bank]),
      .commit(commit[bank]),
      .pointer_ok(pointer_ok),
      .pointer0(pointer0),
      .pointer1(pointer1),
      .clearing(clearing),
      .sweep(sweep),
      .sweep_word(sweep_word),
      .sweep_chunk(sweep_chunk),
      .sweep_chunk_next(sweep_chunk_next),
      .sweep_chunk_low(sweep_chunk_low),
      .sweep_slot(sweep_slot),
      .sweep_slot_next(sweep_slot_next)
    );
  end

  // scheduling
  bin_scheduler #(
    .QUEUE_CAPACITY(LIST_DEPTH + 2)
  ) u_scheduler (
    .clk(clk),
    .rst_n(rst_n),
    .discard(clear_start),
    .hit_mode(hit_mode),
    .head_valid(head_valid),
    .head_stamp(head_stamp),
    .waiting(waiting),
    .read_valid(read_valid),
    .issue_open(issue_open),
    .active(active),
    .flush_mode(flush_mode),
    .flush_banks(flush_banks),
    .flush_slots(flush_slots),
    .flush_grant(flush_grant),
    .list_count(list_count),
    .list_valid(lst_valid),
    .list_arriving(list_arriving),
    .pointer_count(pointer_count),
    .issue(issue),
    .issue_slot(issue_slot),
    .pop(pop),
    .follow_up(follow_up),
    .resume(resume),
    .resume_write(resume_write),
    .reserved(reserved)
  );

  // writers of the cycle, pointers and entries
  update_slots u_slots (
    .active(active),
    .slot(slot),
    .tail(tail),
    .crossing(crossing),
    .prim(update_prim),
    .flush(update_flush),
    .resume_write(resume_write),
    .pointer_count(pointer_count),
    .reserved(reserved),
    .pointer_head(pointer_head),
    .pointer_next(pointer_next),
    .pointer_ok(pointer_ok),
    .pointer0(pointer0),
    .pointer1(pointer1),
    .pointer_pops(pointer_pops),
    .entry_valid(entry_valid),
    .entries(entries)
  );

  chunk_queue u_chunks (
    .clk(clk),
    .rst_n(rst_n),
    .port_rst_n(port_rst_n),
    .test_en(test_en),
    .discard(clear_start),
    .hold(clearing || !chunks_open),
    .fc_valid(fc_valid),
    .fc_ready(fc_ready),
    .fc_data(fc_data),
    .pops(pointer_pops),
    .count(pointer_count),
    .head(pointer_head),
    .next(pointer_next)
  );

  list_queue #(
    .DEPTH(LIST_DEPTH)
  ) u_list (
    .clk(clk),
    .rst_n(rst_n),
    .port_rst_n(port_rst_n),
    .test_en(test_en),
    .write_pending(active != 8'd0),
    .entry_valid(entry_valid),
    .entries(entries),
    .lst_valid(lst_valid),
    .lst_ready(lst_ready),
    .lst_data(lst_data),
    .beat_entries(beat_entries),
    .beat_links(beat_links),
    .count(list_count),
    .arriving_count(list_arriving),
    .empty(list_empty)
  );

  // status
  assign chunk_wait = waiting != 8'd0;
  assign idle = !command_busy && head_valid == 8'd0 && read_valid == 8'd0 && write_valid == 8'd0
    && resume == 8'd0 && !resume_write && list_empty;

  function automatic int count_ones(input logic [7:0] value);
    int total;
    total = 0;
    for (int index = 0; index < 8; index++) begin
      total = total + int'(value[index]);
    end
    return total;
  endfunction

endmodule
