// Stagger weights of a checked set: W[k] = floor(256 * (B_k - B_(k-1)) / P), held at 255, for the
// loop's own-step correction. One restoring divider finds the eight quotient bits of each band in
// turn, one bit per cycle, and done rises 29 cycles after start, when all three weights stand. A
// distance of P or more, or a negative one, gives 255; the check refuses such a set anyway.
module top_weights (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             start,
  input  logic [3:0][16:0] bin0,
  input  logic [17:0]      period,
  output logic [3:1][7:0]  weight,
  output logic             done
);

  logic [1:0]  band;
  logic [3:0]  step;
  logic        busy;
  logic [17:0] divisor;
  logic [17:0] remainder;
  logic [7:0]  quotient;
  logic        held;
  logic [17:0] distance;
  logic        saturate;
  logic [18:0] doubled;
  logic        fits;
  logic        last_step;
  logic        divider_clk;
  logic        weight_clk;

  // step 0 loads the band's distance, steps 1 to 8 find its bits
  assign distance = {1'b0, bin0[band]} - {1'b0, bin0[band-2'd1]};
  assign saturate = distance[17] | (distance >= divisor);
  assign doubled = {remainder, 1'b0};
  assign fits = doubled >= {1'b0, divisor};
  assign last_step = step == 4'd8;

  // divider clocked only while it works
  // gates are held open during reset, so that a simulation whose reset starts low still
  // clears the registers behind them
  lib_clock_gate u_divider_gate (
    .clk        (clk),
    .enable     (start | busy | ~rst_n),
    .test_enable(scan_en),
    .gated_clk  (divider_clk)
  );

  always_ff @(posedge divider_clk or negedge rst_n) begin
    if (!rst_n) begin
      band <= 2'd1;
      step <= 4'd0;
      busy <= 1'b0;
      divisor <= 18'd0;
    end else begin
      if (start) begin
        band <= 2'd1;
        step <= 4'd0;
        busy <= 1'b1;
        divisor <= period;
      end else begin
        step <= last_step ? 4'd0 : step + 4'd1;
        if (last_step) begin
          band <= band + 2'd1;
          busy <= band != 2'd3;
        end
      end
    end
  end

  always_ff @(posedge divider_clk or negedge rst_n) begin
    if (!rst_n) begin
      remainder <= 18'd0;
      quotient <= 8'd0;
      held <= 1'b0;
    end else if (busy) begin
      if (step == 4'd0) begin
        remainder <= saturate ? 18'd0 : distance;
        quotient <= 8'd0;
        held <= saturate;
      end else begin
        remainder <= fits ? 18'(doubled - {1'b0, divisor}) : doubled[17:0];
        quotient <= {quotient[6:0], fits | held};
      end
    end
  end

  // each band's weight is taken one cycle after its last bit
  logic       store;
  logic [1:0] store_band;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      store <= 1'b0;
      store_band <= 2'd1;
      done <= 1'b0;
    end else begin
      store <= busy & last_step;
      store_band <= band;
      done <= store & (store_band == 2'd3);
    end
  end

  lib_clock_gate u_weight_gate (
    .clk        (clk),
    .enable     (store | ~rst_n),
    .test_enable(scan_en),
    .gated_clk  (weight_clk)
  );

  for (genvar k = 1; k < 4; k++) begin : g_weight
    always_ff @(posedge weight_clk or negedge rst_n) begin
      if (!rst_n) begin
        weight[k] <= 8'd0;
      end else if (store & (store_band == k)) begin
        weight[k] <= quotient;
      end
    end
  end

endmodule
