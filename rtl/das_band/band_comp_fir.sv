// Symmetric compensation FIR for I and Q at the decimated rate. The delay line moves only on a
// decimated sample, through a clock gate. A restart clears a mask of valid taps behind the new
// sample, and the channel select passes a masked tap as zero.
// One pipelined multiply-add with constant coefficients serves both channels from the held line,
// I in the clock after the line moves and Q in the next, so two samples never come back to back.
// Every pipeline register loads only in the clocks that carry a sample.
module band_comp_fir
  import das_pkg::*;
  import band_tables_pkg::*;
#(
  parameter int TAPS = 23,
  parameter int BIN_W = 11
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               dec_valid,
  input  logic signed [17:0] dec_i,
  input  logic signed [17:0] dec_q,
  input  bin_types#(BIN_W)::dec_tag_t dec_tag,
  output logic               fir_valid,
  output logic signed [19:0] fir_i,
  output logic signed [19:0] fir_q,
  output bin_types#(BIN_W)::dec_tag_t fir_tag
);

  localparam int HALF = (TAPS - 1) / 2;
  localparam int TERMS = HALF + 1;
  // Four products a group, so that each partial sum fits one clock at 8.000 ns (4 + 4 at 15 taps)
  localparam int GROUP = 4;
  localparam int GROUPS = (TERMS + GROUP - 1) / GROUP;
  // Coefficients add up to less than 2^16 in magnitude, so every sum stays below 2^33
  localparam int SUM_WIDTH = 35;

  localparam int ROW = (TAPS - 15) / 2;

  typedef logic signed [17:0]          sample_t;
  typedef logic signed [18:0]          pre_t;
  typedef logic signed [SUM_WIDTH-1:0] sum_t;

  // Delay line, channel 0 is I and channel 1 is Q
  logic            line_clk;
  sample_t         line [2][TAPS];
  logic [TAPS-1:1] line_valid;
  bin_types#(BIN_W)::dec_tag_t line_tag;
  logic            line_loaded;

  lib_clock_gate u_line_gate (
    .clk        (clk),
    .enable     (dec_valid),
    .test_enable(scan_en),
    .gated_clk  (line_clk)
  );

  always_ff @(posedge line_clk or negedge rst_n) begin
    if (!rst_n) begin
      line_tag <= '0;
      line_valid <= '0;
      for (int c = 0; c < 2; c++) begin
        for (int k = 0; k < TAPS; k++) begin
          line[c][k] <= '0;
        end
      end
    end else begin
      line_tag <= dec_tag;
      line_valid <= dec_tag.restart ? '0 : {line_valid[TAPS-2:1], 1'b1};
      line[0][0] <= dec_i;
      line[1][0] <= dec_q;
      for (int c = 0; c < 2; c++) begin
        for (int k = 1; k < TAPS; k++) begin
          line[c][k] <= line[c][k-1];
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_loaded <= 1'b0;
    end else begin
      line_loaded <= dec_valid;
    end
  end

  // Channel select, I in the clock after the line moves and Q in the next
  sample_t tap [TAPS];

  always_comb begin
    tap[0] = line_loaded ? line[0][0] : line[1][0];
    for (int k = 1; k < TAPS; k++) begin
      tap[k] = !line_valid[k] ? '0 : line_loaded ? line[0][k] : line[1][k];
    end
  end

  // Valid and tag beside the pipeline
  logic     valid_pre;
  logic     valid_partial;
  logic     valid_second;
  bin_types#(BIN_W)::dec_tag_t tag_pre;
  bin_types#(BIN_W)::dec_tag_t tag_partial;
  bin_types#(BIN_W)::dec_tag_t tag_second;

  // Pipeline clocks
  // The pre-adds and products load only in the I and Q clocks of a sample. Between samples the
  // taps hold, so the registers would only load the values they hold.
  logic pre_clk;
  logic partial_clk;

  lib_clock_gate u_pre_gate (
    .clk        (clk),
    .enable     (line_loaded || valid_pre),
    .test_enable(scan_en),
    .gated_clk  (pre_clk)
  );

  lib_clock_gate u_partial_gate (
    .clk        (clk),
    .enable     (valid_pre || valid_partial),
    .test_enable(scan_en),
    .gated_clk  (partial_clk)
  );

  // Pre-adds of symmetric taps
  pre_t pre [TERMS];

  always_ff @(posedge pre_clk) begin
    for (int k = 0; k < HALF; k++) begin
      pre[k] <= pre_t'(tap[k]) + pre_t'(tap[TAPS-1-k]);
    end
    pre[HALF] <= pre_t'(tap[HALF]);
  end

  // Products in groups
  sum_t partial [GROUPS];

  function automatic sum_t group_sum(input pre_t terms [TERMS], input int group);
    sum_t sum;
    sum = '0;
    for (int j = 0; j < GROUP; j++) begin
      if (GROUP * group + j < TERMS) begin
        sum = sum + sum_t'(terms[GROUP*group+j]) * sum_t'(COMP_COEF[ROW][GROUP*group+j]);
      end
    end
    return sum;
  endfunction

  always_ff @(posedge partial_clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      partial[g] <= group_sum(pre, g);
    end
  end

  // Total, rounded at bit 15
  sum_t total;

  always_comb begin
    total = sum_t'(1 << 14);
    for (int g = 0; g < GROUPS; g++) begin
      total = total + partial[g];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_pre <= 1'b0;
      valid_partial <= 1'b0;
      valid_second <= 1'b0;
      fir_valid <= 1'b0;
    end else begin
      valid_pre <= line_loaded;
      valid_partial <= valid_pre;
      valid_second <= valid_partial;
      fir_valid <= valid_second;
    end
  end

  // Tag stages
  // A tag changes only with its sample, so each stage loads in the clock that carries a sample
  // into it. The gates are held open in reset, so that the stages clear with no clock edge.
  logic tag_pre_clk;
  logic tag_partial_clk;
  logic tag_second_clk;
  logic fir_tag_clk;

  lib_clock_gate u_tag_pre_gate (
    .clk        (clk),
    .enable     (line_loaded || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (tag_pre_clk)
  );

  lib_clock_gate u_tag_partial_gate (
    .clk        (clk),
    .enable     (valid_pre || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (tag_partial_clk)
  );

  lib_clock_gate u_tag_second_gate (
    .clk        (clk),
    .enable     (valid_partial || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (tag_second_clk)
  );

  lib_clock_gate u_fir_tag_gate (
    .clk        (clk),
    .enable     (valid_second || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (fir_tag_clk)
  );

  always_ff @(posedge tag_pre_clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_pre <= '0;
    end else begin
      tag_pre <= line_tag;
    end
  end

  always_ff @(posedge tag_partial_clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_partial <= '0;
    end else begin
      tag_partial <= tag_pre;
    end
  end

  always_ff @(posedge tag_second_clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_second <= '0;
    end else begin
      tag_second <= tag_partial;
    end
  end

  always_ff @(posedge fir_tag_clk or negedge rst_n) begin
    if (!rst_n) begin
      fir_tag <= '0;
    end else begin
      fir_tag <= tag_second;
    end
  end

  // Results, I one clock ahead of Q, each behind its own clock gate
  logic i_clk;
  logic q_clk;

  lib_clock_gate u_i_gate (
    .clk        (clk),
    .enable     (valid_partial),
    .test_enable(scan_en),
    .gated_clk  (i_clk)
  );

  lib_clock_gate u_q_gate (
    .clk        (clk),
    .enable     (valid_second),
    .test_enable(scan_en),
    .gated_clk  (q_clk)
  );

  always_ff @(posedge i_clk or negedge rst_n) begin
    if (!rst_n) begin
      fir_i <= '0;
    end else begin
      fir_i <= total[SUM_WIDTH-1:15];
    end
  end

  always_ff @(posedge q_clk or negedge rst_n) begin
    if (!rst_n) begin
      fir_q <= '0;
    end else begin
      fir_q <= total[SUM_WIDTH-1:15];
    end
  end

endmodule
