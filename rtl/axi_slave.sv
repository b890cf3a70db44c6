module axi_slave (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_rst_n,
  input  logic        test_en,

  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [11:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  output logic        access_request,
  output logic        access_write,
  output logic [11:2] access_address,
  output logic [31:0] access_wdata,
  output logic [3:0]  access_wstrb,
  input  logic        access_taken,
  input  logic        access_finished,
  input  logic        access_error,
  input  logic [31:0] access_rdata,
  input  logic        core_up
);

  logic up;
  logic write_ready;
  logic read_ready;
  logic write_answer;
  logic read_answer;
  logic write_answer_next;
  logic read_answer_next;
  logic answer_error;
  logic [31:0] answer_rdata;

  // channel state
  // an access is taken only while the core is up and holds no access, which
  // after a reset of this side alone may still be one from before it
  logic accept;
  logic take_write;
  logic take_read;
  logic answer;
  logic abort;

  assign accept = up & core_up & ~access_request & ~write_answer & ~read_answer & ~access_taken & ~access_finished & ~write_ready & ~read_ready;
  assign take_write = write_ready & s_axi_awvalid & s_axi_wvalid;
  assign take_read = read_ready & s_axi_arvalid;
  assign answer = access_request & access_finished;
  assign abort = access_request & ~core_up & ~access_taken & ~access_finished;

  always_comb begin
    write_answer_next = write_answer;
    read_answer_next = read_answer;
    if ((answer || abort) && access_write) begin
      write_answer_next = 1'b1;
    end else if (s_axi_bvalid && s_axi_bready) begin
      write_answer_next = 1'b0;
    end
    if ((answer || abort) && !access_write) begin
      read_answer_next = 1'b1;
    end else if (s_axi_rvalid && s_axi_rready) begin
      read_answer_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      up <= 1'b0;
      access_request <= 1'b0;
      write_answer <= 1'b0;
      read_answer <= 1'b0;
      answer_error <= 1'b0;
    end else begin
      up <= 1'b1;
      if (take_write || take_read) begin
        access_request <= 1'b1;
      end else if (answer || abort) begin
        access_request <= 1'b0;
      end
      write_answer <= write_answer_next;
      read_answer <= read_answer_next;
      if (answer || abort) begin
        answer_error <= abort | access_error;
      end
    end
  end

  // ready flops
  // they take the first reset stage, which follows the core reset too, so no
  // access is taken while the logic behind it is in reset
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      write_ready <= 1'b0;
      read_ready <= 1'b0;
    end else begin
      write_ready <= accept & s_axi_awvalid & s_axi_wvalid;
      read_ready <= accept & s_axi_arvalid & ~(s_axi_awvalid & s_axi_wvalid);
    end
  end

  // response flops
  // a valid may fall before its handshake only on this side's own reset, so
  // these hold an offered response through a core reset, and raise a new one
  // only while the core is up
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s_axi_bvalid <= 1'b0;
      s_axi_rvalid <= 1'b0;
    end else begin
      s_axi_bvalid <= write_answer_next & (s_axi_bvalid | (up & core_up));
      s_axi_rvalid <= read_answer_next & (s_axi_rvalid | (up & core_up));
    end
  end

  assign s_axi_awready = write_ready;
  assign s_axi_wready = write_ready;
  assign s_axi_arready = read_ready;
  assign s_axi_bresp = {answer_error, 1'b0};
  assign s_axi_rresp = {answer_error, 1'b0};
  assign s_axi_rdata = answer_rdata;

  // access register
  logic access_clk;

  clock_gate u_access_gate (
    .clk        (clk),
    .enable     (write_ready | read_ready),
    .test_enable(test_en),
    .gated_clk  (access_clk)
  );

  always_ff @(posedge access_clk) begin
    access_write <= write_ready;
    access_address <= write_ready ? s_axi_awaddr[11:2] : s_axi_araddr[11:2];
    access_wdata <= s_axi_wdata;
    access_wstrb <= s_axi_wstrb;
  end

  // read answer
  logic rdata_clk;

  clock_gate u_rdata_gate (
    .clk        (clk),
    .enable     ((answer | abort) & ~access_write),
    .test_enable(test_en),
    .gated_clk  (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    answer_rdata <= abort ? 32'd0 : access_rdata;
  end

endmodule
