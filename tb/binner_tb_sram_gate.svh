// sram clock gates
// Every read or write of a macro must fall in a cycle in which its wrapper's
// gate enable is high, or the macro misses the edge. The check is bound to the
// wrappers, so it runs on the RTL. The netlist of the layout has no wrappers
// left, and there the binds find no target.

module binner_tb_sram_gate (
  input logic clk,
  input logic access,
  input logic gate_enable
);

  access_gated : assert property (@(posedge clk) access |-> gate_enable);

endmodule

bind sram_sp_64x28 binner_tb_sram_gate u_gate_check (
  .clk        (clk),
  .access     (enable),
  .gate_enable(clock_enable)
);

bind sram_1r1w_128x64 binner_tb_sram_gate u_gate_check (
  .clk        (clk),
  .access     (read_enable || write_enable),
  .gate_enable(clock_enable)
);
