// Shot timing of the band. A switch mark applies the pending configuration and sets the
// decimation grid so that instants fall on samples R + 7 + G + 8m from sample 0; other
// marks only start a shot on the running grid. From each mark a counter waits for bin 0's
// instant, and the bin counter then numbers the next n_bins instants. The pair and its
// tag leave together from one register stage.
module band_realign
  import das_pkg::*;
#(
  parameter int COMP_TAPS = 23
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [11:0]      x0_in,
  input  logic [11:0]      x1_in,
  input  logic             mark,
  input  logic             switch_mark,
  input  band_cfg_t        pending,
  output logic [11:0]      x0,
  output logic [11:0]      x1,
  output pair_tag_t        tag,
  output logic [31:0]      freq,
  output logic             enable,
  output logic             applied
);

  localparam logic [16:0] FIRST_OFFSET = 17'(7 + 4 * (COMP_TAPS - 1));

  band_cfg_t   active;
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
  logic [10:0] bin;
  logic        bins_running;
  logic        bins_switch;
  logic [10:0] last_bin;
  logic [10:0] bins_left;
  logic        bin_next_valid;
  logic [10:0] bin_next;

  // Instant of bin 0, in pairs from sample 0, and its position in the pair
  assign range_zero = switch_mark ? pending.range_zero : active.range_zero;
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
  assign bin_first = !mark && waiting && wait_count == 16'd1 && take && active.n_bins != 12'd0;

  // Bin numbering; a switch mark drops what is left of the previous shot
  assign bin_next_valid = bin_first || (bins_running && take && !switch_mark);
  assign bin_next = bin_first ? 11'd0 : bin + 11'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= BAND_CFG_RESET;
      last_bin <= 11'd2047;
      applied <= 1'b0;
      grid <= 2'd0;
      wait_count <= 16'd0;
      waiting <= 1'b0;
      wait_switch <= 1'b0;
      bin <= 11'd0;
      bins_left <= 11'd0;
      bins_running <= 1'b0;
      bins_switch <= 1'b0;
    end else begin
      if (switch_mark) begin
        active <= pending;
        last_bin <= pending.n_bins[11] ? 11'd2047 : pending.n_bins[10:0] - 11'd1;
      end
      applied <= switch_mark;
      grid <= grid_next;
      wait_count <= wait_next;
      waiting <= waiting_next;
      wait_switch <= shot_switch_next;
      if (bin_first) begin
        bin <= 11'd0;
        bins_left <= last_bin;
        bins_running <= last_bin != 11'd0;
      end else if (bin_next_valid) begin
        bin <= bin_next;
        bins_left <= bins_left - 11'd1;
        bins_running <= bins_left != 11'd1;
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
      tag.bin <= bin_next_valid ? bin_next : 11'd0;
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
