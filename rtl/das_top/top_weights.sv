// Stagger weights of a checked set: W[k] = floor(256 * (B_k - B_(k-1)) / P), held at 255, for the loop's
// own-step correction. Three restoring dividers find the eight quotient bits, one per cycle, and the
// weights are ready nine cycles after start. A distance of P or more, or a negative one, gives 255; the
// check refuses such a set anyway.
module top_weights (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             start,
  input  logic [3:0][16:0] bin0,
  input  logic [17:0]      period,
  output logic [3:1][7:0]  weight,
  output logic             done
);

  logic [3:0]  count;
  logic        busy;
  logic [17:0] divisor;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= 4'd0;
      busy <= 1'b0;
      done <= 1'b0;
      divisor <= 18'd0;
    end else begin
      done <= busy & (count == 4'd7);
      if (start) begin
        count <= 4'd0;
        busy <= 1'b1;
        divisor <= period;
      end else if (busy) begin
        count <= count + 4'd1;
        busy <= count != 4'd7;
      end
    end
  end

  for (genvar k = 1; k < 4; k++) begin : g_band
    logic [17:0] distance;
    logic        saturate;
    logic [17:0] remainder;
    logic [18:0] doubled;
    logic        fits;
    logic        held;

    assign distance = {1'b0, bin0[k]} - {1'b0, bin0[k-1]};
    assign saturate = distance[17] | (distance >= period);
    assign doubled = {remainder, 1'b0};
    assign fits = doubled >= {1'b0, divisor};

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        remainder <= 18'd0;
        held <= 1'b0;
        weight[k] <= 8'd0;
      end else if (start) begin
        remainder <= saturate ? 18'd0 : distance;
        held <= saturate;
        weight[k] <= 8'd0;
      end else if (busy) begin
        remainder <= fits ? 18'(doubled - {1'b0, divisor}) : doubled[17:0];
        weight[k] <= {weight[k][6:0], fits | held};
      end
    end
  end

endmodule
