module warp_breakpoints (
  input  logic             clk,
  input  logic             test_en,
  input  logic             write,
  input  logic [5:0]       address,
  input  logic [1:0]       strobe,
  input  logic [15:0]      write_data,
  output logic [1:0][31:0][15:0] values
);

  logic [63:0] word_select;
  logic        store_clk;

  // store clock
  // The byte gates are clocked through this gate, so their clock pins rest
  // between configuration writes. Write must stay a flop output, high only in
  // the cycle before the write lands, because this gate sits near the root of
  // the tree and its enable has little time.
  clock_gate u_store_gate (
    .clk        (clk),
    .enable     (write),
    .test_enable(test_en),
    .gated_clk  (store_clk)
  );

  // word decode
  always_comb begin
    word_select = '0;
    word_select[address] = write;
  end

  // one clock gate per byte, so a byte write needs no hold mux
  for (genvar word = 0; word < 64; word++) begin : g_word
    for (genvar lane = 0; lane < 2; lane++) begin : g_byte
      logic       byte_clk;
      logic [7:0] stored;

      clock_gate u_gate (
        .clk        (store_clk),
        .enable     (word_select[word] & strobe[lane]),
        .test_enable(test_en),
        .gated_clk  (byte_clk)
      );

      always_ff @(posedge byte_clk) begin
        stored <= write_data[lane * 8 +: 8];
      end

      assign values[word / 32][word % 32][lane * 8 +: 8] = stored;
    end
  end

endmodule
