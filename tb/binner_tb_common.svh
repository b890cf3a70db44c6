  real period_ns = 1.0;
  string test_name = "workload";
  longint cycle = 0;
  longint watchdog_limit = 200000;
  int error_count = 0;
  logic [31:0] random_state = 32'h2545f491;

  // failures
  function automatic void fail(input string message);
    error_count++;
    if (error_count <= MAX_ERRORS) begin
      $display("BENCH FAIL cycle %0d: %s", cycle, message);
    end
    if (error_count == MAX_ERRORS) begin
      $display("BENCH FAIL stopped after %0d errors", error_count);
      $finish;
    end
  endfunction

  task automatic finish_run();
    $display("FIGURE cycles %0d", cycle);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", error_count);
    end
    $finish;
  endtask

  // random numbers
  // the bench keeps its own generator, so that both simulators draw the same
  // sequence for a seed
  function automatic void seed_random(input int seed);
    random_state = 32'h2545f491 ^ (32'(seed) * 32'h9e3779b9);
    if (random_state == 0) begin
      random_state = 32'h1;
    end
  endfunction

  function automatic logic [31:0] random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    return int'(random_word() % 32'(limit));
  endfunction

  function automatic bit chance(input int percent);
    return random_below(100) < percent;
  endfunction

  // resets
  task automatic pulse_core_reset(input int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic pulse_axi_reset(input int axi_cycles);
    @(negedge clk);
    axi_rst_n = 1'b0;
    repeat (axi_cycles) @(posedge axi_clk);
    @(negedge clk);
    axi_rst_n = 1'b1;
  endtask

  task automatic pulse_both_resets(input int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask
