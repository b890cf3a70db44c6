module event_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,
  input  logic        clear,
  input  logic [1:0]  increment,
  output logic [31:0] count
);

  logic count_clk;

  // the gate opens in reset too, so the synchronous reset reaches the flops
  clock_gate u_gate (
    .clk        (clk),
    .enable     (clear | (|increment) | ~rst_n),
    .test_enable(test_en),
    .gated_clk  (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (!rst_n || clear) begin
      count <= '0;
    end else begin
      count <= count + 32'(increment);
    end
  end

endmodule
