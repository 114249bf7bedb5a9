// Vectoring CORDIC from the FIR's I and Q to a phase in 2^-16 turn. The first stage folds the
// left half plane onto the right (half a turn in z) and runs iteration 0, and every later stage
// runs two iterations, the last one three. The pipeline takes a sample in every clock, so samples
// may come at any spacing, and each leaves 8 clocks after it came.
module band_cordic
  import das_pkg::*;
  import band_tables_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               in_valid,
  input  logic signed [19:0] in_i,
  input  logic signed [19:0] in_q,
  input  dec_tag_t           in_tag,
  output logic               out_valid,
  output logic [15:0]        phase,
  output dec_tag_t           out_tag
);

  localparam int STAGES = 8;

  // The arithmetic is defined on 26-bit x and y, but they never exceed 2^21.5 times the CORDIC
  // gain of 1.65, so we keep 24 bits and drop two bits that only ever copy the sign.
  typedef struct packed {
    logic signed [23:0] x;
    logic signed [23:0] y;
    logic [15:0]        z;
  } vector_t;

  function automatic vector_t rotate(input vector_t v, input int i);
    vector_t r;
    if (!v.y[23]) begin
      r.x = v.x + (v.y >>> i);
      r.y = v.y - (v.x >>> i);
      r.z = v.z + CORDIC_ANGLE[i];
    end else begin
      r.x = v.x - (v.y >>> i);
      r.y = v.y + (v.x >>> i);
      r.z = v.z - CORDIC_ANGLE[i];
    end
    return r;
  endfunction

  // Stage 0 runs iteration 0, stage s runs 2s-1 and 2s, and the last stage adds 15
  function automatic int first_iteration(input int stage);
    return (stage == 0) ? 0 : 2 * stage - 1;
  endfunction

  function automatic int last_iteration(input int stage);
    return (stage == STAGES - 1) ? 15 : 2 * stage;
  endfunction

  // Fold into the right half plane
  logic signed [21:0] in_i_wide;
  logic signed [21:0] in_q_wide;
  logic signed [21:0] fold_i;
  logic signed [21:0] fold_q;
  vector_t            folded;

  assign in_i_wide = 22'(in_i);
  assign in_q_wide = 22'(in_q);
  assign fold_i = in_i[19] ? -in_i_wide : in_i_wide;
  assign fold_q = in_i[19] ? -in_q_wide : in_q_wide;

  always_comb begin
    folded.x = {fold_i, 2'b00};
    folded.y = {fold_q, 2'b00};
    folded.z = in_i[19] ? 16'h8000 : 16'h0000;
  end

  // Iteration stages
  vector_t stage_in [STAGES];
  vector_t stage_out [STAGES];
  vector_t stage_reg [STAGES-1];

  always_comb begin
    stage_in[0] = folded;
    for (int s = 1; s < STAGES; s++) begin
      stage_in[s] = stage_reg[s-1];
    end
  end

  always_comb begin
    for (int s = 0; s < STAGES; s++) begin
      stage_out[s] = stage_in[s];
      for (int i = first_iteration(s); i <= last_iteration(s); i++) begin
        stage_out[s] = rotate(stage_out[s], i);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < STAGES - 1; s++) begin
      stage_reg[s] <= stage_out[s];
    end
  end

  // Output, held between samples
  logic     valid_pipe [STAGES-1];
  dec_tag_t tag_pipe [STAGES-1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < STAGES - 1; s++) begin
        valid_pipe[s] <= 1'b0;
        tag_pipe[s] <= '0;
      end
      out_valid <= 1'b0;
      phase <= '0;
      out_tag <= '0;
    end else begin
      valid_pipe[0] <= in_valid;
      tag_pipe[0] <= in_tag;
      for (int s = 1; s < STAGES - 1; s++) begin
        valid_pipe[s] <= valid_pipe[s-1];
        tag_pipe[s] <= tag_pipe[s-1];
      end
      out_valid <= valid_pipe[STAGES-2];
      if (valid_pipe[STAGES-2]) begin
        phase <= stage_out[STAGES-1].z;
        out_tag <= tag_pipe[STAGES-2];
      end
    end
  end

endmodule
