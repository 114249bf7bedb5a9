// DAS demodulator core with four band copies in a row, band 0 farthest west, and the top logic at the east end
module das_top (
  input  logic        clk,
  input  logic        ring_clk,
  input  logic        rst_n,
  input  logic        ring_rst_n,
  input  logic [11:0] adc_s0,
  input  logic [11:0] adc_s1,
  output logic [3:0]  launch_strobe,
  output logic        out_valid,
  output logic [16:0] out_phase,
  output logic [10:0] out_bin,
  output logic [1:0]  out_band,
  input  logic [7:0]  ring_in,
  output logic [7:0]  ring_out,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  localparam int BIN_W = 11;

  // reset synchronizers
  logic core_rst_n;
  logic ring_core_rst_n;

  lib_reset_sync u_core_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_mode  (scan_mode),
    .rst_n_sync (core_rst_n)
  );

  lib_reset_sync u_ring_reset (
    .clk        (ring_clk),
    .rst_n      (ring_rst_n),
    .scan_mode  (scan_mode),
    .rst_n_sync (ring_core_rst_n)
  );

  // buses at band 3's east edge
  logic [23:0]  smp;
  logic [3:0]   lch;
  logic [71:0]  ref_lanes;
  logic [143:0] res;
  logic [7:0]   ring_west;
  logic [7:0]   ring_east;

  // configuration between the ring and the launch generator
  logic             set_taken;
  logic [15:0]      set_shot_period;
  logic [3:1][15:0] set_offset;
  logic [7:0]       set_strobe_width;
  logic             set_run;
  logic             set_live_only;
  logic             live_only;
  logic [3:0][15:0] set_range_zero;
  logic [3:0][BIN_W:0] set_n_bins;
  logic             set_bands_known;
  logic             refused;
  logic             clears_done;
  logic             running;
  logic [3:1][7:0]  stagger_weight;
  logic             accept_taken;
  logic [3:0]       switch_owed;

  top_front #(
    .BIN_W (BIN_W)
  ) u_front (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .adc_s0           (adc_s0),
    .adc_s1           (adc_s1),
    .smp              (smp),
    .lch              (lch),
    .launch_strobe    (launch_strobe),
    .set_taken        (set_taken),
    .set_shot_period  (set_shot_period),
    .set_offset       (set_offset),
    .set_strobe_width (set_strobe_width),
    .set_run          (set_run),
    .set_live_only    (set_live_only),
    .set_range_zero   (set_range_zero),
    .set_n_bins       (set_n_bins),
    .set_bands_known  (set_bands_known),
    .refused          (refused),
    .clears_done      (clears_done),
    .running          (running),
    .accept_taken     (accept_taken),
    .switch_owed      (switch_owed),
    .live_only        (live_only),
    .stagger_weight   (stagger_weight)
  );

  // result lanes, continuity loop and stream
  logic [3:0]       beat_valid;
  logic [3:0]       beat_first;
  logic [3:0]       beat_announce;
  logic [3:0]       beat_switch;
  logic [3:0]       beat_dok;
  logic [3:0]       beat_xok;
  logic [3:0][15:0] beat_dphi;
  logic [3:0][15:0] beat_xphi;
  logic [3:0][BIN_W-1:0] beat_bin;
  logic [1:0]       slot;
  logic [3:0]       update_valid;
  logic [3:0]       update_live;
  logic [3:0][BIN_W-1:0] update_bin;
  logic [3:0][15:0] update_phase;

  top_merge #(
    .BIN_W (BIN_W)
  ) u_merge (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .res           (res),
    .beat_valid    (beat_valid),
    .beat_first    (beat_first),
    .beat_announce (beat_announce),
    .beat_switch   (beat_switch),
    .beat_dok      (beat_dok),
    .beat_xok      (beat_xok),
    .beat_dphi     (beat_dphi),
    .beat_xphi     (beat_xphi),
    .beat_bin      (beat_bin)
  );

  top_loop #(
    .BIN_W (BIN_W)
  ) u_loop (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .beat_valid    (beat_valid),
    .beat_first    (beat_first),
    .beat_announce  (beat_announce),
    .beat_switch    (beat_switch),
    .beat_dok       (beat_dok),
    .beat_xok       (beat_xok),
    .beat_dphi      (beat_dphi),
    .beat_xphi      (beat_xphi),
    .beat_bin       (beat_bin),
    .stagger_weight (stagger_weight),
    .accept_taken   (accept_taken),
    .switch_owed    (switch_owed),
    .slot           (slot),
    .ref_lanes     (ref_lanes),
    .update_valid  (update_valid),
    .update_live   (update_live),
    .update_bin    (update_bin),
    .update_phase  (update_phase)
  );

  top_stream #(
    .BIN_W (BIN_W)
  ) u_stream (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .live_only    (live_only),
    .slot         (slot),
    .update_valid (update_valid),
    .update_live  (update_live),
    .update_bin   (update_bin),
    .update_phase (update_phase),
    .out_valid    (out_valid),
    .out_phase    (out_phase),
    .out_bin      (out_bin),
    .out_band     (out_band)
  );

  // ring entry, top node and exit
  top_ring #(
    .BIN_W (BIN_W)
  ) u_ring (
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_core_rst_n),
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .ring_in          (ring_in),
    .ring_out         (ring_out),
    .ring_west        (ring_west),
    .ring_east        (ring_east),
    .set_taken        (set_taken),
    .set_shot_period  (set_shot_period),
    .set_offset       (set_offset),
    .set_strobe_width (set_strobe_width),
    .set_run          (set_run),
    .set_live_only    (set_live_only),
    .set_range_zero   (set_range_zero),
    .set_n_bins       (set_n_bins),
    .set_bands_known  (set_bands_known),
    .refused          (refused),
    .clears_done      (clears_done),
    .running          (running)
  );

  // band copies, band k's east side facing band k+1's west side
  logic [4:1]        chain_clk;
  logic [4:1]        chain_ring_clk;
  logic [4:1]        chain_rst_n;
  logic [4:1]        chain_ring_rst_n;
  logic [4:1]        chain_scan_en;
  logic [4:1]        chain_scan_mode;
  logic [4:1][23:0]  chain_smp;
  logic [4:1][3:0]   chain_lch;
  logic [4:1][71:0]  chain_ref;
  logic [4:0][7:0]   chain_ringft;
  logic [4:0][7:0]   chain_scanft;
  logic [3:0][107:0] band_res_w;
  logic [3:0][143:0] band_res_e;
  logic [3:0][7:0]   band_ring_w;
  logic [3:0][7:0]   band_ring_e;
  logic [3:0][7:0]   band_scan_w;
  logic [2:0][7:0]   band_scan_e;

  assign chain_clk[4] = clk;
  assign chain_ring_clk[4] = ring_clk;
  assign chain_rst_n[4] = rst_n;
  assign chain_ring_rst_n[4] = ring_rst_n;
  assign chain_scan_en[4] = scan_en;
  assign chain_scan_mode[4] = scan_mode;
  assign chain_smp[4] = smp;
  assign chain_lch[4] = lch;
  assign chain_ref[4] = ref_lanes;
  assign chain_ringft[4] = ring_west;
  assign chain_scanft[4] = scan_in;

  // turn-back and ties at band 0's west edge
  assign band_ring_w[0] = chain_ringft[0];
  assign band_scan_w[0] = chain_scanft[0];
  assign band_res_w[0] = 108'd0;

  for (genvar k = 1; k < 4; k++) begin : g_eastward
    assign band_res_w[k] = band_res_e[k-1][107:0];
    assign band_ring_w[k] = band_ring_e[k-1];
    assign band_scan_w[k] = band_scan_e[k-1];
  end

  assign res = band_res_e[3];
  assign ring_east = band_ring_e[3];

  // scan chains are stitched by the flow
  assign scan_out = 8'd0;

  das_band u_band0 (
    .clk          (chain_clk[1]),
    .ring_clk     (chain_ring_clk[1]),
    .rst_n        (chain_rst_n[1]),
    .ring_rst_n   (chain_ring_rst_n[1]),
    .scan_en      (chain_scan_en[1]),
    .scan_mode    (chain_scan_mode[1]),
    .clk_w        (),
    .ring_clk_w   (),
    .rst_n_w      (),
    .ring_rst_n_w (),
    .scan_en_w    (),
    .scan_mode_w  (),
    .smp_e        (chain_smp[1]),
    .smp_w        (),
    .lch_e        (chain_lch[1]),
    .lch_w        (),
    .ref_e        (chain_ref[1]),
    .ref_w        (),
    .res_w        (band_res_w[0]),
    .res_e        (band_res_e[0]),
    .ringft_e     (chain_ringft[1]),
    .ringft_w     (chain_ringft[0]),
    .ring_w       (band_ring_w[0]),
    .ring_e       (band_ring_e[0]),
    .scanft_e     (chain_scanft[1]),
    .scanft_w     (chain_scanft[0]),
    .scan_w       (band_scan_w[0]),
    .scan_e       (band_scan_e[0])
  );

  das_band u_band1 (
    .clk          (chain_clk[2]),
    .ring_clk     (chain_ring_clk[2]),
    .rst_n        (chain_rst_n[2]),
    .ring_rst_n   (chain_ring_rst_n[2]),
    .scan_en      (chain_scan_en[2]),
    .scan_mode    (chain_scan_mode[2]),
    .clk_w        (chain_clk[1]),
    .ring_clk_w   (chain_ring_clk[1]),
    .rst_n_w      (chain_rst_n[1]),
    .ring_rst_n_w (chain_ring_rst_n[1]),
    .scan_en_w    (chain_scan_en[1]),
    .scan_mode_w  (chain_scan_mode[1]),
    .smp_e        (chain_smp[2]),
    .smp_w        (chain_smp[1]),
    .lch_e        (chain_lch[2]),
    .lch_w        (chain_lch[1]),
    .ref_e        (chain_ref[2]),
    .ref_w        (chain_ref[1]),
    .res_w        (band_res_w[1]),
    .res_e        (band_res_e[1]),
    .ringft_e     (chain_ringft[2]),
    .ringft_w     (chain_ringft[1]),
    .ring_w       (band_ring_w[1]),
    .ring_e       (band_ring_e[1]),
    .scanft_e     (chain_scanft[2]),
    .scanft_w     (chain_scanft[1]),
    .scan_w       (band_scan_w[1]),
    .scan_e       (band_scan_e[1])
  );

  das_band u_band2 (
    .clk          (chain_clk[3]),
    .ring_clk     (chain_ring_clk[3]),
    .rst_n        (chain_rst_n[3]),
    .ring_rst_n   (chain_ring_rst_n[3]),
    .scan_en      (chain_scan_en[3]),
    .scan_mode    (chain_scan_mode[3]),
    .clk_w        (chain_clk[2]),
    .ring_clk_w   (chain_ring_clk[2]),
    .rst_n_w      (chain_rst_n[2]),
    .ring_rst_n_w (chain_ring_rst_n[2]),
    .scan_en_w    (chain_scan_en[2]),
    .scan_mode_w  (chain_scan_mode[2]),
    .smp_e        (chain_smp[3]),
    .smp_w        (chain_smp[2]),
    .lch_e        (chain_lch[3]),
    .lch_w        (chain_lch[2]),
    .ref_e        (chain_ref[3]),
    .ref_w        (chain_ref[2]),
    .res_w        (band_res_w[2]),
    .res_e        (band_res_e[2]),
    .ringft_e     (chain_ringft[3]),
    .ringft_w     (chain_ringft[2]),
    .ring_w       (band_ring_w[2]),
    .ring_e       (band_ring_e[2]),
    .scanft_e     (chain_scanft[3]),
    .scanft_w     (chain_scanft[2]),
    .scan_w       (band_scan_w[2]),
    .scan_e       (band_scan_e[2])
  );

  das_band u_band3 (
    .clk          (chain_clk[4]),
    .ring_clk     (chain_ring_clk[4]),
    .rst_n        (chain_rst_n[4]),
    .ring_rst_n   (chain_ring_rst_n[4]),
    .scan_en      (chain_scan_en[4]),
    .scan_mode    (chain_scan_mode[4]),
    .clk_w        (chain_clk[3]),
    .ring_clk_w   (chain_ring_clk[3]),
    .rst_n_w      (chain_rst_n[3]),
    .ring_rst_n_w (chain_ring_rst_n[3]),
    .scan_en_w    (chain_scan_en[3]),
    .scan_mode_w  (chain_scan_mode[3]),
    .smp_e        (chain_smp[4]),
    .smp_w        (chain_smp[3]),
    .lch_e        (chain_lch[4]),
    .lch_w        (chain_lch[3]),
    .ref_e        (chain_ref[4]),
    .ref_w        (chain_ref[3]),
    .res_w        (band_res_w[3]),
    .res_e        (band_res_e[3]),
    .ringft_e     (chain_ringft[4]),
    .ringft_w     (chain_ringft[3]),
    .ring_w       (band_ring_w[3]),
    .ring_e       (band_ring_e[3]),
    .scanft_e     (chain_scanft[4]),
    .scanft_w     (chain_scanft[3]),
    .scan_w       (band_scan_w[3]),
    .scan_e       ()
  );

endmodule
