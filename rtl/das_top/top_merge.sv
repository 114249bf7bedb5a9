// Result lane registers at the west edge and per-lane bin counters.
module top_merge #(
  parameter int BIN_W = 11
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [143:0]     res,
  output logic [3:0]       beat_valid,
  output logic [3:0]       beat_first,
  output logic [3:0]       beat_announce,
  output logic [3:0]       beat_switch,
  output logic [3:0]       beat_dok,
  output logic [3:0]       beat_xok,
  output logic [3:0][15:0] beat_dphi,
  output logic [3:0][15:0] beat_xphi,
  output logic [3:0][BIN_W-1:0] beat_bin
);

  logic [3:0]       lane_valid;
  logic [3:0]       lane_first;
  logic [3:0]       lane_dok;
  logic [3:0]       lane_xok;
  logic [3:0][15:0] lane_dphi;
  logic [3:0][15:0] lane_xphi;
  logic [3:0][BIN_W-1:0] next_bin;

  for (genvar m = 0; m < 4; m++) begin : g_lane

    // lane register, fed straight from band 3's east edge
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        lane_valid[m] <= 1'b0;
        lane_first[m] <= 1'b0;
        lane_dok[m] <= 1'b0;
        lane_xok[m] <= 1'b0;
        lane_dphi[m] <= 16'd0;
        lane_xphi[m] <= 16'd0;
      end else begin
        lane_valid[m] <= res[36*m+35];
        lane_first[m] <= res[36*m+34];
        lane_dok[m] <= res[36*m+33];
        lane_xok[m] <= res[36*m+32];
        lane_dphi[m] <= res[36*m+31:36*m+16];
        lane_xphi[m] <= res[36*m+15:36*m];
      end
    end

    // bin numbering restarts at bin 0's beat
    logic bin_clk;

    assign beat_bin[m] = lane_first[m] ? '0 : next_bin[m];

    // gates are held open during reset, so that a simulation whose reset starts low still
    // clears the registers behind them
    lib_clock_gate u_bin_gate (
      .clk        (clk),
      .enable     (lane_valid[m] | ~rst_n),
      .test_enable(scan_en),
      .gated_clk  (bin_clk)
    );

    always_ff @(posedge bin_clk or negedge rst_n) begin
      if (!rst_n) begin
        next_bin[m] <= '0;
      end else begin
        next_bin[m] <= beat_bin[m] + 1'b1;
      end
    end

    assign beat_valid[m] = lane_valid[m];
    assign beat_first[m] = lane_first[m] & lane_valid[m];
    assign beat_announce[m] = lane_first[m] & ~lane_valid[m];
    assign beat_switch[m] = beat_announce[m] & lane_dok[m];
    assign beat_dok[m] = lane_dok[m];
    assign beat_xok[m] = lane_xok[m];
    assign beat_dphi[m] = lane_dphi[m];
    assign beat_xphi[m] = lane_xphi[m];

  end

endmodule
