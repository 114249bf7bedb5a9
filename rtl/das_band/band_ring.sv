// Ring node of the band with its configuration registers, the commit crossing into clk
// and the status returned through synchronizers. Registers follow the ring reset, and
// the pending set in the core follows the core reset.
module band_ring
  import das_pkg::*;
#(
  parameter int BIN_W = 11
) (
  input  logic       ring_clk,
  input  logic       ring_rst_n,
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic [7:0] ring_in,
  output logic [7:0] ring_out,
  output bin_types#(BIN_W)::band_cfg_t pending,
  output logic       taken,
  input  logic       applied,
  input  logic       clear_done
);

  // Reset configuration in band_cfg_t's order: every bin, band enabled
  localparam logic [BIN_W+49:0] CFG_RESET = {32'd0, 16'd0, (BIN_W + 1)'(1 << BIN_W), 1'b1};

  logic [6:0]  addr;
  logic        write;
  logic [31:0] data;
  logic [31:0] read_data;
  bin_types#(BIN_W)::band_cfg_t registers;
  logic        commit;
  logic        pending_new;
  logic        running;
  logic [2:0]  status_core;
  logic [2:0]  status;

  ring_node u_node (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in(ring_in),
    .ring_out(ring_out),
    .addr(addr),
    .read_data(read_data),
    .write(write),
    .data(data),
    .snoop_done(),
    .snoop_write(),
    .snoop_target()
  );

  // Registers
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      registers <= CFG_RESET;
    end else if (write) begin
      case (addr)
        BAND_NCO_FREQ: registers.freq <= data;
        BAND_RANGE_ZERO: registers.range_zero <= data[15:0];
        BAND_N_BINS: registers.n_bins <= data[BIN_W:0];
        BAND_CONTROL: registers.enable <= data[0];
        default: ;
      endcase
    end
  end

  always_comb begin
    case (addr)
      BAND_NCO_FREQ: read_data = registers.freq;
      BAND_RANGE_ZERO: read_data = {16'd0, registers.range_zero};
      BAND_N_BINS: read_data = 32'(registers.n_bins);
      BAND_CONTROL: read_data = {31'd0, registers.enable};
      BAND_STATUS: read_data = {29'd0, status};
      default: read_data = 32'd0;
    endcase
  end

  // Commit into the core
  assign commit = write && addr == REG_COMMIT;

  cfg_crossing #(
    .WIDTH($bits(registers)),
    .RESET(CFG_RESET)
  ) u_crossing (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .start(commit),
    .ring_data(registers),
    .busy(),
    .refresh(),
    .launch(),
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .pending(pending),
    .taken(taken)
  );

  // Status, reading 0 until the clear is done
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_new <= 1'b0;
      running <= 1'b0;
      status_core <= 3'd0;
    end else begin
      if (taken) begin
        pending_new <= 1'b1;
      end else if (applied) begin
        pending_new <= 1'b0;
      end
      if (applied) begin
        running <= 1'b1;
      end
      status_core <= clear_done ? {running, pending_new, 1'b1} : 3'd0;
    end
  end

  for (genvar i = 0; i < 3; i++) begin : g_status
    lib_sync2 u_status_sync (
      .clk(ring_clk),
      .rst_n(ring_rst_n),
      .d(status_core[i]),
      .q(status[i])
    );
  end

endmodule
