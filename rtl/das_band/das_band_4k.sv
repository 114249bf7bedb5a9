// Band partition of the 4,096-bin derivative: one band's demodulator, its ring node and the feedthrough lanes
module das_band_4k
  import das_pkg::*;
#(
  parameter int COMP_TAPS = das_pkg::COMP_TAPS
) (
  input  logic         clk,
  input  logic         ring_clk,
  input  logic         rst_n,
  input  logic         ring_rst_n,
  input  logic         scan_en,
  input  logic         scan_mode,
  output logic         clk_w,
  output logic         ring_clk_w,
  output logic         rst_n_w,
  output logic         ring_rst_n_w,
  output logic         scan_en_w,
  output logic         scan_mode_w,
  input  logic [23:0]  smp_e,
  output logic [23:0]  smp_w,
  input  logic [3:0]   lch_e,
  output logic [3:0]   lch_w,
  input  logic [71:0]  ref_e,
  output logic [71:0]  ref_w,
  input  logic [107:0] res_w,
  output logic [143:0] res_e,
  input  logic [7:0]   ringft_e,
  output logic [7:0]   ringft_w,
  input  logic [7:0]   ring_w,
  output logic [7:0]   ring_e,
  input  logic [7:0]   scanft_e,
  output logic [7:0]   scanft_w,
  input  logic [7:0]   scan_w,
  output logic [7:0]   scan_e
);

  localparam int BIN_W = 12;

  logic               core_rst_n;
  logic               ring_core_rst_n;
  logic [11:0]        edge_x0;
  logic [11:0]        edge_x1;
  logic               mark;
  logic               switch_mark;
  logic               accept;
  logic               accept_late;
  logic               taken;
  logic               ref_valid;
  logic               ref_first;
  logic [15:0]        ref_phase;
  bin_types#(BIN_W)::band_cfg_t pending;
  logic [11:0]        x0;
  logic [11:0]        x1;
  bin_types#(BIN_W)::pair_tag_t pair_tag;
  logic [31:0]        freq;
  logic               enable;
  logic               applied;
  logic signed [11:0] i0;
  logic signed [11:0] q0;
  logic signed [11:0] i1;
  logic signed [11:0] q1;
  bin_types#(BIN_W)::pair_tag_t mix_tag;
  logic               dec_valid;
  logic signed [17:0] dec_i;
  logic signed [17:0] dec_q;
  bin_types#(BIN_W)::dec_tag_t dec_tag;
  logic               fir_valid;
  logic signed [19:0] fir_i;
  logic signed [19:0] fir_q;
  bin_types#(BIN_W)::dec_tag_t fir_tag;
  logic               phase_valid;
  logic [15:0]        phase;
  bin_types#(BIN_W)::dec_tag_t phase_tag;
  logic [35:0]        result;
  logic               enable_load;
  logic               clear_done;

  // Pass-through to the west neighbour
  assign clk_w = clk;
  assign ring_clk_w = ring_clk;
  assign rst_n_w = rst_n;
  assign ring_rst_n_w = ring_rst_n;
  assign scan_en_w = scan_en;
  assign scan_mode_w = scan_mode;

  // Feedthrough lanes, rotated by one
  assign smp_w = smp_e;
  assign lch_w = {1'b0, lch_e[3:1]};
  assign ref_w = {18'd0, ref_e[71:18]};
  assign ringft_w = ringft_e;
  assign scanft_w = scanft_e;

  // Scan chains are stitched by the flow
  assign scan_e = 8'd0;

  // Resets
  lib_reset_sync u_core_reset (
    .clk(clk),
    .rst_n(rst_n),
    .scan_mode(scan_mode),
    .rst_n_sync(core_rst_n)
  );

  lib_reset_sync u_ring_reset (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .scan_mode(scan_mode),
    .rst_n_sync(ring_core_rst_n)
  );

  // Data path
  band_in u_in (
    .clk(clk),
    .rst_n(core_rst_n),
    .smp(smp_e),
    .lch(lch_e[0]),
    .ref_lane(ref_e[17:0]),
    .x0(edge_x0),
    .x1(edge_x1),
    .mark(mark),
    .switch_mark(switch_mark),
    .accept(accept),
    .accept_late(accept_late),
    .ref_valid(ref_valid),
    .ref_first(ref_first),
    .ref_phase(ref_phase)
  );

  band_realign #(
    .COMP_TAPS(COMP_TAPS),
    .BIN_W(BIN_W)
  ) u_realign (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .x0_in(edge_x0),
    .x1_in(edge_x1),
    .mark(mark),
    .switch_mark(switch_mark),
    .accept(accept),
    .accept_late(accept_late),
    .taken(taken),
    .pending(pending),
    .x0(x0),
    .x1(x1),
    .tag(pair_tag),
    .freq(freq),
    .enable(enable),
    .applied(applied)
  );

  band_nco_mix #(
    .BIN_W(BIN_W)
  ) u_nco_mix (
    .clk(clk),
    .rst_n(core_rst_n),
    .freq(freq),
    .x0(x0),
    .x1(x1),
    .tag_in(pair_tag),
    .i0(i0),
    .q0(q0),
    .i1(i1),
    .q1(q1),
    .tag_out(mix_tag)
  );

  band_cic #(
    .BIN_W(BIN_W)
  ) u_cic (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .i0(i0),
    .q0(q0),
    .i1(i1),
    .q1(q1),
    .tag_in(mix_tag),
    .dec_valid(dec_valid),
    .dec_i(dec_i),
    .dec_q(dec_q),
    .dec_tag(dec_tag)
  );

  band_comp_fir #(
    .TAPS(COMP_TAPS),
    .BIN_W(BIN_W)
  ) u_comp_fir (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .dec_valid(dec_valid),
    .dec_i(dec_i),
    .dec_q(dec_q),
    .dec_tag(dec_tag),
    .fir_valid(fir_valid),
    .fir_i(fir_i),
    .fir_q(fir_q),
    .fir_tag(fir_tag)
  );

  band_cordic #(
    .BIN_W(BIN_W)
  ) u_cordic (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .in_valid(fir_valid),
    .in_i(fir_i),
    .in_q(fir_q),
    .in_tag(fir_tag),
    .out_valid(phase_valid),
    .phase(phase),
    .out_tag(phase_tag)
  );

  band_phase #(
    .BIN_W(BIN_W)
  ) u_phase (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .in_valid(phase_valid),
    .in_phase(phase),
    .in_tag(phase_tag),
    .ref_valid(ref_valid),
    .ref_first(ref_first),
    .ref_phase(ref_phase),
    .result(result),
    .enable_load(enable_load),
    .clear_done(clear_done)
  );

  band_out u_out (
    .clk(clk),
    .rst_n(core_rst_n),
    .result(result),
    .enable(enable),
    .enable_load(enable_load),
    .res_w(res_w),
    .res_e(res_e)
  );

  // Ring node and configuration
  band_ring #(
    .BIN_W(BIN_W)
  ) u_ring (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_core_rst_n),
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .ring_in(ring_w),
    .ring_out(ring_e),
    .pending(pending),
    .taken(taken),
    .applied(applied),
    .clear_done(clear_done)
  );

endmodule
