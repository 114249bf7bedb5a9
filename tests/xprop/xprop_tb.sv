// Four-state run of the top-level testbench: control outputs of das_top and of every copy never unknown after reset
`timescale 1ns/1ps

module xprop_tb;

  das_top_tb bench ();

  int unknown = 0;
  int samples = 0;

  function automatic void report(string name, logic [143:0] value, logic [143:0] mask);
    unknown++;
    if (unknown <= 20) $display("XPROP t=%0.3fns %s unknown: %h (checked bits %h)", $realtime, name, value & mask, mask);
  endfunction

  // control bits of the lanes: valid and first of each reference lane, valid, first, dok and xok of each result lane
  function automatic logic [71:0] reference_control(int lanes);
    logic [71:0] mask;
    mask = '0;
    for (int lane = 0; lane < lanes; lane++) mask[18 * lane + 16 +: 2] = 2'b11;
    return mask;
  endfunction

  function automatic logic [143:0] result_control(int lanes);
    logic [143:0] mask;
    mask = '0;
    for (int lane = 0; lane < lanes; lane++) mask[36 * lane + 32 +: 4] = 4'b1111;
    return mask;
  endfunction

  // In a netlist the chains end on registers, some of them without reset, so the scan outputs
  // are left out there. They carry nothing in functional use, and the scan shift run tests them.
  bit scan_outputs = !$test$plusargs("netlist");

  task automatic check(string name, logic [143:0] value, logic [143:0] mask);
    if ($isunknown(value & mask)) report(name, value, mask);
  endtask

  `define CHECK_BAND(k) \
    check(`"u_band``k``.clk_w, ring_clk_w, rst_n_w, ring_rst_n_w, scan_en_w, scan_mode_w`", \
          {bench.dut.u_band``k``.clk_w, bench.dut.u_band``k``.ring_clk_w, bench.dut.u_band``k``.rst_n_w, \
           bench.dut.u_band``k``.ring_rst_n_w, bench.dut.u_band``k``.scan_en_w, bench.dut.u_band``k``.scan_mode_w}, 6'h3F); \
    check(`"u_band``k``.lch_w`", bench.dut.u_band``k``.lch_w, 4'hF); \
    check(`"u_band``k``.ref_w`", bench.dut.u_band``k``.ref_w, reference_control(4)); \
    check(`"u_band``k``.res_e`", bench.dut.u_band``k``.res_e, result_control(4)); \
    if (scan_outputs) check(`"u_band``k``.scan_e`", bench.dut.u_band``k``.scan_e, 8'hFF); \
    check(`"u_band``k``.scanft_w`", bench.dut.u_band``k``.scanft_w, 8'hFF); \
    if (bench.dut.u_band``k``.res_e[35] === 1'b1) check(`"u_band``k``.res_e lane 0 data`", bench.dut.u_band``k``.res_e, 36'hF_FFFF_FFFF); \
    if (bench.dut.u_band``k``.ref_w[17] === 1'b1) check(`"u_band``k``.ref_w lane 0 data`", bench.dut.u_band``k``.ref_w, 18'h3_FFFF);

  `define CHECK_BAND_RING(k) \
    check(`"u_band``k``.ring_e`", bench.dut.u_band``k``.ring_e, 8'hFF); \
    check(`"u_band``k``.ringft_w`", bench.dut.u_band``k``.ringft_w, 8'hFF);

  // core domain, from the first edges of the initial reset on
  always @(negedge bench.clk) begin
    if (bench.judging) begin
      samples++;
      check("launch_strobe", bench.launch_strobe, 4'hF);
      check("out_valid", bench.out_valid, 1'b1);
      if (scan_outputs) check("scan_out", bench.scan_out, 8'hFF);
      if (bench.out_valid === 1'b1) check("out_phase, out_bin, out_band", {bench.out_phase, bench.out_bin, bench.out_band}, '1);
      `CHECK_BAND(0)
      `CHECK_BAND(1)
      `CHECK_BAND(2)
      `CHECK_BAND(3)
    end
  end

  // ring domain
  always @(negedge bench.ring_clk) begin
    if (bench.judging) begin
      check("ring_out", bench.ring_out, 8'hFF);
      `CHECK_BAND_RING(0)
      `CHECK_BAND_RING(1)
      `CHECK_BAND_RING(2)
      `CHECK_BAND_RING(3)
    end
  end

  final begin
    if (samples == 0) $error("XPROP FAIL: no cycle was checked");
    else if (unknown != 0) $error("XPROP FAIL: %0d unknown control outputs in %0d cycles", unknown, samples);
    else $display("XPROP PASS: %0d cycles checked", samples);
  end

endmodule
