// Every output port of das_top and of its four das_band copies, written once a clock for the release comparison
`timescale 1ns/1ps

module compare_probe;

  das_top_tb bench ();

  string path = "outputs.txt";
  int file;
  int clock = 0;

  `define COPY_LINE(copy, index) \
    $fwrite(file, "band %0d %0d %h %h %h %h %h %h %h %h %b %b %b %b %b %b\n", clock, index, \
            copy.res_e, copy.ref_w, copy.lch_w, copy.smp_w, copy.ring_e, copy.ringft_w, copy.scanft_w, \
            copy.scan_e, copy.clk_w, copy.ring_clk_w, copy.rst_n_w, copy.ring_rst_n_w, copy.scan_en_w, \
            copy.scan_mode_w)

  // Column names, one line for each kind of line that follows
  initial begin
    void'($value$plusargs("outputs=%s", path));
    file = $fopen(path, "w");
    if (file == 0) $fatal(1, "cannot write %s", path);
    $fwrite(file, "ports band clock copy res_e ref_w lch_w smp_w ring_e ringft_w scanft_w scan_e clk_w ring_clk_w ");
    $fwrite(file, "rst_n_w ring_rst_n_w scan_en_w scan_mode_w\n");
    $fwrite(file, "ports top clock launch_strobe out_valid out_phase out_bin out_band ring_out scan_out\n");
  end

  // Taken 1 ns after the falling edge, so that the clock pass-through is read after it settles and no
  // output is read in the same time step as an edge that changes it. The ring clock's edges never fall
  // on that instant at the comparison's 8.000 ns period, so ring_out is read the same way.
  always @(negedge bench.clk) begin
    #1;
    `COPY_LINE(bench.dut.u_band0, 0);
    `COPY_LINE(bench.dut.u_band1, 1);
    `COPY_LINE(bench.dut.u_band2, 2);
    `COPY_LINE(bench.dut.u_band3, 3);
    $fwrite(file, "top %0d %h %b %h %h %h %h %h\n", clock, bench.dut.launch_strobe, bench.dut.out_valid,
            bench.dut.out_phase, bench.dut.out_bin, bench.dut.out_band, bench.dut.ring_out, bench.dut.scan_out);
    clock++;
  end

  final $fclose(file);

endmodule
