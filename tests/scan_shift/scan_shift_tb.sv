// Scan shift through the 8 chains of a partition or top netlist of either product
`timescale 1ns/1ps

// The level under test, a partition or with SCAN_TOP a top (das_band_4k, das_top_4k)
`ifndef SCAN_DUT
`ifdef SCAN_TOP
`define SCAN_DUT das_top
`else
`define SCAN_DUT das_band
`endif
`endif

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int PATTERN = 96;
  localparam int TAIL = 16;
  localparam real PERIOD = 40.0;

  logic clk = 1'b0;
  wire ring_clk;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic scan_en = 1'b1;
  logic scan_mode = 1'b1;
  logic [CHAINS-1:0] scan_input = '0;
  wire [CHAINS-1:0] scan_output;

  // Both clocks shift at 25 MHz and in phase, since no chain mixes them
  always #(PERIOD / 2) clk = ~clk;
  assign ring_clk = clk;

`ifdef SCAN_TOP
  `SCAN_DUT dut (
    .clk           (clk),
    .ring_clk      (ring_clk),
    .rst_n         (rst_n),
    .ring_rst_n    (ring_rst_n),
    .adc_s0        (12'd0),
    .adc_s1        (12'd0),
    .launch_strobe (),
    .out_valid     (),
    .out_phase     (),
    .out_bin       (),
    .out_band      (),
    .ring_in       (8'd0),
    .ring_out      (),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_input),
    .scan_out      (scan_output)
  );
`else
  `SCAN_DUT dut (
    .clk          (clk),
    .ring_clk     (ring_clk),
    .rst_n        (rst_n),
    .ring_rst_n   (ring_rst_n),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .clk_w        (),
    .ring_clk_w   (),
    .rst_n_w      (),
    .ring_rst_n_w (),
    .scan_en_w    (),
    .scan_mode_w  (),
    .smp_e        (24'd0),
    .smp_w        (),
    .lch_e        (4'd0),
    .lch_w        (),
    .ref_e        (72'd0),
    .ref_w        (),
    .res_w        (108'd0),
    .res_e        (),
    .ringft_e     (8'd0),
    .ringft_w     (),
    .ring_w       (8'd0),
    .ring_e       (),
    .scanft_e     (8'd0),
    .scanft_w     (),
    .scan_w       (scan_input),
    .scan_e       (scan_output)
  );
`endif

  // Patterns
  // Bit 0 is a one that marks the head, and every chain gets its own pseudo-random
  // rest, so that swapped or shorted chains show as mismatches.
  logic [PATTERN-1:0] pattern [CHAINS];

  initial begin
    for (int c = 0; c < CHAINS; c++) begin
      logic [15:0] lfsr;
      lfsr = 16'hACE1 ^ (16'h1111 * (c + 1));
      pattern[c][0] = 1'b1;
      for (int i = 1; i < PATTERN; i++) begin
        lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
        pattern[c][i] = lfsr[0];
      end
    end
  end

  int flops;
  int length [CHAINS];
  int mismatches [CHAINS];
  bit done [CHAINS];
  int errors = 0;

  function automatic int found_total();
    int total = 0;
    for (int c = 0; c < CHAINS; c++) if (length[c] >= 0) total += length[c];
    return total;
  endfunction

  // A chain still without its head can hold at most the flops that the others leave
  function automatic int bound();
    int open = 0;
    for (int c = 0; c < CHAINS; c++) if (length[c] < 0) open++;
    return open == 1 ? flops - found_total() : flops;
  endfunction

  initial begin
    int cycle;
    bit finished;

    if (!$value$plusargs("flops=%d", flops) || flops <= 0) begin
      $display("SCAN FAIL: the flop count of the netlist is missing (+flops=N)");
      $finish;
    end
    for (int c = 0; c < CHAINS; c++) begin
      length[c] = -1;
      mismatches[c] = 0;
      done[c] = 1'b0;
    end

    // Reset reaches every flop through the synchronizer bypass
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (2) @(negedge clk);

    // Shift
    // At falling edge n the chain outputs show what was driven at edge n - length,
    // and the next input bit is driven.
    cycle = 0;
    finished = 1'b0;
    while (!finished) begin
      @(negedge clk);
      for (int c = 0; c < CHAINS; c++) begin
        logic observed;
        observed = scan_output[c];
        if (length[c] < 0) begin
          if (observed === 1'b1) length[c] = cycle;
        end
        if (length[c] >= 0 && !done[c]) begin
          int offset;
          logic expected;
          offset = cycle - length[c];
          expected = offset < PATTERN ? pattern[c][offset] : 1'b0;
          if (observed !== expected) begin
            mismatches[c]++;
            if (mismatches[c] <= 5)
              $display("SCAN ERROR chain %0d: bit %0d of the pattern came out as %b, expected %b",
                       c, offset, observed, expected);
          end
          if (offset == PATTERN + TAIL - 1) done[c] = 1'b1;
        end
      end

      finished = 1'b1;
      for (int c = 0; c < CHAINS; c++) begin
        if (!done[c] && length[c] < 0 && cycle > bound()) begin
          $display("SCAN ERROR chain %0d: no head at the output after %0d shifts, output %b",
                   c, cycle, scan_output[c]);
          done[c] = 1'b1;
        end
        if (!done[c]) finished = 1'b0;
      end

      for (int c = 0; c < CHAINS; c++)
        scan_input[c] = cycle < PATTERN ? pattern[c][cycle] : 1'b0;
      cycle++;
    end

    // Verdict
    for (int c = 0; c < CHAINS; c++) begin
      if (length[c] < 0) begin
        $display("SCAN chain %0d: broken, no pattern came out", c);
        errors++;
      end else if (mismatches[c] > 0) begin
        $display("SCAN chain %0d: %0d flops, %0d of %0d bits wrong", c, length[c], mismatches[c],
                 PATTERN + TAIL);
        errors++;
      end else begin
        $display("SCAN chain %0d: %0d flops, %0d-bit pattern intact", c, length[c], PATTERN);
      end
    end
    if (found_total() != flops) begin
      $display("SCAN ERROR: the chains hold %0d flops and the netlist has %0d scan flops",
               found_total(), flops);
      errors++;
    end
    if (errors == 0)
      $display("SCAN PASS: %0d chains, %0d flops, %0d shifts", CHAINS, found_total(), cycle);
    else
      $display("SCAN FAIL: %0d errors", errors);
    $finish;
  end

endmodule
