// Vectoring CORDIC from the FIR's I and Q to a phase in 2^-16 turn, folded to the bin rate.
// A bin is folded into the right half plane (half a turn in z) and runs iteration 0 as it
// is captured, and then two iterations a clock in one of two units, which take alternate
// bins. Each clock's second iteration takes its direction from a compare on the work register
// beside the first iteration's adders, not from the late sign of their sum. Every decimation
// instant, bin or not, leaves 8 clocks after it came on a valid and tag chain, and bins must
// come at least 4 clocks apart.
module band_cordic
  import das_pkg::*;
  import band_tables_pkg::*;
#(
  parameter int BIN_W = 11
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               in_valid,
  input  logic signed [19:0] in_i,
  input  logic signed [19:0] in_q,
  input  bin_types#(BIN_W)::dec_tag_t in_tag,
  output logic               out_valid,
  output logic [15:0]        phase,
  output bin_types#(BIN_W)::dec_tag_t out_tag
);

  localparam int LATENCY = 8;
  localparam int STEPS = 7;

  // The arithmetic is defined on 26-bit x and y, but they never exceed 2^21.5 times the CORDIC
  // gain of 1.65, so we keep 24 bits and drop two bits that only ever copy the sign.
  typedef struct packed {
    logic signed [23:0] x;
    logic signed [23:0] y;
    logic [15:0]        z;
  } vector_t;

  typedef struct packed {
    logic signed [23:0] x;
    logic signed [23:0] y;
  } pair_t;

  // One iteration of x and y, turning the other way when y is negative
  function automatic pair_t rotate(input pair_t v, input logic negative,
      input logic signed [23:0] x_shifted, input logic signed [23:0] y_shifted);
    pair_t r;
    if (!negative) begin
      r.x = v.x + y_shifted;
      r.y = v.y - x_shifted;
    end else begin
      r.x = v.x - y_shifted;
      r.y = v.y + x_shifted;
    end
    return r;
  endfunction

  function automatic logic [15:0] turn_angle(input logic [15:0] z, input logic negative,
      input logic [15:0] angle);
    return negative ? z - angle : z + angle;
  endfunction

  // Bit 23 of the sum y -/+ x_shifted that an iteration forms, its direction set by y's sign.
  // It is y[23] ^ x_shifted[23] ^ the carry into bit 23, and that carry is a compare of the
  // low bits of x_shifted with those of y (inverted when y is negative). We write the compare
  // as a tree of greater and equal flags, because synthesis builds a compare operator that is
  // off the critical path as a chain, which settles as late as the sum.
  function automatic logic sum_sign(input logic signed [23:0] y,
      input logic signed [23:0] x_shifted);
    logic [22:0] y_low;
    logic [31:0] greater;
    logic [31:0] equal;
    y_low = y[22:0] ^ {23{y[23]}};
    greater = {9'd0, x_shifted[22:0] & ~y_low};
    equal = {9'h1ff, ~(x_shifted[22:0] ^ y_low)};
    for (int span = 1; span < 32; span *= 2) begin
      for (int i = 0; i < 32; i += 2 * span) begin
        greater[i] = greater[i+span] | equal[i+span] & greater[i];
        equal[i] = equal[i+span] & equal[i];
      end
    end
    return y[23] ^ x_shifted[23] ^ greater[0];
  endfunction

  // Shift and angle of iteration 2k + offset, for the one-hot step k
  function automatic logic signed [23:0] step_shift(input logic signed [23:0] v, input logic [6:0] step,
      input int offset);
    logic signed [23:0] r;
    r = '0;
    for (int k = 0; k < STEPS; k++) begin
      if (step[k]) begin
        r |= v >>> (2 * k + offset);
      end
    end
    return r;
  endfunction

  function automatic logic [15:0] step_angle(input logic [6:0] step, input int offset);
    logic [15:0] r;
    r = '0;
    for (int k = 0; k < STEPS; k++) begin
      if (step[k]) begin
        r |= CORDIC_ANGLE[2 * k + offset];
      end
    end
    return r;
  endfunction

  // Fold and iteration 0
  // The fold gives x = |i| and y = -q when i is negative, else q. Iteration 0 then leaves
  // x = |i| + |q| and y = |q| - |i|, negated when the folded y is negative. We build it that
  // way, with that sign taken from the input bits, to avoid an add and subtract that waits on
  // the sign of the negated q.
  logic               start;
  logic signed [21:0] in_i_wide;
  logic signed [21:0] in_q_wide;
  logic signed [21:0] magnitude_i;
  logic signed [21:0] magnitude_q;
  logic               folded_negative;
  logic signed [21:0] captured_y;
  vector_t            captured;

  assign start = in_valid && in_tag.bin_valid;
  assign in_i_wide = 22'(in_i);
  assign in_q_wide = 22'(in_q);
  assign magnitude_i = in_i[19] ? -in_i_wide : in_i_wide;
  assign magnitude_q = in_q[19] ? -in_q_wide : in_q_wide;
  assign folded_negative = in_i[19] ? !in_q[19] && in_q != '0 : in_q[19];
  assign captured_y = folded_negative ? magnitude_i - magnitude_q : magnitude_q - magnitude_i;

  always_comb begin
    captured.x = {magnitude_i + magnitude_q, 2'b00};
    captured.y = {captured_y, 2'b00};
    captured.z = turn_angle(in_i[19] ? 16'h8000 : 16'h0000, folded_negative, CORDIC_ANGLE[0]);
  end

  // Two units take alternate bins. Each runs two iterations a clock for seven clocks, step k
  // running 2k + 1 and 2k + 2, and writes iterations 13 and 14 straight into the phase
  // register, 8 clocks after its bin. The one-hot step selects shifts and angles.
  logic               turn;
  logic [6:0]         step [2];
  vector_t            work [2];
  logic signed [23:0] work_x_shifted [2];
  pair_t              first [2];
  logic               halfway_negative [2];
  pair_t              halfway [2];
  vector_t            stepped [2];

  for (genvar unit = 0; unit < 2; unit++) begin : g_unit
    assign work_x_shifted[unit] = step_shift(work[unit].x, step[unit], 1);
    assign first[unit] = rotate(pair_t'({work[unit].x, work[unit].y}), work[unit].y[23],
      work_x_shifted[unit], step_shift(work[unit].y, step[unit], 1));

    // Sign look-ahead
    // The sign of halfway.y steers the whole second iteration but is the last bit of the first
    // adders to settle. We compute it from the registered operands instead and use it in place
    // of the adder's bit, also where it fills the shifted halfway.y, whose sign bits then cancel
    // in the x sum.
    assign halfway_negative[unit] = sum_sign(work[unit].y, work_x_shifted[unit]);
    assign halfway[unit] = pair_t'({first[unit].x, halfway_negative[unit], first[unit].y[22:0]});

    always_comb begin
      {stepped[unit].x, stepped[unit].y} = rotate(halfway[unit], halfway_negative[unit],
        step_shift(halfway[unit].x, step[unit], 2), step_shift(halfway[unit].y, step[unit], 2));
      stepped[unit].z = turn_angle(turn_angle(work[unit].z, work[unit].y[23],
        step_angle(step[unit], 1)), halfway_negative[unit], step_angle(step[unit], 2));
    end

    always_ff @(posedge clk) begin
      if (start && turn == 1'(unit)) begin
        work[unit] <= captured;
      end else if (step[unit] != '0) begin
        work[unit] <= stepped[unit];
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        step[unit] <= '0;
      end else if (start && turn == 1'(unit)) begin
        step[unit] <= 7'd1;
      end else begin
        step[unit] <= step[unit] << 1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      turn <= 1'b0;
    end else if (start) begin
      turn <= !turn;
    end
  end

  // The unit of the previous bin must be past its first three steps, and this one idle
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(start && (step[turn] != '0 || step[!turn][2:0] != '0)))
        else $error("band_cordic: bins less than 4 clocks apart");
    end
  end

  // Iteration 15's angle rounds to 0, so z after iteration 14 is the phase
  logic phase_clk;

  lib_clock_gate u_phase_gate (
    .clk        (clk),
    .enable     (step[0][STEPS-1] || step[1][STEPS-1] || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (phase_clk)
  );

  always_ff @(posedge phase_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
    end else if (step[0][STEPS-1]) begin
      phase <= stepped[0].z;
    end else begin
      phase <= stepped[1].z;
    end
  end

  // Valid and tag of every instant
  // A tag changes only in the clock that brings its instant, so each tag stage loads only when
  // the stage before it holds a valid instant. The gates are held open in reset, so that the
  // stages clear with no clock edge.
  logic     valid_pipe [LATENCY-1];
  bin_types#(BIN_W)::dec_tag_t tag_pipe [LATENCY-1];
  logic     tag_load [LATENCY];
  logic     tag_clk [LATENCY];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < LATENCY - 1; s++) begin
        valid_pipe[s] <= 1'b0;
      end
      out_valid <= 1'b0;
    end else begin
      valid_pipe[0] <= in_valid;
      for (int s = 1; s < LATENCY - 1; s++) begin
        valid_pipe[s] <= valid_pipe[s-1];
      end
      out_valid <= valid_pipe[LATENCY-2];
    end
  end

  assign tag_load[0] = in_valid;

  for (genvar s = 1; s < LATENCY; s++) begin : g_tag_load
    assign tag_load[s] = valid_pipe[s-1];
  end

  for (genvar s = 0; s < LATENCY; s++) begin : g_tag_gate
    lib_clock_gate u_gate (
      .clk        (clk),
      .enable     (tag_load[s] || !rst_n),
      .test_enable(scan_en),
      .gated_clk  (tag_clk[s])
    );
  end

  always_ff @(posedge tag_clk[0] or negedge rst_n) begin
    if (!rst_n) begin
      tag_pipe[0] <= '0;
    end else begin
      tag_pipe[0] <= in_tag;
    end
  end

  for (genvar s = 1; s < LATENCY - 1; s++) begin : g_tag_stage
    always_ff @(posedge tag_clk[s] or negedge rst_n) begin
      if (!rst_n) begin
        tag_pipe[s] <= '0;
      end else begin
        tag_pipe[s] <= tag_pipe[s-1];
      end
    end
  end

  always_ff @(posedge tag_clk[LATENCY-1] or negedge rst_n) begin
    if (!rst_n) begin
      out_tag <= '0;
    end else begin
      out_tag <= tag_pipe[LATENCY-2];
    end
  end

endmodule
