// Value changes of das_band copy 0 (or of every copy) and of the top's own nets under the locked testbench
`timescale 1ns/1ps

module dump_probe;

  das_top_tb bench ();

  string path = "band0.vcd";

  initial begin
    void'($value$plusargs("dump=%s", path));
    $dumpfile(path);
    $dumpvars(0, bench.dut.u_band0);
    if ($test$plusargs("all_copies")) begin
      $dumpvars(0, bench.dut.u_band1);
      $dumpvars(0, bench.dut.u_band2);
      $dumpvars(0, bench.dut.u_band3);
    end
    $dumpvars(1, bench.dut);
  end

endmodule
