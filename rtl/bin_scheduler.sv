module bin_scheduler #(
  parameter int QUEUE_CAPACITY = 14
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        discard,
  input  logic        hit_mode,

  input  logic [7:0]  head_valid,
  input  logic [39:0] head_stamp,
  input  logic [7:0]  waiting,
  input  logic [7:0]  read_valid,
  input  logic [7:0]  issue_open,
  input  logic [7:0]  active,

  input  logic        flush_mode,
  input  logic [7:0]  flush_banks,
  input  logic [7:0]  flush_slots,
  output logic        flush_grant,

  input  logic [4:0]  list_count,
  input  logic        list_valid,
  input  logic [3:0]  list_arriving,
  input  logic [2:0]  pointer_count,

  output logic [7:0]  issue,
  output logic [7:0]  issue_slot,
  output logic [7:0]  pop,
  output logic [7:0]  follow_up,
  output logic [7:0]  resume,
  output logic        resume_write,
  output logic [1:0]  reserved
);

  logic [7:0] issued_last;
  logic       extra_last;
  logic [1:0] granted_last;
  logic [5:0] committed;
  logic [1:0] free_for [5];
  logic [1:0] slots_free;

  logic [7:0] eligible;
  logic [7:0] ahead [8];
  logic [7:0] first;
  logic [7:0] second;

  logic       follow;
  logic       resume_allowed;
  logic [7:0] resume_grant;
  logic [1:0] budget;
  logic [7:0] hit_grant;
  logic [7:0] hit_issue;
  logic [1:0] flush_size;

  // output queue space. updates granted last cycle count two entries each,
  // and those writing now count the entries they form, which arrive late and
  // only pick one of the answers worked out for each number
  assign committed = 6'(list_count) + 6'({list_valid, 1'b0}) + 6'({granted_last, 1'b0});

  always_comb begin
    for (int number = 0; number <= 4; number++) begin
      if (int'(committed) + number + 4 <= QUEUE_CAPACITY) begin
        free_for[number] = 2'd2;
      end else if (int'(committed) + number + 2 <= QUEUE_CAPACITY) begin
        free_for[number] = 2'd1;
      end else begin
        free_for[number] = 2'd0;
      end
    end
    if (list_arriving[3]) begin
      slots_free = free_for[4];
    end else if (list_arriving[2]) begin
      slots_free = free_for[3];
    end else if (list_arriving[1]) begin
      slots_free = free_for[2];
    end else if (list_arriving[0]) begin
      slots_free = free_for[1];
    end else begin
      slots_free = free_for[0];
    end
  end

  // oldest hits first, equal stamps by bank number
  assign eligible = head_valid & ~waiting & {8{hit_mode}};

  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      ahead[bank] = 8'd0;
    end
    for (int bank = 0; bank < 8; bank++) begin
      for (int other = bank + 1; other < 8; other++) begin
        logic [4:0] difference;
        logic       other_older;
        difference = head_stamp[5*bank +: 5] - head_stamp[5*other +: 5];
        other_older = difference != 5'd0 && !difference[4];
        ahead[bank][other] = eligible[other] && other_older;
        ahead[other][bank] = eligible[bank] && !other_older;
      end
    end
    for (int bank = 0; bank < 8; bank++) begin
      first[bank] = eligible[bank] && ahead[bank] == 8'd0;
      second[bank] = eligible[bank] && ahead[bank] != 8'd0 && !several(ahead[bank]);
    end
  end

  // a waiting crossing resumes alone, with slot 0, and the update stalled
  // behind it follows in slot 0 of the next cycle
  assign follow = |(resume & read_valid);
  assign follow_up = resume & read_valid;
  assign resume_allowed = hit_mode && waiting != 8'd0 && resume == 8'd0 && !resume_write
    && slots_free == 2'd2 && pointer_count > 3'(count_ones(active));
  assign resume_grant = resume_allowed ? (waiting & -waiting) : 8'd0;

  always_comb begin
    if (resume_allowed) begin
      budget = 2'd0;
    end else if (follow) begin
      budget = slots_free == 2'd0 ? 2'd0 : slots_free - 2'd1;
    end else begin
      budget = slots_free;
    end
  end

  assign hit_grant = (first & {8{budget != 2'd0}}) | (second & {8{budget == 2'd2}});
  assign hit_issue = hit_grant & issue_open;

  // flush bins
  assign flush_size = 2'(count_ones(flush_banks));
  assign flush_grant = flush_mode && slots_free >= flush_size;

  assign issue = hit_issue | (flush_banks & {8{flush_grant}});
  assign issue_slot = (flush_grant ? flush_slots : 8'd0) | (second & {8{!flush_grant}}) | (first & {8{follow}});
  assign pop = hit_issue;

  // grants are counted a cycle after they are made, away from the late issue
  assign granted_last = 2'(count_ones(issued_last)) + extra_last;

  always_ff @(posedge clk) begin
    if (!rst_n || discard) begin
      issued_last <= '0;
      extra_last <= 1'b0;
      resume <= '0;
      resume_write <= 1'b0;
    end else begin
      issued_last <= issue;
      extra_last <= resume_grant != 8'd0 || follow;
      resume <= resume_grant;
      resume_write <= resume != 8'd0;
    end
  end

  assign reserved = (resume != 8'd0) + resume_write;

  function automatic logic several(input logic [7:0] value);
    logic result;
    result = 1'b0;
    for (int index = 0; index < 8; index++) begin
      for (int other = index + 1; other < 8; other++) begin
        result = result | (value[index] & value[other]);
      end
    end
    return result;
  endfunction

  function automatic int count_ones(input logic [7:0] value);
    int total;
    total = 0;
    for (int index = 0; index < 8; index++) begin
      total = total + int'(value[index]);
    end
    return total;
  endfunction

endmodule
