module warp_tb;
  import binner_pkg::*;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        test_en = 1'b0;
  logic        in_valid = 1'b0;
  logic [15:0] in_coord;
  logic        in_eye;
  logic        out_valid;
  logic [15:0] out_coord;
  logic        cfg_valid = 1'b0;
  logic        cfg_write;
  logic        cfg_table;
  logic [5:0]  cfg_addr;
  logic [27:0] cfg_wdata;
  logic [3:0]  cfg_wstrb;
  logic        cfg_done;
  logic [27:0] cfg_rdata;

  warp dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .test_en  (test_en),
    .in_valid (in_valid),
    .in_coord (in_coord),
    .in_eye   (in_eye),
    .out_valid(out_valid),
    .out_coord(out_coord),
    .cfg_valid(cfg_valid),
    .cfg_write(cfg_write),
    .cfg_table(cfg_table),
    .cfg_addr (cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_wstrb(cfg_wstrb),
    .cfg_done (cfg_done),
    .cfg_rdata(cfg_rdata)
  );

  always #0.5 clk = ~clk;

  // expected outputs, delayed by the stated latency
  logic [15:0] in_expected;
  logic [WARP_LATENCY-1:0] expected_valid = '0;
  logic [WARP_LATENCY-1:0][15:0] expected_coord;

  always @(posedge clk) begin
    expected_valid <= {expected_valid[WARP_LATENCY-2:0], in_valid};
    expected_coord <= {expected_coord[WARP_LATENCY-2:0], in_expected};
  end

  int errors = 0;
  int vertices = 0;
  int checked = 0;
  int accesses = 0;
  int table_accesses = 0;
  int memory_cycles = 0;

  // outputs and table enable, sampled mid-cycle
  always @(negedge clk) begin
    if (rst_n) begin
      if (out_valid !== expected_valid[WARP_LATENCY-1]) begin
        $display("ERROR %0t: out_valid %b, expected %b", $time, out_valid, expected_valid[WARP_LATENCY-1]);
        errors++;
      end else if (out_valid && out_coord !== expected_coord[WARP_LATENCY-1]) begin
        $display("ERROR %0t: out_coord %h, expected %h", $time, out_coord, expected_coord[WARP_LATENCY-1]);
        errors++;
      end
      if (out_valid === 1'b1) begin
        checked++;
      end
      if (dut.u_table.enable !== 1'b0) begin
        memory_cycles++;
      end
    end
  end

  task automatic cycle();
    @(negedge clk);
  endtask

  task automatic idle();
    in_valid = 1'b0;
    in_coord = 'x;
    in_eye = 1'bx;
  endtask

  // one access on the configuration port, the request either held until
  // cfg_done or given for one cycle
  task automatic access(input logic write, input logic table_select, input logic [5:0] address,
                        input logic [27:0] data, input logic [3:0] strobe, output logic [27:0] read_data);
    int waited;
    bit hold;

    hold = 1'($urandom_range(1));
    cfg_valid = 1'b1;
    cfg_write = write;
    cfg_table = table_select;
    cfg_addr = address;
    cfg_wdata = data;
    cfg_wstrb = strobe;
    waited = 0;
    do begin
      cycle();
      if (!hold) begin
        cfg_valid = 1'b0;
        cfg_write = 1'bx;
        cfg_table = 1'bx;
        cfg_addr = 'x;
        cfg_wdata = 'x;
        cfg_wstrb = 'x;
      end
      waited++;
      if (waited > 8) begin
        $fatal(1, "no cfg_done for access to %h", address);
      end
    end while (cfg_done !== 1'b1);
    read_data = cfg_rdata;
    cfg_valid = 1'b0;
    cycle();
    if (cfg_done !== 1'b0) begin
      $display("ERROR %0t: cfg_done longer than one cycle", $time);
      errors++;
    end
    accesses++;
    if (table_select) begin
      table_accesses++;
    end
  endtask

  string       path;
  string       command;
  int          file;
  int          count;
  logic [27:0] field [4];
  logic [27:0] read_data;

  initial begin
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "give +vectors=FILE");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    idle();
    repeat (4) cycle();
    rst_n = 1'b1;
    cycle();

    forever begin
      count = $fscanf(file, "%s", command);
      if (count != 1 || command == "E") begin
        break;
      end
      if (command != "V") begin
        idle();
      end
      case (command)
        "V": begin
          count = $fscanf(file, "%h %h %h", field[0], field[1], field[2]);
          in_valid = 1'b1;
          in_eye = field[0][0];
          in_coord = field[1][15:0];
          in_expected = field[2][15:0];
          vertices++;
          cycle();
        end
        "I": begin
          count = $fscanf(file, "%h", field[0]);
          repeat (int'(field[0])) cycle();
        end
        "W", "R": begin
          count = $fscanf(file, "%h %h %h", field[0], field[1], field[2]);
          if (command == "W") begin
            count = $fscanf(file, "%h", field[3]);
          end
          repeat (WARP_LATENCY + 1) cycle();
          access(command == "W", field[0][0], field[1][5:0], field[2], field[3][3:0], read_data);
          if (command == "R" && read_data !== field[2]) begin
            $display("ERROR %0t: read %0d:%h gave %h, expected %h", $time, field[0][0], field[1][5:0],
                     read_data, field[2]);
            errors++;
          end
        end
        default: begin
          $fatal(1, "unknown command %s", command);
        end
      endcase
    end
    idle();
    repeat (WARP_LATENCY + 2) cycle();

    if (checked != vertices) begin
      $display("ERROR: %0d vertices sent, %0d checked", vertices, checked);
      errors++;
    end
    if (memory_cycles != vertices + table_accesses) begin
      $display("ERROR: table enabled for %0d cycles, %0d needed", memory_cycles, vertices + table_accesses);
      errors++;
    end
    if (errors != 0) begin
      $fatal(1, "FAIL warp: %0d errors", errors);
    end
    $display("PASS warp: %0d vertices, %0d configuration accesses", vertices, accesses);
    $finish;
  end

endmodule
