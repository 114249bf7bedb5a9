// Interleaving of the four lanes into one stream, with output registers at the east edge.
module top_stream (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [1:0]       slot,
  input  logic [3:0]       update_valid,
  input  logic [3:0]       update_live,
  input  logic [3:0][10:0] update_bin,
  input  logic [3:0][15:0] update_phase,
  output logic             out_valid,
  output logic [16:0]      out_phase,
  output logic [10:0]      out_bin,
  output logic [1:0]       out_band
);

  // one-entry buffer per lane
  logic [3:0]       buffer_full;
  logic [3:0]       buffer_live;
  logic [3:0][10:0] buffer_bin;
  logic [3:0][15:0] buffer_phase;
  logic [3:0]       drain;
  logic [3:0]       pass;

  for (genvar m = 0; m < 4; m++) begin : g_buffer
    assign drain[m] = (slot == m) & buffer_full[m];
    assign pass[m] = (slot == m) & ~buffer_full[m] & update_valid[m];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        buffer_full[m] <= 1'b0;
      end else begin
        buffer_full[m] <= (update_valid[m] & ~pass[m]) | (buffer_full[m] & ~drain[m]);
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        buffer_live[m] <= 1'b0;
        buffer_bin[m] <= 11'd0;
        buffer_phase[m] <= 16'd0;
      end else if (update_valid[m] & ~pass[m]) begin
        buffer_live[m] <= update_live[m];
        buffer_bin[m] <= update_bin[m];
        buffer_phase[m] <= update_phase[m];
      end
    end
  end

  // lane m owns the slot in which the slot counter equals m
  logic        word_valid;
  logic        word_live;
  logic [10:0] word_bin;
  logic [15:0] word_phase;

  assign word_valid = buffer_full[slot] | update_valid[slot];
  assign word_live = buffer_full[slot] ? buffer_live[slot] : update_live[slot];
  assign word_bin = buffer_full[slot] ? buffer_bin[slot] : update_bin[slot];
  assign word_phase = buffer_full[slot] ? buffer_phase[slot] : update_phase[slot];

  // output registers, zero between words
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_phase <= 17'd0;
      out_bin <= 11'd0;
      out_band <= 2'd0;
    end else begin
      out_valid <= word_valid;
      out_phase <= word_valid ? {word_live, word_phase} : 17'd0;
      out_bin <= word_valid ? word_bin : 11'd0;
      out_band <= word_valid ? 2'd3 - slot : 2'd0;
    end
  end

endmodule
