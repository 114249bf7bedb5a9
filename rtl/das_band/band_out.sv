// Result register on east lane 0 and the result lane rotation
module band_out (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [35:0]  result,
  input  logic         enable,
  input  logic         enable_load,
  input  logic [107:0] res_w,
  output logic [143:0] res_e
);

  logic        enable_result;
  logic [35:0] result_lane;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_result <= 1'b1;
      result_lane <= 36'd0;
    end else begin
      if (enable_load) begin
        enable_result <= enable;
      end
      result_lane <= enable_result ? result : 36'd0;
    end
  end

  assign res_e = {res_w, result_lane};

endmodule
