// Ring node. Every byte passes one register, and byte 0 of a frame leaves with its hop
// count raised by one. A node is addressed when the target equals the hop count on
// arrival (or is 7): a read then has bytes 2 to 6 replaced with the owner's value, and
// a write is handed to the owner after byte 6. Every frame that completes here is also
// reported on the snoop outputs, whatever its target.
module ring_node
  import das_pkg::*;
(
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [7:0]  ring_in,
  output logic [7:0]  ring_out,
  output logic [6:0]  addr,
  input  logic [31:0] read_data,
  output logic        write,
  output logic [31:0] data,
  output logic        snoop_done,
  output logic        snoop_write,
  output logic [2:0]  snoop_target
);

  logic [2:0]  count;
  logic        addressed;
  logic        frame_write;
  logic [2:0]  frame_target;
  logic [34:0] frame_data;
  logic [27:0] read_rest;
  logic        frame_start;
  logic        data_byte;
  logic        substitute;
  logic [6:0]  read_group;
  logic [7:0]  byte_out;

  // Byte decoding
  assign frame_start = ring_in[7];
  assign data_byte = !frame_start && count >= 3'd2;
  assign substitute = data_byte && addressed && !frame_write;
  assign read_group = (count == 3'd2) ? read_data[6:0] : read_rest[6:0];

  always_comb begin
    byte_out = ring_in;
    if (frame_start) begin
      byte_out[2:0] = ring_in[2:0] + 3'd1;
    end else if (substitute) begin
      byte_out = {1'b0, read_group};
    end
  end

  // Frame state
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      count <= 3'd0;
      addressed <= 1'b0;
      frame_write <= 1'b0;
      frame_target <= 3'd0;
      addr <= 7'd0;
      frame_data <= 35'd0;
      read_rest <= 28'd0;
    end else if (frame_start) begin
      count <= 3'd1;
      addressed <= (ring_in[5:3] == ring_in[2:0]) || (ring_in[5:3] == RING_TARGET_ALL);
      frame_write <= ring_in[6];
      frame_target <= ring_in[5:3];
    end else if (count == 3'd1) begin
      count <= 3'd2;
      addr <= ring_in[6:0];
    end else if (count != 3'd0) begin
      count <= (count == 3'd6) ? 3'd0 : count + 3'd1;
      frame_data <= {byte_out[6:0], frame_data[34:7]};
      if (count == 3'd2) begin
        read_rest <= {3'd0, read_data[31:7]};
      end else begin
        read_rest <= {7'd0, read_rest[27:7]};
      end
    end
  end

  // Output register and completion
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_out <= 8'd0;
      snoop_done <= 1'b0;
      write <= 1'b0;
    end else begin
      ring_out <= byte_out;
      snoop_done <= !frame_start && count == 3'd6;
      write <= !frame_start && count == 3'd6 && addressed && frame_write;
    end
  end

  assign data = frame_data[31:0];
  assign snoop_write = frame_write;
  assign snoop_target = frame_target;

endmodule
