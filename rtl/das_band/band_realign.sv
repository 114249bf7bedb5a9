// Shot timing of the band. A switch mark applies the set that the top accepted for it and
// sets the decimation grid so that instants fall on samples R + 7 + G + 8m from sample 0;
// other marks only start a shot on the running grid. From each mark a counter waits for
// bin 0's instant, and the bin counter then numbers the next n_bins instants. The pair and
// its tag leave together from one register stage.
module band_realign
  import das_pkg::*;
#(
  parameter int COMP_TAPS = 23,
  parameter int BIN_W = 11
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [11:0]      x0_in,
  input  logic [11:0]      x1_in,
  input  logic             mark,
  input  logic             switch_mark,
  input  logic             accept,
  input  logic             accept_late,
  input  logic             taken,
  input  bin_types#(BIN_W)::band_cfg_t pending,
  output logic [11:0]      x0,
  output logic [11:0]      x1,
  output bin_types#(BIN_W)::pair_tag_t tag,
  output logic [31:0]      freq,
  output logic             enable,
  output logic             applied
);

  localparam logic [16:0] FIRST_OFFSET = 17'(7 + 4 * (COMP_TAPS - 1));

  // Reset configuration in band_cfg_t's order: every bin, band enabled
  localparam logic [BIN_W+49:0] CFG_RESET = {32'd0, 16'd0, (BIN_W + 1)'(1 << BIN_W), 1'b1};

  bin_types#(BIN_W)::band_cfg_t active;
  bin_types#(BIN_W)::band_cfg_t next;
  bin_types#(BIN_W)::band_cfg_t later;
  logic        later_valid;
  logic        fresh;
  logic [15:0] range_zero;
  logic [16:0] first_instant;
  logic [15:0] first_pair;
  logic [1:0]  grid;
  logic [1:0]  grid_next;
  logic        take;
  logic [15:0] wait_count;
  logic        waiting;
  logic        wait_switch;
  logic [15:0] wait_next;
  logic        waiting_next;
  logic        shot_switch_next;
  logic        pre_first;
  logic        bin_first;
  logic [BIN_W-1:0] bin;
  logic        bins_running;
  logic        bins_switch;
  logic [BIN_W-1:0] last_bin;
  logic [BIN_W-1:0] bins_left;
  logic        bin_next_valid;
  logic [BIN_W-1:0] bin_next;

  // Instant of bin 0, in pairs from sample 0, and its position in the pair
  assign range_zero = switch_mark ? next.range_zero : active.range_zero;
  assign first_instant = {1'b0, range_zero} + FIRST_OFFSET;
  assign first_pair = first_instant[16:1];

  // Decimation grid, restarted only by a switch mark
  assign grid_next = switch_mark ? 2'd0 - first_pair[1:0] : grid + 2'd1;
  assign take = grid_next == 2'd0;

  // Wait from the mark to bin 0. Bin 0 lies at least 31 pairs after its mark, so neither
  // bin 0 nor the instant before it can fall on the mark's own pair, and both tests use
  // the registered count. A shot whose instants miss the grid (a single mark before any
  // switch mark) gets no bins.
  assign wait_next = mark ? first_pair : wait_count - 16'd1;
  assign waiting_next = mark || (waiting && wait_count != 16'd0);
  assign shot_switch_next = mark ? switch_mark : wait_switch;
  assign pre_first = !mark && waiting && wait_count == 16'd5 && take;
  assign bin_first = !mark && waiting && wait_count == 16'd1 && take && active.n_bins != '0;

  // Bin numbering; a switch mark drops what is left of the previous shot
  assign bin_next_valid = bin_first || (bins_running && take && !switch_mark);
  assign bin_next = bin_first ? '0 : bin + 1'b1;

  // Clock gates
  // Gates are held open during reset, so that a simulation whose reset starts low still
  // clears the registers behind them. The wait count is read only while waiting, so it
  // stops between shots. Without a switch mark a take comes with grid 3, so the bin
  // registers change only at such a take while a shot waits or runs, or at a switch mark.
  logic config_clk;
  logic next_clk;
  logic next_enable;
  logic wait_clk;
  logic bin_clk;
  logic wait_enable;
  logic bin_enable;

  assign next_enable = accept || accept_late || (taken && fresh) || (switch_mark && later_valid);
  assign wait_enable = mark || waiting;
  assign bin_enable = switch_mark || (grid == 2'd3 && (waiting || bins_running));

  lib_clock_gate u_config_gate (
    .clk        (clk),
    .enable     (switch_mark || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (config_clk)
  );

  lib_clock_gate u_next_gate (
    .clk        (clk),
    .enable     (next_enable || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (next_clk)
  );

  lib_clock_gate u_wait_gate (
    .clk        (clk),
    .enable     (wait_enable || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (wait_clk)
  );

  lib_clock_gate u_bin_gate (
    .clk        (clk),
    .enable     (bin_enable || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (bin_clk)
  );

  // Sets accepted by the top
  // An accept copies the pending set for the coming switch mark. A late accept comes while
  // this band still owes a switch mark to the set that the top already runs, so its copy
  // waits in later until that mark has taken next. The first set taken after a reset is
  // the one that the top checks after the reset, and it loads next by itself, as the
  // top's accept can come before the band's take.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fresh <= 1'b1;
    end else if (taken) begin
      fresh <= 1'b0;
    end
  end

  always_ff @(posedge next_clk or negedge rst_n) begin
    if (!rst_n) begin
      next <= CFG_RESET;
      later <= CFG_RESET;
      later_valid <= 1'b0;
    end else begin
      if (accept || (taken && fresh)) begin
        next <= pending;
      end else if (switch_mark && later_valid) begin
        next <= later;
      end
      if (accept_late) begin
        later <= pending;
      end
      later_valid <= accept_late || (later_valid && !switch_mark && !accept);
    end
  end

  // Configuration taken at a switch mark
  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= CFG_RESET;
      last_bin <= '1;
    end else begin
      active <= next;
      last_bin <= next.n_bins[BIN_W] ? '1 : next.n_bins[BIN_W-1:0] - 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      applied <= 1'b0;
      grid <= 2'd0;
      waiting <= 1'b0;
    end else begin
      applied <= switch_mark;
      grid <= grid_next;
      waiting <= waiting_next;
    end
  end

  always_ff @(posedge wait_clk or negedge rst_n) begin
    if (!rst_n) begin
      wait_count <= 16'd0;
      wait_switch <= 1'b0;
    end else begin
      wait_count <= wait_next;
      wait_switch <= shot_switch_next;
    end
  end

  always_ff @(posedge bin_clk or negedge rst_n) begin
    if (!rst_n) begin
      bin <= '0;
      bins_left <= '0;
      bins_running <= 1'b0;
      bins_switch <= 1'b0;
    end else begin
      if (bin_first) begin
        bin <= '0;
        bins_left <= last_bin;
        bins_running <= last_bin != '0;
      end else if (bin_next_valid) begin
        bin <= bin_next;
        bins_left <= bins_left - 1'b1;
        bins_running <= bins_left != BIN_W'(1);
      end else if (switch_mark) begin
        bins_running <= 1'b0;
      end
      if (bin_first) begin
        bins_switch <= shot_switch_next;
      end
    end
  end

  // Pair and tag
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x0 <= 12'd0;
      x1 <= 12'd0;
      tag <= '0;
    end else begin
      x0 <= x0_in;
      x1 <= x1_in;
      tag.restart <= switch_mark;
      tag.shot_start <= mark;
      tag.take <= take;
      tag.take_odd <= first_instant[0];
      tag.bin_valid <= bin_next_valid;
      tag.bin <= bin_next_valid ? bin_next : '0;
      tag.pre_first <= pre_first;
      if (bin_first || pre_first) begin
        tag.shot_switch <= shot_switch_next;
      end else begin
        tag.shot_switch <= bin_next_valid && bins_switch;
      end
    end
  end

  assign freq = active.freq;
  assign enable = active.enable;

endmodule
