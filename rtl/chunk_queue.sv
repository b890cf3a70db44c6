module chunk_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_rst_n,
  input  logic        test_en,
  input  logic        discard,
  input  logic        hold,

  input  logic        fc_valid,
  output logic        fc_ready,
  input  logic [23:0] fc_data,

  input  logic [1:0]  pops,
  output logic [2:0]  count,
  output logic [23:0] head,
  output logic [23:0] next
);

  logic        captured_valid;
  logic [23:0] captured;
  logic        capture_clock;
  logic [23:0] pointers [4];
  logic [3:0]  entry_clock;
  logic [1:0]  write_index;
  logic [1:0]  read_index;
  logic [2:0]  count_next;
  logic        captured_next;
  logic [2:0]  held;
  logic [3:0]  room;

  // capture register at the pins
  clock_gate u_capture_gate (
    .clk(clk),
    .enable(fc_ready),
    .test_enable(test_en),
    .gated_clk(capture_clock)
  );

  always_ff @(posedge capture_clock) begin
    captured <= fc_data;
  end

  // queue
  for (genvar index = 0; index < 4; index++) begin : g_entry
    logic [23:0] stored;

    clock_gate u_gate (
      .clk(clk),
      .enable(captured_valid && write_index == 2'(index)),
      .test_enable(test_en),
      .gated_clk(entry_clock[index])
    );

    always_ff @(posedge entry_clock[index]) begin
      stored <= captured;
    end

    assign pointers[index] = stored;
  end

  assign count_next = count - pops + captured_valid;
  assign captured_next = fc_valid && fc_ready;

  always_ff @(posedge clk) begin
    if (!rst_n || discard) begin
      captured_valid <= 1'b0;
      write_index <= '0;
      read_index <= '0;
      count <= 3'd0;
    end else begin
      captured_valid <= captured_next;
      write_index <= write_index + captured_valid;
      read_index <= read_index + pops;
      count <= count_next;
    end
  end

  // the capture register counts as held, which limits the block to four
  // pointers. the late pops only pick one of the precomputed answers
  assign held = count + captured_valid + captured_next;

  always_comb begin
    for (int taken = 0; taken < 4; taken++) begin
      room[taken] = int'(held) - taken < 4;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !port_rst_n) begin
      fc_ready <= 1'b0;
    end else begin
      fc_ready <= !discard && !hold && room[pops];
    end
  end

  assign head = pointers[read_index];
  assign next = pointers[read_index + 2'd1];

endmodule
