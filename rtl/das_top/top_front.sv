// ADC capture and sample launch registers, the launch strobe generator and the configuration check.
// A committed set is checked in three pipeline stages and, if accepted, waits as the staged set until the
// first shot start at least 64 clocks later, where it replaces the active set and every band's next
// launch becomes a switch mark. Each band is told of the accept, and whether it still owes a switch mark
// to the running set. The launch lane mark leaves the launch register two cycles after the strobe
// register, beside the pair captured at the first edge after the strobe rose.
module top_front #(
  parameter int COMP_TAPS = das_pkg::COMP_TAPS,
  parameter int BIN_W = 11
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [11:0]      adc_s0,
  input  logic [11:0]      adc_s1,
  output logic [23:0]      smp,
  output logic [3:0]       lch,
  output logic [3:0]       launch_strobe,
  input  logic             set_taken,
  input  logic [15:0]      set_shot_period,
  input  logic [3:1][15:0] set_offset,
  input  logic [7:0]       set_strobe_width,
  input  logic             set_run,
  input  logic             set_live_only,
  input  logic [3:0][15:0] set_range_zero,
  input  logic [3:0][BIN_W:0] set_n_bins,
  input  logic             set_bands_known,
  output logic             refused,
  output logic             clears_done,
  output logic             running,
  output logic             accept_taken,
  output logic [3:0]       switch_owed,
  output logic             live_only,
  output logic [3:1][7:0]  stagger_weight
);

  localparam logic [16:0] BIN0_DELAY = 17'(7 + 4 * (COMP_TAPS - 1));

  // The SRAM clears take one cycle a word, 2^(BIN_W-2) in all, and the wait adds 16 cycles to them.
  localparam int STARTUP_W = BIN_W - 1;
  localparam int STARTUP_CYCLES = (1 << (BIN_W - 2)) + 16;

  // ADC capture register at the east edge
  logic [11:0] capture_s0;
  logic [11:0] capture_s1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_s0 <= 12'd0;
      capture_s1 <= 12'd0;
    end else begin
      capture_s0 <= adc_s0;
      capture_s1 <= adc_s1;
    end
  end

  // sample launch register at the west edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      smp <= 24'd0;
    end else begin
      smp <= {capture_s1, capture_s0};
    end
  end

  // start-up wait, which covers the SRAM clears of the top and the bands
  logic [STARTUP_W-1:0] startup_count;
  logic       startup_clk;

  // gates are held open during reset, so that a simulation whose reset starts low still
  // clears the registers behind them
  lib_clock_gate u_startup_gate (
    .clk        (clk),
    .enable     (~clears_done | ~rst_n),
    .test_enable(scan_en),
    .gated_clk  (startup_clk)
  );

  always_ff @(posedge startup_clk or negedge rst_n) begin
    if (!rst_n) begin
      startup_count <= '0;
      clears_done <= 1'b0;
    end else begin
      startup_count <= startup_count + 1'b1;
      clears_done <= startup_count == STARTUP_W'(STARTUP_CYCLES - 1);
    end
  end

  // active period, P - 1
  logic [17:0] shot_last;

  // check stage 1, ranges and bin 0 times
  logic [3:0][16:0] bin0_sum;
  logic [3:0][16:0] bin0_time;
  logic [17:0]      period;

  assign period = {set_shot_period, 2'b00};

  for (genvar k = 0; k < 4; k++) begin : g_bin0
    assign bin0_sum[k] = {1'b0, set_range_zero[k]} + BIN0_DELAY;
    if (k == 0) begin : g_first
      assign bin0_time[k] = {1'b0, bin0_sum[k][16:1]};
    end else begin : g_later
      assign bin0_time[k] = {1'b0, set_offset[k]} + {1'b0, bin0_sum[k][16:1]};
    end
  end

  // the last bin of every band falls before its next launch, in samples
  // Band 0's bin count stands for all four, because a set with unequal counts is refused anyway.
  logic signed [20:0] last_bin_limit;
  logic [3:0]         last_bin_ok;

  assign last_bin_limit = $signed({2'd0, set_shot_period, 3'd0}) - $signed(21'({set_n_bins[0], 3'd0})) - $signed({4'd0, BIN0_DELAY}) + 21'sd8;

  for (genvar k = 0; k < 4; k++) begin : g_last_bin
    assign last_bin_ok[k] = $signed({5'd0, set_range_zero[k]}) < last_bin_limit;
  end

  // switch-over terms of the new set, judged against the running set's own
  // A band's old shot must end, and its old strobe fall, before the band's first new launch.
  logic signed [21:0] new_cut_base [4];
  logic signed [21:0] new_strobe_base [4];
  logic signed [21:0] new_offset_2x [4];
  logic signed [21:0] new_offset_1x [4];

  for (genvar k = 0; k < 4; k++) begin : g_switch_terms
    if (k == 0) begin : g_first
      assign new_offset_1x[k] = 22'sd0;
    end else begin : g_later
      assign new_offset_1x[k] = $signed({6'd0, set_offset[k]});
    end
    assign new_offset_2x[k] = new_offset_1x[k] <<< 1;
    assign new_cut_base[k] = $signed({5'd0, bin0_sum[k]}) + $signed(22'({set_n_bins[0] - 1'b1, 3'd0}))
                             + new_offset_2x[k] - $signed({3'd0, period, 1'b0});
    assign new_strobe_base[k] = $signed({14'd0, set_strobe_width}) + new_offset_1x[k] - $signed({4'd0, period});
  end

  logic             check_valid;
  logic             known_ok;
  logic             bins_ok;
  logic             last_bins_ok;
  logic             offsets_ok;
  logic             width_ok;
  logic [3:0][16:0] check_bin0;
  logic [17:0]      check_period;
  logic             check_clk;

  // The first stage is read only from the clock after set_taken on, and the crossing holds its set
  // still from there, so the stage loads only at set_taken.
  lib_clock_gate u_check_gate (
    .clk        (clk),
    .enable     (set_taken | ~rst_n),
    .test_enable(scan_en),
    .gated_clk  (check_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_valid <= 1'b0;
    end else begin
      check_valid <= set_taken | ((check_valid | check_done) & apply);
    end
  end

  always_ff @(posedge check_clk or negedge rst_n) begin
    if (!rst_n) begin
      known_ok <= 1'b0;
      bins_ok <= 1'b0;
      last_bins_ok <= 1'b0;
      offsets_ok <= 1'b0;
      width_ok <= 1'b0;
      check_bin0 <= '0;
      check_period <= 18'd0;
    end else begin
      known_ok <= set_bands_known;
      bins_ok <= (set_n_bins[0] == set_n_bins[1]) & (set_n_bins[1] == set_n_bins[2])
                 & (set_n_bins[2] == set_n_bins[3]) & (set_n_bins[0] != '0)
                 & (set_n_bins[0] <= (BIN_W + 1)'(1 << BIN_W));
      last_bins_ok <= &last_bin_ok;
      offsets_ok <= ({2'b00, set_offset[1]} < period) & ({2'b00, set_offset[2]} < period)
                    & ({2'b00, set_offset[3]} < period);
      width_ok <= (set_strobe_width != 8'd0) & ({10'd0, set_strobe_width} < period);
      check_bin0 <= bin0_time;
      check_period <= period;
    end
  end

  logic signed [21:0] check_offset_2x [4];
  logic signed [21:0] check_offset_1x [4];
  logic signed [21:0] check_cut_base [4];
  logic signed [21:0] check_strobe_base [4];

  always_ff @(posedge check_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 4; k++) begin
        check_offset_2x[k] <= 22'sd0;
        check_offset_1x[k] <= 22'sd0;
        check_cut_base[k] <= 22'sd0;
        check_strobe_base[k] <= 22'sd0;
      end
    end else begin
      for (int k = 0; k < 4; k++) begin
        check_offset_2x[k] <= new_offset_2x[k];
        check_offset_1x[k] <= new_offset_1x[k];
        check_cut_base[k] <= new_cut_base[k];
        check_strobe_base[k] <= new_strobe_base[k];
      end
    end
  end

  // check stage 2, bin 0 distances with the wrap from band 3 to band 0
  logic       spacing_ok;
  logic [2:0] step_ok;
  logic       wrap_ok;

  for (genvar k = 0; k < 3; k++) begin : g_spacing
    assign step_ok[k] = {1'b0, check_bin0[k+1]} >= {1'b0, check_bin0[k]} + 18'd12;
  end

  assign wrap_ok = {2'b00, check_bin0[0]} + {1'b0, check_period} >= {2'b00, check_bin0[3]} + 19'd12;

  // while shots run, the new band 0 follows the running band 3 across the switch
  // After a stop the running rules hold for one more period of the set that launched the last
  // shots, since their bins and strobes run on into it.
  logic [16:0] active_bin0_last;
  logic        switch_ok;
  logic        draining;
  logic        judged;

  assign judged = running | draining;

  logic signed [21:0] active_cut_base [4];
  logic signed [21:0] active_strobe_base [4];
  logic [3:0]         cut_ok;
  logic [3:0]         strobe_ok;

  for (genvar k = 0; k < 4; k++) begin : g_switch_check
    assign cut_ok[k] = active_cut_base[k] < check_offset_2x[k];
    assign strobe_ok[k] = active_strobe_base[k] < check_offset_1x[k];
  end

  assign switch_ok = ~judged | (({2'b00, check_bin0[0]} + {1'b0, shot_last} >= {2'b00, active_bin0_last} + 19'd11)
                                 & (&cut_ok) & (&strobe_ok));
  assign spacing_ok = &step_ok & wrap_ok & switch_ok;

  // verdict
  // A verdict that meets a switch to the staged set is dropped and the check made again, so that
  // the new set is always judged against the set that runs before it.
  logic check_done;
  logic accept;
  logic take;

  assign take = accept & ~apply;
  assign accept_taken = take;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_done <= 1'b0;
      accept <= 1'b0;
    end else begin
      check_done <= check_valid & ~apply;
      accept <= check_valid & ~apply & known_ok & bins_ok & last_bins_ok & offsets_ok & width_ok & spacing_ok;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      refused <= 1'b0;
    end else if (check_done & ~apply) begin
      refused <= ~accept;
    end
  end

  // staged set
  // The crossing holds its set still for many cycles after set_taken, so it is copied from there.
  logic             staged_valid;
  logic [6:0]       staged_age;
  logic [15:0]      staged_shot_period;
  logic [3:1][15:0] staged_offset;
  logic [7:0]       staged_strobe_width;
  logic             staged_run;
  logic             staged_live_only;
  logic [16:0]      staged_bin0_last;
  logic signed [21:0] staged_cut_base [4];
  logic signed [21:0] staged_strobe_base [4];
  logic             apply;
  logic             staged_clk;
  logic             age_clk;
  logic             active_clk;
  logic             shape_clk;

  // staged and active sets load only at a take or an apply, and the age only until it stands
  lib_clock_gate u_staged_gate (
    .clk        (clk),
    .enable     (take | ~rst_n),
    .test_enable(scan_en),
    .gated_clk  (staged_clk)
  );

  lib_clock_gate u_age_gate (
    .clk        (clk),
    .enable     (take | apply | ~staged_age[6] | ~rst_n),
    .test_enable(scan_en),
    .gated_clk  (age_clk)
  );

  lib_clock_gate u_active_gate (
    .clk        (clk),
    .enable     (apply | ~rst_n),
    .test_enable(scan_en),
    .gated_clk  (active_clk)
  );

  // A stop keeps the shape of the set that launched the last shots for the running rules
  lib_clock_gate u_shape_gate (
    .clk        (clk),
    .enable     ((apply & (staged_run | ~judged)) | ~rst_n),
    .test_enable(scan_en),
    .gated_clk  (shape_clk)
  );

  always_ff @(posedge staged_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 4; k++) begin
        staged_cut_base[k] <= 22'sd0;
        staged_strobe_base[k] <= 22'sd0;
      end
    end else begin
      for (int k = 0; k < 4; k++) begin
        staged_cut_base[k] <= check_cut_base[k];
        staged_strobe_base[k] <= check_strobe_base[k];
      end
    end
  end

  always_ff @(posedge shape_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 4; k++) begin
        active_cut_base[k] <= 22'sd0;
        active_strobe_base[k] <= 22'sd0;
      end
    end else begin
      for (int k = 0; k < 4; k++) begin
        active_cut_base[k] <= staged_cut_base[k];
        active_strobe_base[k] <= staged_strobe_base[k];
      end
    end
  end

  always_ff @(posedge staged_clk or negedge rst_n) begin
    if (!rst_n) begin
      staged_shot_period <= 16'd0;
      staged_offset <= '0;
      staged_strobe_width <= 8'd0;
      staged_run <= 1'b0;
      staged_live_only <= 1'b0;
      staged_bin0_last <= 17'd0;
    end else begin
      staged_shot_period <= set_shot_period;
      staged_offset <= set_offset;
      staged_strobe_width <= set_strobe_width;
      staged_run <= set_run;
      staged_live_only <= set_live_only;
      staged_bin0_last <= check_bin0[3];
    end
  end

  always_ff @(posedge age_clk or negedge rst_n) begin
    if (!rst_n) begin
      staged_valid <= 1'b0;
      staged_age <= 7'd0;
    end else if (take) begin
      staged_valid <= 1'b1;
      staged_age <= 7'd0;
    end else begin
      staged_valid <= staged_valid & ~apply;
      staged_age <= staged_age + {6'd0, ~staged_age[6]};
    end
  end

  // stagger weights of the staged set
  // A new commit needs a whole ring handshake, so no other check starts while the
  // weights of a taken set are being divided.
  logic [3:1][7:0] divided_weight;
  logic            divided;
  logic            weight_wanted;
  logic [3:1][7:0] staged_weight;
  logic            weight_clk;

  top_weights u_weights (
    .clk    (clk),
    .rst_n  (rst_n),
    .scan_en(scan_en),
    .start  (check_valid),
    .bin0   (check_bin0),
    .period (check_period),
    .weight (divided_weight),
    .done   (divided)
  );

  lib_clock_gate u_weight_gate (
    .clk        (clk),
    .enable     (take | (divided & weight_wanted) | ~rst_n),
    .test_enable(scan_en),
    .gated_clk  (weight_clk)
  );

  always_ff @(posedge weight_clk or negedge rst_n) begin
    if (!rst_n) begin
      weight_wanted <= 1'b0;
      staged_weight <= '0;
    end else if (take) begin
      weight_wanted <= 1'b1;
    end else if (divided & weight_wanted) begin
      weight_wanted <= 1'b0;
      staged_weight <= divided_weight;
    end
  end

  always_ff @(posedge active_clk or negedge rst_n) begin
    if (!rst_n) begin
      stagger_weight <= '0;
    end else begin
      stagger_weight <= staged_weight;
    end
  end

  // shot counter over P clocks
  // P - 1 always ends in binary 11, so the count just before it is P - 1 with bit 0 cleared.
  logic [17:0]      shot_count;
  logic             at_last;
  logic [3:1][15:0] active_offset;
  logic [7:0]       active_strobe_width;
  logic             shot_end;

  assign shot_end = running & at_last;
  assign apply = staged_valid & staged_age[6] & (shot_end | (~running & clears_done));

  always_ff @(posedge active_clk or negedge rst_n) begin
    if (!rst_n) begin
      active_offset <= '0;
      active_strobe_width <= 8'd0;
      live_only <= 1'b0;
    end else begin
      active_offset <= staged_offset;
      active_strobe_width <= staged_strobe_width;
      live_only <= staged_live_only;
    end
  end

  always_ff @(posedge shape_clk or negedge rst_n) begin
    if (!rst_n) begin
      shot_last <= 18'd0;
      active_bin0_last <= 17'd0;
    end else begin
      shot_last <= {staged_shot_period - 16'd1, 2'b11};
      active_bin0_last <= staged_bin0_last;
    end
  end

  // The counter runs on through the period after a stop, without launches. A stop set that
  // applies while that period runs leaves it running.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      draining <= 1'b0;
      shot_count <= 18'd0;
      at_last <= 1'b0;
    end else if (apply & (staged_run | running)) begin
      running <= staged_run;
      draining <= running & ~staged_run;
      shot_count <= 18'd0;
      at_last <= 1'b0;
    end else if (judged & at_last) begin
      draining <= 1'b0;
      shot_count <= 18'd0;
      at_last <= 1'b0;
    end else if (judged) begin
      shot_count <= shot_count + 18'd1;
      at_last <= shot_count == {shot_last[17:1], 1'b0};
    end
  end

  // launches, strobes and marks, band k on launch lane 3 - k
  // A band owes its switch mark from the apply until the mark reaches mark_2, from which the
  // lane register loads the mark's first cycle. An accept sent in that clock arrives with it.
  logic [3:0]      launch;
  logic [3:0]      switch_pending;
  logic [3:0][7:0] strobe_left;
  logic [3:0]      mark_1;
  logic [3:0]      mark_2;
  logic [3:0]      switch_1;
  logic [3:0]      switch_2;
  logic [3:0]      switch_3;

  for (genvar k = 0; k < 4; k++) begin : g_band
    if (k == 0) begin : g_first
      assign launch[k] = running & (shot_count == 18'd0);
    end else begin : g_later
      assign launch[k] = running & (shot_count == {2'b00, active_offset[k]});
    end

    // the first launch after a start or a new set is a switch mark
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        switch_pending[k] <= 1'b0;
      end else if (apply) begin
        switch_pending[k] <= 1'b1;
      end else if (launch[k]) begin
        switch_pending[k] <= 1'b0;
      end
    end

    assign switch_owed[k] = (switch_pending[k] & running) | switch_1[k];

    // the strobe count is clocked only from its launch until it runs out
    logic strobe_clk;

    lib_clock_gate u_strobe_gate (
      .clk        (clk),
      .enable     (launch[k] | (strobe_left[k] != 8'd0) | ~rst_n),
      .test_enable(scan_en),
      .gated_clk  (strobe_clk)
    );

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        launch_strobe[k] <= 1'b0;
      end else if (launch[k]) begin
        launch_strobe[k] <= 1'b1;
      end else if (strobe_left[k] == 8'd0) begin
        launch_strobe[k] <= 1'b0;
      end
    end

    always_ff @(posedge strobe_clk or negedge rst_n) begin
      if (!rst_n) begin
        strobe_left[k] <= 8'd0;
      end else if (launch[k]) begin
        strobe_left[k] <= active_strobe_width - 8'd1;
      end else begin
        strobe_left[k] <= strobe_left[k] - 8'd1;
      end
    end

    // mark delay for the capture and launch registers
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        mark_1[k] <= 1'b0;
        mark_2[k] <= 1'b0;
        switch_1[k] <= 1'b0;
        switch_2[k] <= 1'b0;
        switch_3[k] <= 1'b0;
      end else begin
        mark_1[k] <= launch[k];
        mark_2[k] <= mark_1[k];
        switch_1[k] <= launch[k] & switch_pending[k];
        switch_2[k] <= switch_1[k];
        switch_3[k] <= switch_2[k];
      end
    end

    // launch lane register at the west edge, two cycles for a switch mark
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        lch[3-k] <= 1'b0;
      end else begin
        lch[3-k] <= mark_2[k] | switch_3[k];
      end
    end
  end

endmodule
