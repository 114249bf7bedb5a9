// Pins and outputs of the top and its four copies, once a clock of each domain, for the comparison of the products
`timescale 1ns/1ps

module derivative_probe;

  das_top_tb bench ();

  string core_path = "core.txt";
  string ring_path = "ring.txt";
  int core_file;
  int ring_file;
  int clock = 0;
  int ring_clock = 0;
  logic [2:0] pins_at_edge = '0;
  logic fell = 1'b0;
  logic fell_before_edge = 1'b0;

  `define CORE_COPY_LINE(copy, index) \
    $fwrite(core_file, "band %0d %0d %h %h %h %h %h %h %b %b %b %b\n", clock, index, copy.res_e, copy.ref_w, \
            copy.lch_w, copy.smp_w, copy.scanft_w, copy.scan_e, copy.clk_w, copy.rst_n_w, copy.scan_en_w, \
            copy.scan_mode_w)

  `define RING_COPY_LINE(copy, index) \
    $fwrite(ring_file, "ring_band %0d %0d %h %h %b %b\n", ring_clock, index, copy.ring_e, copy.ringft_w, \
            copy.ring_clk_w, copy.ring_rst_n_w)

  // Column names, one line for each kind of line that follows
  initial begin
    void'($value$plusargs("core=%s", core_path));
    void'($value$plusargs("ring=%s", ring_path));
    core_file = $fopen(core_path, "w");
    ring_file = $fopen(ring_path, "w");
    if (core_file == 0) $fatal(1, "cannot write %s", core_path);
    if (ring_file == 0) $fatal(1, "cannot write %s", ring_path);
    $fwrite(core_file, "ports pins clock rst_n scan_mode scan_en edge_rst_n edge_scan_mode edge_scan_en ");
    $fwrite(core_file, "fell_rst_n\n");
    $fwrite(core_file, "ports band clock copy res_e ref_w lch_w smp_w scanft_w scan_e clk_w rst_n_w scan_en_w ");
    $fwrite(core_file, "scan_mode_w\n");
    $fwrite(core_file, "ports top clock launch_strobe out_valid out_phase out_bin out_band scan_out\n");
    $fwrite(ring_file, "ports ring_pins clock ring_in ring_rst_n\n");
    $fwrite(ring_file, "ports ring_band clock copy ring_e ringft_w ring_clk_w ring_rst_n_w\n");
    $fwrite(ring_file, "ports ring_top clock ring_out\n");
  end

  // The core's pins as its registers saw them at the last rising edge, and whether rst_n fell since the
  // edge before, which catches a pulse shorter than a clock
  always @(negedge bench.rst_n) fell = 1'b1;

  always @(posedge bench.clk) begin
    pins_at_edge = {bench.rst_n, bench.scan_mode, bench.scan_en};
    fell_before_edge = fell;
    fell = 1'b0;
  end

  // Core side 1 ns after the falling edge of clk, as in the release comparison
  always @(negedge bench.clk) begin
    #1;
    $fwrite(core_file, "pins %0d %b %b %b %b %b %b %b\n", clock, bench.rst_n, bench.scan_mode, bench.scan_en,
            pins_at_edge[2], pins_at_edge[1], pins_at_edge[0], fell_before_edge);
    `CORE_COPY_LINE(bench.dut.u_band0, 0);
    `CORE_COPY_LINE(bench.dut.u_band1, 1);
    `CORE_COPY_LINE(bench.dut.u_band2, 2);
    `CORE_COPY_LINE(bench.dut.u_band3, 3);
    $fwrite(core_file, "top %0d %h %b %h %h %h %h\n", clock, bench.dut.launch_strobe, bench.dut.out_valid,
            bench.dut.out_phase, bench.dut.out_bin, bench.dut.out_band, bench.dut.scan_out);
    clock++;
  end

  // Ring side 10 ns after the rising edge of ring_clk, clear of the bench's changes at the falling edge
  always @(posedge bench.ring_clk) begin
    #10;
    $fwrite(ring_file, "ring_pins %0d %h %b\n", ring_clock, bench.ring_in, bench.ring_rst_n);
    `RING_COPY_LINE(bench.dut.u_band0, 0);
    `RING_COPY_LINE(bench.dut.u_band1, 1);
    `RING_COPY_LINE(bench.dut.u_band2, 2);
    `RING_COPY_LINE(bench.dut.u_band3, 3);
    $fwrite(ring_file, "ring_top %0d %h\n", ring_clock, bench.dut.ring_out);
    ring_clock++;
  end

  final begin
    $fclose(core_file);
    $fclose(ring_file);
  end

endmodule
