module bin_hit_fifo #(
  parameter int DEPTH = 4,
  parameter int WIDTH = 13,
  parameter int PRIM_WIDTH = 24
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_en,
  input  logic                  discard,
  input  logic                  push,
  input  logic [WIDTH-1:0]      push_data,
  input  logic [PRIM_WIDTH-1:0] push_prim,
  input  logic                  issue,
  input  logic                  commit,
  output logic                  head_valid,
  output logic [WIDTH-1:0]      head_data,
  output logic [PRIM_WIDTH-1:0] commit_prim,
  output logic                  room
);

  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic [DEPTH-1:0]      write_select;
  logic [DEPTH-1:0]      issue_select;
  logic [DEPTH-1:0]      commit_select;
  logic [COUNT_BITS-1:0] queued;
  logic [COUNT_BITS-1:0] count;
  logic [WIDTH-1:0]      entries [DEPTH];
  logic [PRIM_WIDTH-1:0] prims [DEPTH];
  logic [DEPTH-1:0]      entry_clock;
  logic                  pointer_update;
  logic                  pointer_clock;

  // an entry stays until its update writes the tail, and the write stage
  // reads the primitive from here
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic [WIDTH-1:0]      stored;
    logic [PRIM_WIDTH-1:0] stored_prim;

    clock_gate u_gate (
      .clk(clk),
      .enable(push && write_select[index]),
      .test_enable(test_en),
      .gated_clk(entry_clock[index])
    );

    always_ff @(posedge entry_clock[index]) begin
      stored <= push_data;
      stored_prim <= push_prim;
    end

    assign entries[index] = stored;
    assign prims[index] = stored_prim;
  end

  // one-hot pointers for a short head read
  // The pointers are clocked only in a cycle that loads them, because all
  // eight queues sit empty while the binner idles. Their gate takes the load
  // condition itself, unregistered, as the entry gates take push.
  assign pointer_update = !rst_n || discard || push || issue || commit;

  clock_gate u_pointer_gate (
    .clk(clk),
    .enable(pointer_update),
    .test_enable(test_en),
    .gated_clk(pointer_clock)
  );

  always_ff @(posedge pointer_clock) begin
    if (!rst_n || discard) begin
      write_select <= DEPTH'(1);
      issue_select <= DEPTH'(1);
      commit_select <= DEPTH'(1);
      queued <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
      end
      if (issue) begin
        issue_select <= {issue_select[DEPTH-2:0], issue_select[DEPTH-1]};
      end
      if (commit) begin
        commit_select <= {commit_select[DEPTH-2:0], commit_select[DEPTH-1]};
      end
      queued <= queued + push - issue;
      count <= count + push - commit;
    end
  end

  always_comb begin
    head_data = '0;
    commit_prim = '0;
    for (int index = 0; index < DEPTH; index++) begin
      head_data = head_data | ({WIDTH{issue_select[index]}} & entries[index]);
      commit_prim = commit_prim | ({PRIM_WIDTH{commit_select[index]}} & prims[index]);
    end
  end

  assign head_valid = queued != '0;
  assign room = int'(count) < DEPTH;

endmodule
