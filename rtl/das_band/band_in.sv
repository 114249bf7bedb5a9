// East-edge input registers for the sample bus, the launch lane and the reference lane
module band_in (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [23:0] smp,
  input  logic        lch,
  input  logic [17:0] ref_lane,
  output logic [11:0] x0,
  output logic [11:0] x1,
  output logic        mark,
  output logic        switch_mark,
  output logic        accept,
  output logic        accept_late,
  output logic        ref_valid,
  output logic        ref_first,
  output logic [15:0] ref_phase
);

  logic [23:0] smp_edge;
  logic        lch_edge;
  logic [17:0] ref_edge;
  logic [23:0] smp_align;
  logic        lch_align;
  logic        lch_before;
  logic        accept_align;
  logic        accept_late_align;

  // Input registers at the east edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      smp_edge <= 24'd0;
      lch_edge <= 1'b0;
      ref_edge <= 18'd0;
    end else begin
      smp_edge <= smp;
      lch_edge <= lch;
      ref_edge <= ref_lane;
    end
  end

  // One more stage, so that the second cycle of a switch mark is seen with sample 0
  // The top's accepts come on the reference lane's phase bits in a cycle without a beat.
  // They are staged like the launch lane, so that a mark and an accept sent in one clock
  // arrive in one clock.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      smp_align <= 24'd0;
      lch_align <= 1'b0;
      lch_before <= 1'b0;
      accept_align <= 1'b0;
      accept_late_align <= 1'b0;
    end else begin
      smp_align <= smp_edge;
      lch_align <= lch_edge;
      lch_before <= lch_align;
      accept_align <= !ref_edge[17] && ref_edge[0];
      accept_late_align <= !ref_edge[17] && ref_edge[1];
    end
  end

  assign x0 = smp_align[11:0];
  assign x1 = smp_align[23:12];
  assign mark = lch_align && !lch_before;
  assign switch_mark = mark && lch_edge;
  assign accept = accept_align;
  assign accept_late = accept_late_align;

  assign ref_valid = ref_edge[17];
  assign ref_first = ref_edge[16];
  assign ref_phase = ref_edge[15:0];

endmodule
