// Ring entry and exit registers and the top's ring node. The node keeps the top registers and a
// shadow of each band's RANGE_ZERO and N_BINS, taken from the write frames that pass it, and a copy
// of each shadow as it stood at the band's last commit. A commit carries the top registers and the
// band copies that changed since the last one, and the core keeps each band's copy, so that the
// check judges the values that each band holds. The commit crosses into clk as one set.
module top_ring
  import das_pkg::*;
#(
  parameter int BIN_W = 11
) (
  input  logic             ring_clk,
  input  logic             ring_rst_n,
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [7:0]       ring_in,
  output logic [7:0]       ring_out,
  output logic [7:0]       ring_west,
  input  logic [7:0]       ring_east,
  output logic             set_taken,
  output logic [15:0]      set_shot_period,
  output logic [3:1][15:0] set_offset,
  output logic [7:0]       set_strobe_width,
  output logic             set_run,
  output logic             set_live_only,
  output logic [3:0][15:0] set_range_zero,
  output logic [3:0][BIN_W:0] set_n_bins,
  output logic             set_bands_known,
  input  logic             refused,
  input  logic             clears_done,
  input  logic             running
);

  localparam logic [6:0] TOP_SHOT_PERIOD = 7'h00;
  localparam logic [6:0] TOP_OFFSET1 = 7'h01;
  localparam logic [6:0] TOP_OFFSET2 = 7'h02;
  localparam logic [6:0] TOP_OFFSET3 = 7'h03;
  localparam logic [6:0] TOP_STROBE_WIDTH = 7'h04;
  localparam logic [6:0] TOP_CONTROL = 7'h05;
  localparam logic [6:0] TOP_STATUS = 7'h06;
  localparam logic [6:0] TOP_RANGE_ZERO = 7'h10;
  localparam logic [6:0] TOP_N_BINS = 7'h14;

  // entry register, then west on the feedthrough lane
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_west <= 8'd0;
    end else begin
      ring_west <= ring_in;
    end
  end

  // top node
  logic [7:0]  node_out;
  logic [6:0]  addr;
  logic [31:0] read_data;
  logic        write;
  logic [31:0] data;
  logic        snoop_done;
  logic        snoop_write;
  logic [2:0]  snoop_target;

  ring_node u_node (
    .ring_clk     (ring_clk),
    .ring_rst_n   (ring_rst_n),
    .ring_in      (ring_east),
    .ring_out     (node_out),
    .addr         (addr),
    .read_data    (read_data),
    .write        (write),
    .data         (data),
    .snoop_done   (snoop_done),
    .snoop_write  (snoop_write),
    .snoop_target (snoop_target)
  );

  // exit register
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_out <= 8'd0;
    end else begin
      ring_out <= node_out;
    end
  end

  // top registers
  logic [15:0]      shot_period;
  logic [3:1][15:0] offset;
  logic [7:0]       strobe_width;
  logic             run;
  logic             live_only;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      shot_period <= 16'((1 << BIN_W) + 16);
      offset[1] <= 16'd12;
      offset[2] <= 16'd24;
      offset[3] <= 16'd36;
      strobe_width <= 8'd8;
      run <= 1'b0;
      live_only <= 1'b0;
    end else if (write) begin
      case (addr)
        TOP_SHOT_PERIOD: shot_period <= data[15:0];
        TOP_OFFSET1: offset[1] <= data[15:0];
        TOP_OFFSET2: offset[2] <= data[15:0];
        TOP_OFFSET3: offset[3] <= data[15:0];
        TOP_STROBE_WIDTH: strobe_width <= data[7:0];
        TOP_CONTROL: begin
          run <= data[0];
          live_only <= data[1];
        end
        default: ;
      endcase
    end
  end

  // band shadows from the write frames that pass the node
  logic [3:0][15:0] range_zero;
  logic [3:0][BIN_W:0] n_bins;

  for (genvar k = 0; k < 4; k++) begin : g_shadow
    logic band_write;

    assign band_write = snoop_done & snoop_write & ((snoop_target == k) | (snoop_target == RING_TARGET_ALL));

    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
      if (!ring_rst_n) begin
        range_zero[k] <= 16'd0;
        n_bins[k] <= (BIN_W + 1)'(1 << BIN_W);
      end else if (band_write) begin
        if (addr == BAND_RANGE_ZERO) begin
          range_zero[k] <= data[15:0];
        end
        if (addr == BAND_N_BINS) begin
          n_bins[k] <= data[BIN_W:0];
        end
      end
    end
  end

  // core status into the ring domain
  logic refused_ring;
  logic clears_done_ring;
  logic running_ring;
  logic commit_busy;

  lib_sync2 u_refused_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (refused),
    .q     (refused_ring)
  );

  lib_sync2 u_clears_done_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (clears_done),
    .q     (clears_done_ring)
  );

  lib_sync2 u_running_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (running),
    .q     (running_ring)
  );

  // read data
  always_comb begin
    read_data = 32'd0;
    case (addr)
      TOP_SHOT_PERIOD: read_data[15:0] = shot_period;
      TOP_OFFSET1: read_data[15:0] = offset[1];
      TOP_OFFSET2: read_data[15:0] = offset[2];
      TOP_OFFSET3: read_data[15:0] = offset[3];
      TOP_STROBE_WIDTH: read_data[7:0] = strobe_width;
      TOP_CONTROL: read_data[1:0] = {live_only, run};
      TOP_STATUS: read_data[3:0] = {commit_busy, running_ring, clears_done_ring, refused_ring};
      default: ;
    endcase
    for (int k = 0; k < 4; k++) begin
      if (addr == TOP_RANGE_ZERO + 7'(k)) begin
        read_data[15:0] = range_zero[k];
      end
      if (addr == TOP_N_BINS + 7'(k)) begin
        read_data[BIN_W:0] = n_bins[k];
      end
    end
  end

  // band copies at each band's commit, which the ring nodes of the bands see before this one
  // A ring reset loses the copies while every band keeps what it took, so a band is known
  // again only once a commit to it has passed, or the request after a release of rst_n, which
  // every band also answers with its registers as they stand.
  logic [3:0][15:0]    committed_range_zero;
  logic [3:0][BIN_W:0] committed_n_bins;
  logic [3:0]          committed_new;
  logic [3:0]          band_known;
  logic [3:0]          band_commit;
  logic                commit_launch;
  logic                commit_refresh;

  for (genvar k = 0; k < 4; k++) begin : g_committed
    assign band_commit[k] = snoop_done & snoop_write & (addr == REG_COMMIT)
                            & ((snoop_target == k) | (snoop_target == RING_TARGET_ALL));

    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
      if (!ring_rst_n) begin
        committed_range_zero[k] <= 16'd0;
        committed_n_bins[k] <= (BIN_W + 1)'(1 << BIN_W);
        committed_new[k] <= 1'b0;
        band_known[k] <= 1'b0;
      end else begin
        if (band_commit[k] || (commit_launch && commit_refresh)) begin
          committed_range_zero[k] <= range_zero[k];
          committed_n_bins[k] <= n_bins[k];
          band_known[k] <= 1'b1;
        end
        committed_new[k] <= ~commit_launch & (band_commit[k] | committed_new[k]);
      end
    end
  end

  // commit crossing
  // A commit to every node reaches the bands before this node, so the band copies that it
  // carries are the shadows of that frame. The request after a core reset also carries the
  // shadows as they stand, since every band takes its registers as they stand then too.
  localparam int SET_BITS = 146 + 4 * (BIN_W + 1);

  logic                commit_start;
  logic [SET_BITS-1:0] ring_set;
  logic [SET_BITS-1:0] core_set;
  logic [3:0]          ring_band_new;
  logic [3:0]          ring_band_known;
  logic [3:0][15:0]    ring_range_zero;
  logic [3:0][BIN_W:0] ring_n_bins;

  assign commit_start = write & (addr == REG_COMMIT);
  for (genvar k = 0; k < 4; k++) begin : g_ring_band
    assign ring_band_new[k] = commit_refresh | band_commit[k] | committed_new[k];
    assign ring_band_known[k] = commit_refresh | band_commit[k] | band_known[k];
    assign ring_range_zero[k] = (commit_refresh | band_commit[k]) ? range_zero[k] : committed_range_zero[k];
    assign ring_n_bins[k] = (commit_refresh | band_commit[k]) ? n_bins[k] : committed_n_bins[k];
  end
  assign ring_set = {live_only, run, strobe_width, offset, shot_period, ring_band_known, ring_band_new, ring_range_zero,
                     ring_n_bins};

  cfg_crossing #(
    .WIDTH (SET_BITS)
  ) u_commit (
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .start      (commit_start),
    .ring_data  (ring_set),
    .busy       (commit_busy),
    .refresh    (commit_refresh),
    .launch     (commit_launch),
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .pending    (core_set),
    .taken      (set_taken)
  );

  logic [3:0]          core_band_new;
  logic [3:0]          core_band_known;
  logic [3:0][15:0]    core_range_zero;
  logic [3:0][BIN_W:0] core_n_bins;

  assign {set_live_only, set_run, set_strobe_width, set_offset, set_shot_period, core_band_known, core_band_new,
          core_range_zero, core_n_bins} = core_set;
  assign set_bands_known = &core_band_known;

  // band values that the core holds, replaced by a commit only where the band committed
  // The check reads them from set_taken on, and the crossing holds its set still from there.
  logic [3:0][15:0]    held_range_zero;
  logic [3:0][BIN_W:0] held_n_bins;
  logic                held_clk;

  lib_clock_gate u_held_gate (
    .clk        (clk),
    .enable     (set_taken | ~rst_n),
    .test_enable(scan_en),
    .gated_clk  (held_clk)
  );

  for (genvar k = 0; k < 4; k++) begin : g_held
    assign set_range_zero[k] = core_band_new[k] ? core_range_zero[k] : held_range_zero[k];
    assign set_n_bins[k] = core_band_new[k] ? core_n_bins[k] : held_n_bins[k];

    always_ff @(posedge held_clk or negedge rst_n) begin
      if (!rst_n) begin
        held_range_zero[k] <= 16'd0;
        held_n_bins[k] <= (BIN_W + 1)'(1 << BIN_W);
      end else begin
        held_range_zero[k] <= set_range_zero[k];
        held_n_bins[k] <= set_n_bins[k];
      end
    end
  end

endmodule
