// Fifth-order CIC decimator for I and Q, two samples in per clock. A first stage forms the
// response (1 + z^-1)^5 of the sample stream at one sample of each pair, the one on the grid's
// parity, so that the five integrators that follow add one 17-bit sample a clock, not two. Their
// differences over four pairs give the same response as five integrators of single samples and
// their combs over eight samples, in the same modular words. The integrator stages are skewed by
// one register each, with the pair's tag beside the data. The tag marks the decimation instant,
// where the last integrator's word enters the five combs (two, two and one per clock), and a
// restart zeroes every stage's history and the first stage's earlier samples.
// Between instants the combs' input is held at zero, so that combs 1 and 2 do not follow the
// integrators in every clock.
module band_cic
  import das_pkg::*;
#(
  parameter int BIN_W = 11
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic signed [11:0] i0,
  input  logic signed [11:0] q0,
  input  logic signed [11:0] i1,
  input  logic signed [11:0] q1,
  input  bin_types#(BIN_W)::pair_tag_t tag_in,
  output logic               dec_valid,
  output logic signed [17:0] dec_i,
  output logic signed [17:0] dec_q,
  output bin_types#(BIN_W)::dec_tag_t dec_tag
);

  localparam int STAGES = 5;
  localparam int WIDTH = 27;
  localparam int FIRST_WIDTH = 17;

  typedef logic signed [WIDTH-1:0] word_t;
  typedef logic signed [11:0] sample_t;
  typedef logic signed [FIRST_WIDTH-1:0] first_t;

  // First stage, channel 0 is I and channel 1 is Q
  // The last three pairs' samples are kept, the oldest pair's odd sample only. The grid's
  // parity (take_odd) changes only at a restart, where the earlier samples count as zero.
  // On the odd sample 2p+1 of pair p the six taps are o(p), e(p), o(p-1), e(p-1), o(p-2),
  // e(p-2), and on the even sample 2p they are e(p), o(p-1), e(p-1), o(p-2), e(p-2), o(p-3).
  sample_t even_in [2];
  sample_t odd_in [2];
  sample_t even_1 [2];
  sample_t odd_1 [2];
  sample_t even_2 [2];
  sample_t odd_2 [2];
  sample_t odd_3 [2];
  sample_t past_even_1 [2];
  sample_t past_odd_1 [2];
  sample_t past_even_2 [2];
  sample_t past_odd_2 [2];
  sample_t past_odd_3 [2];
  sample_t tap [2][6];
  first_t  first [2];

  assign even_in[0] = i0;
  assign even_in[1] = q0;
  assign odd_in[0] = i1;
  assign odd_in[1] = q1;

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      past_even_1[c] = tag_in.restart ? '0 : even_1[c];
      past_odd_1[c] = tag_in.restart ? '0 : odd_1[c];
      past_even_2[c] = tag_in.restart ? '0 : even_2[c];
      past_odd_2[c] = tag_in.restart ? '0 : odd_2[c];
      past_odd_3[c] = tag_in.restart ? '0 : odd_3[c];
      if (tag_in.take_odd) begin
        tap[c][0] = odd_in[c];
        tap[c][1] = even_in[c];
        tap[c][2] = past_odd_1[c];
        tap[c][3] = past_even_1[c];
        tap[c][4] = past_odd_2[c];
        tap[c][5] = past_even_2[c];
      end else begin
        tap[c][0] = even_in[c];
        tap[c][1] = past_odd_1[c];
        tap[c][2] = past_even_1[c];
        tap[c][3] = past_odd_2[c];
        tap[c][4] = past_even_2[c];
        tap[c][5] = past_odd_3[c];
      end
      // Binomial taps 1, 5, 10, 10, 5, 1, summed in symmetric pairs
      first[c] = FIRST_WIDTH'(tap[c][0]) + FIRST_WIDTH'(tap[c][5])
               + 5 * (FIRST_WIDTH'(tap[c][1]) + FIRST_WIDTH'(tap[c][4]))
               + 10 * (FIRST_WIDTH'(tap[c][2]) + FIRST_WIDTH'(tap[c][3]));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < 2; c++) begin
        even_1[c] <= '0;
        odd_1[c] <= '0;
        even_2[c] <= '0;
        odd_2[c] <= '0;
        odd_3[c] <= '0;
      end
    end else begin
      for (int c = 0; c < 2; c++) begin
        even_1[c] <= even_in[c];
        odd_1[c] <= odd_in[c];
        even_2[c] <= past_even_1[c];
        odd_2[c] <= past_odd_1[c];
        odd_3[c] <= past_odd_2[c];
      end
    end
  end

  // Integrators, one sample a clock
  word_t     stage_in [STAGES][2];
  word_t     history [STAGES][2];
  word_t     sum [STAGES][2];
  bin_types#(BIN_W)::pair_tag_t in_tag [STAGES];
  bin_types#(BIN_W)::pair_tag_t stage_tag [STAGES];

  always_comb begin
    stage_in[0][0] = WIDTH'(first[0]);
    stage_in[0][1] = WIDTH'(first[1]);
    in_tag[0] = tag_in;
    for (int s = 1; s < STAGES; s++) begin
      stage_in[s] = sum[s-1];
      in_tag[s] = stage_tag[s-1];
    end
  end

  always_comb begin
    for (int s = 0; s < STAGES; s++) begin
      for (int c = 0; c < 2; c++) begin
        history[s][c] = in_tag[s].restart ? '0 : sum[s][c];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < STAGES; s++) begin
        for (int c = 0; c < 2; c++) begin
          sum[s][c] <= '0;
        end
        stage_tag[s] <= '0;
      end
    end else begin
      for (int s = 0; s < STAGES; s++) begin
        for (int c = 0; c < 2; c++) begin
          sum[s][c] <= history[s][c] + stage_in[s][c];
        end
        stage_tag[s] <= in_tag[s];
      end
    end
  end

  // Decimation instant
  // The restart pair may hold no instant, so the restart flag waits for the next take.
  bin_types#(BIN_W)::pair_tag_t last_tag;
  logic      take;
  logic      restart_wait;
  logic      take_restart;
  bin_types#(BIN_W)::dec_tag_t take_tag;
  word_t     take_sample [2];

  assign last_tag = stage_tag[STAGES-1];
  assign take = last_tag.take;
  assign take_restart = restart_wait | last_tag.restart;

  always_comb begin
    take_tag.restart = take_restart;
    take_tag.bin_valid = last_tag.bin_valid;
    take_tag.bin = last_tag.bin;
    take_tag.pre_first = last_tag.pre_first;
    take_tag.shot_switch = last_tag.shot_switch;
  end

  // Comb input, zero between instants
  always_comb begin
    for (int c = 0; c < 2; c++) begin
      take_sample[c] = !take ? '0 : sum[STAGES-1][c];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restart_wait <= 1'b0;
    end else if (take) begin
      restart_wait <= 1'b0;
    end else if (last_tag.restart) begin
      restart_wait <= 1'b1;
    end
  end

  // Combs 1 and 2
  word_t    delay1 [2];
  word_t    delay2 [2];
  word_t    comb1 [2];
  word_t    comb2 [2];
  word_t    pair_a [2];
  logic     valid_a;
  bin_types#(BIN_W)::dec_tag_t tag_a;

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      comb1[c] = take_sample[c] - (take_restart ? '0 : delay1[c]);
      comb2[c] = comb1[c] - (take_restart ? '0 : delay2[c]);
    end
  end

  // Comb storage loads through clock gates, which cost less than a load enable on every bit
  logic clk_a;
  logic clk_b;
  logic clk_c;

  lib_clock_gate u_gate_a (
    .clk        (clk),
    .enable     (take),
    .test_enable(scan_en),
    .gated_clk  (clk_a)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_a <= 1'b0;
    end else begin
      valid_a <= take;
    end
  end

  always_ff @(posedge clk_a or negedge rst_n) begin
    if (!rst_n) begin
      tag_a <= '0;
      for (int c = 0; c < 2; c++) begin
        delay1[c] <= '0;
        delay2[c] <= '0;
        pair_a[c] <= '0;
      end
    end else begin
      tag_a <= take_tag;
      for (int c = 0; c < 2; c++) begin
        delay1[c] <= take_sample[c];
        delay2[c] <= comb1[c];
        pair_a[c] <= comb2[c];
      end
    end
  end

  // Combs 3 and 4
  word_t    delay3 [2];
  word_t    delay4 [2];
  word_t    comb3 [2];
  word_t    comb4 [2];
  word_t    pair_b [2];
  logic     valid_b;
  bin_types#(BIN_W)::dec_tag_t tag_b;

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      comb3[c] = pair_a[c] - (tag_a.restart ? '0 : delay3[c]);
      comb4[c] = comb3[c] - (tag_a.restart ? '0 : delay4[c]);
    end
  end

  lib_clock_gate u_gate_b (
    .clk        (clk),
    .enable     (valid_a),
    .test_enable(scan_en),
    .gated_clk  (clk_b)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_b <= 1'b0;
    end else begin
      valid_b <= valid_a;
    end
  end

  always_ff @(posedge clk_b or negedge rst_n) begin
    if (!rst_n) begin
      tag_b <= '0;
      for (int c = 0; c < 2; c++) begin
        delay3[c] <= '0;
        delay4[c] <= '0;
        pair_b[c] <= '0;
      end
    end else begin
      tag_b <= tag_a;
      for (int c = 0; c < 2; c++) begin
        delay3[c] <= pair_a[c];
        delay4[c] <= comb3[c];
        pair_b[c] <= comb4[c];
      end
    end
  end

  // Comb 5 and output scaling
  // Where a switch mark restarts the decimation grid, two instants can fall in consecutive clocks.
  // The second one then waits a clock in the output register, because the FIR takes a sample at
  // most every other clock.
  word_t delay5 [2];
  word_t comb5 [2];
  logic  out_wait;

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      comb5[c] = pair_b[c] - (tag_b.restart ? '0 : delay5[c]);
    end
  end

  lib_clock_gate u_gate_c (
    .clk        (clk),
    .enable     (valid_b),
    .test_enable(scan_en),
    .gated_clk  (clk_c)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dec_valid <= 1'b0;
      out_wait <= 1'b0;
    end else begin
      dec_valid <= (valid_b && !dec_valid) || out_wait;
      out_wait <= valid_b && dec_valid;
    end
  end

  always_ff @(posedge clk_c or negedge rst_n) begin
    if (!rst_n) begin
      dec_i <= '0;
      dec_q <= '0;
      dec_tag <= '0;
      for (int c = 0; c < 2; c++) begin
        delay5[c] <= '0;
      end
    end else begin
      dec_i <= comb5[0][WIDTH-1:9];
      dec_q <= comb5[1][WIDTH-1:9];
      dec_tag <= tag_b;
      for (int c = 0; c < 2; c++) begin
        delay5[c] <= pair_b[c];
      end
    end
  end

endmodule
