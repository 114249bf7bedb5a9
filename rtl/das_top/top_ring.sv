// Ring entry and exit registers and the top's ring node. The node keeps the top registers and a
// shadow of each band's RANGE_ZERO and N_BINS, taken from the write frames that pass it, so that a
// commit carries everything the launch generator checks. The commit crosses into clk as one set.
module top_ring
  import das_pkg::*;
(
  input  logic             ring_clk,
  input  logic             ring_rst_n,
  input  logic             clk,
  input  logic             rst_n,
  input  logic [7:0]       ring_in,
  output logic [7:0]       ring_out,
  output logic [7:0]       ring_west,
  input  logic [7:0]       ring_east,
  output logic             set_taken,
  output logic [15:0]      set_shot_period,
  output logic [3:1][15:0] set_offset,
  output logic [7:0]       set_strobe_width,
  output logic             set_run,
  output logic [3:0][15:0] set_range_zero,
  output logic [3:0][11:0] set_n_bins,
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

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      shot_period <= 16'd2064;
      offset[1] <= 16'd12;
      offset[2] <= 16'd24;
      offset[3] <= 16'd36;
      strobe_width <= 8'd8;
      run <= 1'b0;
    end else if (write) begin
      case (addr)
        TOP_SHOT_PERIOD: shot_period <= data[15:0];
        TOP_OFFSET1: offset[1] <= data[15:0];
        TOP_OFFSET2: offset[2] <= data[15:0];
        TOP_OFFSET3: offset[3] <= data[15:0];
        TOP_STROBE_WIDTH: strobe_width <= data[7:0];
        TOP_CONTROL: run <= data[0];
        default: ;
      endcase
    end
  end

  // band shadows from the write frames that pass the node
  logic [3:0][15:0] range_zero;
  logic [3:0][11:0] n_bins;

  for (genvar k = 0; k < 4; k++) begin : g_shadow
    logic band_write;

    assign band_write = snoop_done & snoop_write & ((snoop_target == k) | (snoop_target == RING_TARGET_ALL));

    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
      if (!ring_rst_n) begin
        range_zero[k] <= 16'd0;
        n_bins[k] <= 12'd2048;
      end else if (band_write) begin
        if (addr == BAND_RANGE_ZERO) begin
          range_zero[k] <= data[15:0];
        end
        if (addr == BAND_N_BINS) begin
          n_bins[k] <= data[11:0];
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
      TOP_CONTROL: read_data[0] = run;
      TOP_STATUS: read_data[3:0] = {commit_busy, running_ring, clears_done_ring, refused_ring};
      default: ;
    endcase
    for (int k = 0; k < 4; k++) begin
      if (addr == TOP_RANGE_ZERO + 7'(k)) begin
        read_data[15:0] = range_zero[k];
      end
      if (addr == TOP_N_BINS + 7'(k)) begin
        read_data[11:0] = n_bins[k];
      end
    end
  end

  // commit crossing
  localparam int SET_BITS = 185;

  logic                commit_start;
  logic [SET_BITS-1:0] ring_set;
  logic [SET_BITS-1:0] core_set;

  assign commit_start = write & (addr == REG_COMMIT);
  assign ring_set = {run, strobe_width, offset, shot_period, range_zero, n_bins};

  cfg_crossing #(
    .WIDTH (SET_BITS)
  ) u_commit (
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .start      (commit_start),
    .ring_data  (ring_set),
    .busy       (commit_busy),
    .clk        (clk),
    .rst_n      (rst_n),
    .pending    (core_set),
    .taken      (set_taken)
  );

  assign {set_run, set_strobe_width, set_offset, set_shot_period, set_range_zero, set_n_bins} = core_set;

endmodule
