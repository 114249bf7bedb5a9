// Band mixer. The phase accumulator gives both samples of a pair their phase, s0 at the
// accumulator and s1 one frequency step later, and restarts at zero on a shot's first pair.
// The top ten phase bits address the quarter-wave table for cosine and minus sine, and four
// registered 12 x 12 products, shifted right by 11, give I and Q of both samples.
module band_nco_mix
  import das_pkg::*;
  import band_tables_pkg::*;
#(
  parameter int BIN_W = 11
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [31:0]        freq,
  input  logic signed [11:0] x0,
  input  logic signed [11:0] x1,
  input  bin_types#(BIN_W)::pair_tag_t tag_in,
  output logic signed [11:0] i0,
  output logic signed [11:0] q0,
  output logic signed [11:0] i1,
  output logic signed [11:0] q1,
  output bin_types#(BIN_W)::pair_tag_t tag_out
);

  // Phase accumulator
  logic [31:0] accum;
  logic [31:0] phase0;
  logic [31:0] phase1;

  assign phase0 = tag_in.shot_start ? 32'd0 : accum;
  assign phase1 = phase0 + freq;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accum <= '0;
    end else begin
      accum <= phase0 + {freq[30:0], 1'b0};
    end
  end

  // Stage 1: table index
  logic [9:0]         index0;
  logic [9:0]         index1;
  logic signed [11:0] x0_s1;
  logic signed [11:0] x1_s1;
  bin_types#(BIN_W)::pair_tag_t tag_s1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      index0 <= '0;
      index1 <= '0;
      x0_s1 <= '0;
      x1_s1 <= '0;
      tag_s1 <= '0;
    end else begin
      index0 <= phase0[31:22];
      index1 <= phase1[31:22];
      x0_s1 <= x0;
      x1_s1 <= x1;
      tag_s1 <= tag_in;
    end
  end

  // Stage 2: cosine and minus sine
  // Both reads use the same address, a and its complement, and quadrants 1 and 3 swap them.
  function automatic logic signed [11:0] table_cos(input logic [9:0] index);
    logic signed [11:0] rising;
    logic signed [11:0] falling;
    logic signed [11:0] value;
    rising = NCO_TABLE[index[7:0]];
    falling = NCO_TABLE[~index[7:0]];
    value = index[8] ? rising : falling;
    return (index[9] ^ index[8]) ? -value : value;
  endfunction

  function automatic logic signed [11:0] table_minus_sin(input logic [9:0] index);
    logic signed [11:0] rising;
    logic signed [11:0] falling;
    logic signed [11:0] value;
    rising = NCO_TABLE[index[7:0]];
    falling = NCO_TABLE[~index[7:0]];
    value = index[8] ? falling : rising;
    return index[9] ? value : -value;
  endfunction

  logic signed [11:0] cos0;
  logic signed [11:0] cos1;
  logic signed [11:0] msin0;
  logic signed [11:0] msin1;
  logic signed [11:0] x0_s2;
  logic signed [11:0] x1_s2;
  bin_types#(BIN_W)::pair_tag_t tag_s2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cos0 <= '0;
      cos1 <= '0;
      msin0 <= '0;
      msin1 <= '0;
      x0_s2 <= '0;
      x1_s2 <= '0;
      tag_s2 <= '0;
    end else begin
      cos0 <= table_cos(index0);
      cos1 <= table_cos(index1);
      msin0 <= table_minus_sin(index0);
      msin1 <= table_minus_sin(index1);
      x0_s2 <= x0_s1;
      x1_s2 <= x1_s1;
      tag_s2 <= tag_s1;
    end
  end

  // Stage 3: products
  logic signed [23:0] product_i0;
  logic signed [23:0] product_q0;
  logic signed [23:0] product_i1;
  logic signed [23:0] product_q1;

  assign product_i0 = x0_s2 * cos0;
  assign product_q0 = x0_s2 * msin0;
  assign product_i1 = x1_s2 * cos1;
  assign product_q1 = x1_s2 * msin1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      i0 <= '0;
      q0 <= '0;
      i1 <= '0;
      q1 <= '0;
      tag_out <= '0;
    end else begin
      i0 <= product_i0[22:11];
      q0 <= product_q0[22:11];
      i1 <= product_i1[22:11];
      q1 <= product_q1[22:11];
      tag_out <= tag_s2;
    end
  end

endmodule
