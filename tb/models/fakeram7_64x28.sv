// behavioural model of the kit's 64x28 single-port macro; read data is
// undefined after a write, so the model drives x to expose any use of it
module fakeram7_64x28 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [5:0]  addr_in,
  input  logic [27:0] wd_in,
  output logic [27:0] rd_out
);

  logic [27:0] memory [64];

  always_ff @(posedge clk) begin
    if (ce_in === 1'b1) begin
      if (we_in === 1'b1) begin
        memory[addr_in] <= wd_in;
        rd_out <= 'x;
      end else if (we_in === 1'b0) begin
        rd_out <= memory[addr_in];
      end else begin
        rd_out <= 'x;
      end
    end else if (ce_in !== 1'b0) begin
      rd_out <= 'x;
    end
  end

endmodule
