// operand isolation
// The checkers are bound into the units, so a netlist bench, which has no such
// modules, runs without them. The isolation cannot be seen at the ports, and
// these checks are what catches a fault in it.

module tri_queue_isolation #(
  parameter int DEPTH = 6,
  parameter int WIDTH = 1
) (
  input logic             clk,
  input logic             rst_n,
  input logic             out_valid,
  input logic [WIDTH-1:0] out_entry,
  input logic [DEPTH-1:0] read_slot,
  input logic [DEPTH-1:0] shown_slot
);

  held_while_empty : assert property (@(posedge clk) disable iff (!rst_n)
    !out_valid |-> out_entry === $past(out_entry))
    else binner_tb.fail("triangle queue output changed while the queue was empty");

  head_shown : assert property (@(posedge clk) disable iff (!rst_n)
    out_valid |-> shown_slot === read_slot)
    else binner_tb.fail("triangle queue shows another slot than its head");

endmodule

module coverage_isolation #(
  parameter int LANES = 8
) (
  input logic             clk,
  input logic             rst_n,
  input logic             busy,
  input logic             tri_valid,
  input logic [LANES-1:1] lane_used
);

  for (genvar lane = 0; lane < LANES; lane++) begin : g_check
    logic idle;
    logic unused;

    assign idle = !busy && !tri_valid;
    if (lane == 0) begin : g_first
      assign unused = 1'b0;
    end else begin : g_other
      assign unused = busy && !lane_used[lane];
    end

    held_without_test : assert property (@(posedge clk) disable iff (!rst_n)
      idle || unused |-> g_lane[lane].base === g_lane[lane].value && g_lane[lane].increment === '0)
      else binner_tb.fail($sformatf("coverage lane %0d operands not held without a test", lane));
  end

endmodule

bind tri_queue tri_queue_isolation #(.DEPTH(DEPTH), .WIDTH(WIDTH)) u_isolation (.*);
bind coverage coverage_isolation #(.LANES(LANES)) u_isolation (.*);
