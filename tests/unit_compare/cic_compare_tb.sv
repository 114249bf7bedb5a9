// Clock-by-clock comparison of band_cic with release 2.0's unit (band_cic_release) on random
// samples and tags that keep the realignment's rules: an instant every fourth pair on a grid
// that only a restart moves, a parity (take_odd) that only a restart changes, and restarts that
// may come in close succession or fall on a pair without an instant. Samples mix uniform values
// with runs at both extremes, where the words reach their full growth, and reset pulses are drawn
// at random as well. Every output is compared after every rising edge. Scan enable stays low, as in
// functional operation, since in the RTL it only opens the comb gates.
`timescale 1ns / 1ps
module cic_compare_tb;
  import das_pkg::*;

  // Both units at release 2.0's bin width
  typedef bin_types#(11)::pair_tag_t pair_tag_t;
  typedef bin_types#(11)::dec_tag_t dec_tag_t;

  logic               clk = 1'b0;
  logic               rst_n = 1'b0;
  logic               scan_en = 1'b0;
  logic signed [11:0] i0, q0, i1, q1;
  pair_tag_t          tag_in;

  logic               valid_dut, valid_ref;
  logic signed [17:0] i_dut, i_ref, q_dut, q_ref;
  dec_tag_t           tag_dut, tag_ref;

  band_cic dut (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en), .i0(i0), .q0(q0), .i1(i1), .q1(q1),
    .tag_in(tag_in), .dec_valid(valid_dut), .dec_i(i_dut), .dec_q(q_dut), .dec_tag(tag_dut)
  );

  band_cic_release ref_unit (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en), .i0(i0), .q0(q0), .i1(i1), .q1(q1),
    .tag_in(tag_in), .dec_valid(valid_ref), .dec_i(i_ref), .dec_q(q_ref), .dec_tag(tag_ref)
  );

  always #5 clk = ~clk;

  int unsigned clocks;
  int unsigned seed;
  int unsigned mismatches = 0;
  int unsigned instants = 0;
  int unsigned restarts = 0;
  int unsigned odd_instants = 0;
  int unsigned close_pairs = 0;
  int unsigned resets = 0;
  logic [1:0]  grid = 2'd0;
  logic        parity = 1'b0;
  int          mode = 0;
  int          mode_left = 0;
  int          since_restart = 1000;
  logic        last_take = 1'b0;

  function automatic logic signed [11:0] draw_sample();
    case (mode)
      0: return 12'($urandom);
      1: return 12'sd2047;
      2: return -12'sd2048;
      3: return ($urandom_range(1) == 0) ? 12'sd2047 : -12'sd2048;
      default: return 12'($signed($urandom_range(15)) - 8);
    endcase
  endfunction

  task automatic drive();
    logic restart;
    logic [1:0] grid_next;
    if (mode_left == 0) begin
      mode = $urandom_range(4);
      mode_left = $urandom_range(2000, 1);
    end
    mode_left--;
    i0 = draw_sample();
    q0 = draw_sample();
    i1 = draw_sample();
    q1 = draw_sample();
    // Restarts: rare, sometimes a second one a few pairs after the first
    restart = ($urandom_range(399) == 0) || (since_restart < 6 && $urandom_range(9) == 0);
    if (restart) begin
      grid_next = 2'($urandom);
      parity = 1'($urandom);
      since_restart = 0;
      restarts++;
    end else begin
      grid_next = grid + 2'd1;
      since_restart++;
    end
    grid = grid_next;
    tag_in = pair_tag_t'($urandom);
    tag_in.restart = restart;
    tag_in.take = grid_next == 2'd0;
    tag_in.take_odd = parity;
    if (tag_in.take) begin
      instants++;
      if (parity) odd_instants++;
    end
  endtask

  initial begin
    if (!$value$plusargs("clocks=%d", clocks)) clocks = 1000000;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    drive();
    repeat (3) @(posedge clk);
    #1 rst_n = 1'b1;
    for (int unsigned n = 0; n < clocks; n++) begin
      @(posedge clk);
      #1;
      if ({valid_dut, i_dut, q_dut, tag_dut} !== {valid_ref, i_ref, q_ref, tag_ref}) begin
        mismatches++;
        if (mismatches <= 10)
          $display("MISMATCH clock %0d (since restart %0d, mode %0d, scan_en %b): valid %b/%b i %0d/%0d q %0d/%0d tag %h/%h", n, since_restart, mode, scan_en, valid_dut, valid_ref,
                   i_dut, i_ref, q_dut, q_ref, tag_dut, tag_ref);
      end
      // Instants in consecutive pairs, where the second output waits a clock
      if (tag_in.take && last_take) close_pairs++;
      last_take = tag_in.take;
      // A reset pulse now and then, released between edges
      if ($urandom_range(99999) == 0) begin
        resets++;
        #2 rst_n = 1'b0;
        #1 rst_n = 1'b1;
      end
      drive();
    end
    $display("cic compare: %0d clocks, %0d instants (%0d odd, %0d in consecutive pairs), %0d restarts, %0d resets, %0d mismatches",
             clocks, instants, odd_instants, close_pairs, restarts, resets, mismatches);
    if (mismatches == 0 && instants > 0 && odd_instants > 0 && restarts > 0 && close_pairs > 0 && resets > 0)
      $display("UNIT COMPARE PASS");
    else
      $display("UNIT COMPARE FAIL");
    $finish;
  end
endmodule
