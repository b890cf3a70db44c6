module power_dump;

  binner_tb bench ();

  initial begin
    string file;
    if (!$value$plusargs("vcd=%s", file)) begin
      file = "power.vcd";
    end
    $dumpfile(file);
    $dumpvars(1, bench.dut);
  end

endmodule
