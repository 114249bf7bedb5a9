// Sample broadcast and reference loop latencies, measured at named registers and SRAM pins
`timescale 1ns/1ps
`include "probes.svh"

module latency_tb;

  localparam int MAX_DELAY = 8;
`ifdef DAS_4K
  localparam int BANK_WORDS = 1024;
`else
  localparam int BANK_WORDS = 512;
`endif
  localparam int BINS = 4 * BANK_WORDS;
  localparam int BROADCAST_LIMIT = 4;
  localparam int LOOP_LIMIT = 10;

  das_top_tb bench ();

  int cyc = 0;
  int errors = 0;
  always @(posedge bench.clk) cyc <= cyc + 1;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) $display("LATENCY ERROR t=%0.3fns: %s", $realtime, message);
  endfunction

  // Sample broadcast: the delay at which each copy's input register repeats the capture register
  logic [23:0] capture_history [0:MAX_DELAY];
  int mismatches [4][0:MAX_DELAY];
  int compared = 0;
  int changed = 0;
  int quiet = 0;

  initial begin
    for (int k = 0; k < 4; k++) for (int d = 0; d <= MAX_DELAY; d++) mismatches[k][d] = 0;
    for (int d = 0; d <= MAX_DELAY; d++) capture_history[d] = '0;
  end

  always @(negedge bench.clk) begin
    logic [23:0] inputs [4];
    inputs[0] = `PROBE_INPUT(0);
    inputs[1] = `PROBE_INPUT(1);
    inputs[2] = `PROBE_INPUT(2);
    inputs[3] = `PROBE_INPUT(3);
    for (int d = MAX_DELAY; d > 0; d--) capture_history[d] = capture_history[d - 1];
    capture_history[0] = `PROBE_CAPTURE;
    quiet = bench.rst_n === 1'b1 ? quiet + 1 : 0;
    if (quiet > MAX_DELAY + 2) begin
      compared++;
      if (capture_history[0] !== capture_history[1]) changed++;
      for (int k = 0; k < 4; k++)
        for (int d = 0; d <= MAX_DELAY; d++)
          if (inputs[k] !== capture_history[d]) mismatches[k][d]++;
    end
  end

  // Reference loop: band k reads bin b, band k+1 writes the reference of bin b
  int pending [4][0:BINS-1];
  int loop_count = 0;
  int loop_min = 1000;
  int loop_max = 0;
  int loop_histogram [0:15];
  int loop_pair_max [4] = '{0, 0, 0, 0};
  int loop_pair_count [4] = '{0, 0, 0, 0};
  int bin0_count = 0;
  int read_count = 0;

  initial begin
    for (int k = 0; k < 4; k++) for (int b = 0; b < BINS; b++) pending[k][b] = -1;
    for (int i = 0; i < 16; i++) loop_histogram[i] = 0;
  end

  task automatic sram_read(int k, int b, int edge_number);
    int upstream;
    upstream = (k + 3) % 4;
    read_count++;
    if (pending[upstream][b] >= 0)
      fail($sformatf("band %0d reads bin %0d at edge %0d before the reference of band %0d's read at edge %0d is written",
                     k, b, edge_number, upstream, pending[upstream][b]));
    if (pending[k][b] >= 0)
      fail($sformatf("band %0d read bin %0d at edge %0d and band %0d never took its reference", k, b, pending[k][b],
                     (k + 1) % 4));
    pending[k][b] = edge_number;
  endtask

  task automatic reference_write(int k, int b, int edge_number);
    int upstream;
    int delay;
    upstream = (k + 3) % 4;
    if (pending[upstream][b] < 0) begin
      fail($sformatf("band %0d writes the reference of bin %0d at edge %0d with no read of it in band %0d",
                     k, b, edge_number, upstream));
      return;
    end
    delay = edge_number - pending[upstream][b];
    pending[upstream][b] = -1;
    loop_count++;
    if (b == 0) bin0_count++;
    if (delay < loop_min) loop_min = delay;
    if (delay > loop_max) loop_max = delay;
    if (delay > loop_pair_max[upstream]) loop_pair_max[upstream] = delay;
    loop_pair_count[upstream]++;
    loop_histogram[delay > 15 ? 15 : delay]++;
    if (delay > LOOP_LIMIT)
      fail($sformatf("band %0d bin %0d: read at edge %0d, reference written into band %0d at edge %0d, %0d cycles",
                     upstream, b, edge_number - delay, k, edge_number, delay));
  endtask

  // The pins seen at a falling edge are taken by the macro at the next rising edge
  `define SRAM_EVENTS(k, bank) \
    if (`PROBE_SRAM(k, bank).A_MEN === 1'b1 && `PROBE_SRAM(k, bank).A_REN === 1'b1 && `PROBE_SRAM(k, bank).A_WEN === 1'b0) \
      sram_read(k, bank * BANK_WORDS + int'(`PROBE_SRAM(k, bank).A_ADDR), cyc + 1); \
    if (`PROBE_SRAM(k, bank).A_MEN === 1'b1 && `PROBE_SRAM(k, bank).A_WEN === 1'b1 && `PROBE_SRAM(k, bank).A_BM[15:0] !== 16'h0 \
        && `PROBE_SRAM(k, bank).A_BM[31:16] === 16'h0) \
      reference_write(k, bank * BANK_WORDS + int'(`PROBE_SRAM(k, bank).A_ADDR), cyc + 1);

  `define BAND_EVENTS(k) \
    `SRAM_EVENTS(k, 0) \
    `SRAM_EVENTS(k, 1) \
    `SRAM_EVENTS(k, 2) \
    `SRAM_EVENTS(k, 3)

  always @(negedge bench.clk) begin
    if (bench.rst_n !== 1'b1) begin
      for (int k = 0; k < 4; k++) for (int b = 0; b < BINS; b++) pending[k][b] = -1;
    end else begin
      `BAND_EVENTS(0)
      `BAND_EVENTS(1)
      `BAND_EVENTS(2)
      `BAND_EVENTS(3)
    end
  end

  final begin
    int broadcast [4];
    string line;

    // broadcast delay per copy: the one delay that never mismatches
    for (int k = 0; k < 4; k++) begin
      broadcast[k] = -1;
      for (int d = 0; d <= MAX_DELAY; d++)
        if (mismatches[k][d] == 0) broadcast[k] = broadcast[k] < 0 ? d : -2;
    end
    $display("LATENCY sample broadcast: %0d cycles compared, %0d with a new pair; delays %0d/%0d/%0d/%0d (bands 0 to 3)",
             compared, changed, broadcast[0], broadcast[1], broadcast[2], broadcast[3]);
    if (compared < 1000 || changed * 10 < compared * 9) fail("too few changing pairs to measure the sample broadcast");
    for (int k = 0; k < 4; k++) begin
      if (broadcast[k] < 0) fail($sformatf("band %0d: no single delay from the capture register to its input register", k));
      else if (broadcast[k] > BROADCAST_LIMIT) fail($sformatf("band %0d: sample broadcast of %0d cycles", k, broadcast[k]));
      if (broadcast[k] != broadcast[0]) fail("sample broadcast differs between copies");
    end

    // every read answered, apart from those of the last cycles
    for (int k = 0; k < 4; k++)
      for (int b = 0; b < BINS; b++)
        if (pending[k][b] >= 0 && pending[k][b] < cyc - LOOP_LIMIT)
          fail($sformatf("band %0d bin %0d read at edge %0d: no reference written into band %0d", k, b, pending[k][b],
                         (k + 1) % 4));
    line = "";
    for (int i = 0; i < 16; i++) if (loop_histogram[i] != 0) line = {line, $sformatf(" %0d:%0d", i, loop_histogram[i])};
    $display("LATENCY reference loop: %0d reads, %0d loops (%0d of bin 0), %0d to %0d cycles, histogram%s",
             read_count, loop_count, bin0_count, loop_min, loop_max, line);
    for (int k = 0; k < 4; k++)
      $display("LATENCY reference loop band %0d to band %0d: %0d loops, at most %0d cycles", k, (k + 1) % 4,
               loop_pair_count[k], loop_pair_max[k]);
    for (int k = 0; k < 4; k++) if (loop_pair_count[k] == 0) fail($sformatf("no loop from band %0d measured", k));
    if (bin0_count < 4) fail("bin 0 not measured in every band pair");

    if (errors == 0) $display("LATENCY PASS");
    else $error("LATENCY FAIL: %0d errors", errors);
  end

endmodule
