module reset_pipe #(
  parameter int STAGES = 2,
  parameter bit PORT_HOLD = 1'b0
) (
  input  logic clk,
  input  logic pin_rst_n,
  input  logic hold_rst_n,
  output logic port_rst_n,
  output logic rst_n
);

  logic [STAGES-1:0] stage;

  always_ff @(posedge clk) begin
    stage <= {stage[STAGES-2:0], pin_rst_n};
  end

  assign rst_n = stage[STAGES-1];

  // port stage
  // with PORT_HOLD the port flops also fall for a reset of the other domain,
  // whose pin is sampled here as an ordinary single-cycle path
  if (PORT_HOLD) begin : g_hold
    logic port_stage;

    always_ff @(posedge clk) begin
      port_stage <= pin_rst_n & hold_rst_n;
    end

    assign port_rst_n = port_stage;
  end else begin : g_plain
    assign port_rst_n = stage[0];
  end

endmodule
