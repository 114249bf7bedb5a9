// Fifth-order CIC decimator for I and Q, two samples in per clock. Each integrator stage adds
// both samples of a pair in one clock, and the stages are skewed by one register each, with the
// pair's tag beside the data. The tag marks the decimation instant, where the even or odd sum
// enters the five combs (two, two and one per clock), and a restart zeroes every stage's history.
// Between instants the combs' input is held at zero, so that combs 1 and 2 do not follow the
// integrators in every clock.
module band_cic
  import das_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic signed [11:0] i0,
  input  logic signed [11:0] q0,
  input  logic signed [11:0] i1,
  input  logic signed [11:0] q1,
  input  pair_tag_t          tag_in,
  output logic               dec_valid,
  output logic signed [17:0] dec_i,
  output logic signed [17:0] dec_q,
  output dec_tag_t           dec_tag
);

  localparam int STAGES = 5;
  localparam int WIDTH = 27;

  typedef logic signed [WIDTH-1:0] word_t;

  // Integrators, channel 0 is I and channel 1 is Q
  word_t     in_even [STAGES][2];
  word_t     in_odd [STAGES][2];
  word_t     history [STAGES][2];
  word_t     next_even [STAGES][2];
  word_t     sum_even [STAGES][2];
  word_t     sum_odd [STAGES][2];
  pair_tag_t in_tag [STAGES];
  pair_tag_t stage_tag [STAGES];

  always_comb begin
    in_even[0][0] = WIDTH'(i0);
    in_even[0][1] = WIDTH'(q0);
    in_odd[0][0] = WIDTH'(i1);
    in_odd[0][1] = WIDTH'(q1);
    in_tag[0] = tag_in;
    for (int s = 1; s < STAGES; s++) begin
      in_even[s] = sum_even[s-1];
      in_odd[s] = sum_odd[s-1];
      in_tag[s] = stage_tag[s-1];
    end
  end

  always_comb begin
    for (int s = 0; s < STAGES; s++) begin
      for (int c = 0; c < 2; c++) begin
        history[s][c] = in_tag[s].restart ? '0 : sum_odd[s][c];
        next_even[s][c] = history[s][c] + in_even[s][c];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < STAGES; s++) begin
        for (int c = 0; c < 2; c++) begin
          sum_even[s][c] <= '0;
          sum_odd[s][c] <= '0;
        end
        stage_tag[s] <= '0;
      end
    end else begin
      for (int s = 0; s < STAGES; s++) begin
        for (int c = 0; c < 2; c++) begin
          sum_even[s][c] <= next_even[s][c];
          sum_odd[s][c] <= next_even[s][c] + in_odd[s][c];
        end
        stage_tag[s] <= in_tag[s];
      end
    end
  end

  // Decimation instant
  // The restart pair may hold no instant, so the restart flag waits for the next take.
  pair_tag_t last_tag;
  logic      take;
  logic      restart_wait;
  logic      take_restart;
  dec_tag_t  take_tag;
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
      take_sample[c] = !take ? '0 : last_tag.take_odd ? sum_odd[STAGES-1][c] : sum_even[STAGES-1][c];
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
  dec_tag_t tag_a;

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
  dec_tag_t tag_b;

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
