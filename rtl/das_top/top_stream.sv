// Interleaving of the four lanes into one stream, with output registers at the east edge.
module top_stream #(
  parameter int BIN_W = 11
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             live_only,
  input  logic [1:0]       slot,
  input  logic [3:0]       update_valid,
  input  logic [3:0]       update_live,
  input  logic [3:0][BIN_W-1:0] update_bin,
  input  logic [3:0][15:0] update_phase,
  output logic             out_valid,
  output logic [16:0]      out_phase,
  output logic [BIN_W-1:0] out_bin,
  output logic [1:0]       out_band
);

  // one-entry buffer per lane
  logic [3:0]       buffer_full;
  logic [3:0]       buffer_live;
  logic [3:0][BIN_W-1:0] buffer_bin;
  logic [3:0][15:0] buffer_phase;
  logic [3:0]       drain;
  logic [3:0]       pass;

  for (genvar m = 0; m < 4; m++) begin : g_buffer
    logic buffer_clk;

    assign drain[m] = (slot == m) & buffer_full[m];
    assign pass[m] = (slot == m) & ~buffer_full[m] & update_valid[m];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        buffer_full[m] <= 1'b0;
      end else begin
        buffer_full[m] <= (update_valid[m] & ~pass[m]) | (buffer_full[m] & ~drain[m]);
      end
    end

    // gates are held open during reset, so that a simulation whose reset starts low still
    // clears the registers behind them
    lib_clock_gate u_buffer_gate (
      .clk        (clk),
      .enable     ((update_valid[m] & ~pass[m]) | ~rst_n),
      .test_enable(scan_en),
      .gated_clk  (buffer_clk)
    );

    always_ff @(posedge buffer_clk or negedge rst_n) begin
      if (!rst_n) begin
        buffer_live[m] <= 1'b0;
        buffer_bin[m] <= '0;
        buffer_phase[m] <= 16'd0;
      end else begin
        buffer_live[m] <= update_live[m];
        buffer_bin[m] <= update_bin[m];
        buffer_phase[m] <= update_phase[m];
      end
    end
  end

  // lane m owns the slot in which the slot counter equals m
  logic        word_valid;
  logic        word_live;
  logic [BIN_W-1:0] word_bin;
  logic [15:0] word_phase;

  assign word_valid = (buffer_full[slot] | update_valid[slot]) & (word_live | ~live_only);
  assign word_live = buffer_full[slot] ? buffer_live[slot] : update_live[slot];
  assign word_bin = buffer_full[slot] ? buffer_bin[slot] : update_bin[slot];
  assign word_phase = buffer_full[slot] ? buffer_phase[slot] : update_phase[slot];

  // output registers, zero between words
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_phase <= 17'd0;
      out_bin <= '0;
      out_band <= 2'd0;
    end else begin
      out_valid <= word_valid;
      out_phase <= word_valid ? {word_live, word_phase} : 17'd0;
      out_bin <= word_valid ? word_bin : '0;
      out_band <= word_valid ? 2'd3 - slot : 2'd0;
    end
  end

endmodule
