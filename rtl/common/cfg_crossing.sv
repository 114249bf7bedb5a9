// Configuration crossing from ring_clk into clk by a four-phase request and acknowledge.
// A start copies the ring's registers into the commit register, which holds still until
// the handshake ends. The core captures it when the synchronized request is first seen
// high and keeps the capture only if the request is still high three cycles later, so a
// commit cut by the ring reset is dropped whole. After a core reset the core asks for the
// ring's configuration again by itself.
module cfg_crossing #(
  parameter int               WIDTH = 32,
  parameter logic [WIDTH-1:0] RESET = '0
) (
  input  logic             ring_clk,
  input  logic             ring_rst_n,
  input  logic             start,
  input  logic [WIDTH-1:0] ring_data,
  output logic             busy,
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  output logic [WIDTH-1:0] pending,
  output logic             taken
);

  typedef enum logic [1:0] {
    IDLE,
    TEST,
    ACKNOWLEDGE
  } core_state_t;

  logic             request;
  logic [WIDTH-1:0] commit;
  logic             acknowledge_ring;
  logic             want_ring;
  logic             launch;
  logic             request_core;
  logic             acknowledge;
  logic             want;
  core_state_t      state;
  logic [1:0]       hold_count;
  logic [WIDTH-1:0] capture;
  logic             capture_clk;
  logic             pending_clk;
  logic             capture_load;
  logic             pending_load;

  // Ring side
  assign busy = request || acknowledge_ring;
  assign launch = (start || want_ring) && !busy;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      request <= 1'b0;
      commit <= '0;
    end else if (launch) begin
      request <= 1'b1;
      commit <= ring_data;
    end else if (request && acknowledge_ring) begin
      request <= 1'b0;
    end
  end

  lib_sync2 u_acknowledge_sync (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .d(acknowledge),
    .q(acknowledge_ring)
  );

  lib_sync2 u_want_sync (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .d(want),
    .q(want_ring)
  );

  // Core side
  lib_sync2 u_request_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(request),
    .q(request_core)
  );

  // The capture and the pending set are clocked only on their loads, and their gates hold them in
  // between. The pending gate is also open during reset, so that a simulation whose reset starts low
  // still clears the pending set.
  assign capture_load = state == IDLE && request_core;
  assign pending_load = state == TEST && request_core && hold_count == 2'd2;

  lib_clock_gate u_capture_gate (
    .clk        (clk),
    .enable     (capture_load),
    .test_enable(scan_en),
    .gated_clk  (capture_clk)
  );

  lib_clock_gate u_pending_gate (
    .clk        (clk),
    .enable     (pending_load || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (pending_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture <= commit;
  end

  always_ff @(posedge pending_clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= RESET;
    end else begin
      pending <= capture;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      hold_count <= 2'd0;
      acknowledge <= 1'b0;
      want <= 1'b1;
      taken <= 1'b0;
    end else begin
      taken <= 1'b0;
      case (state)
        IDLE: begin
          hold_count <= 2'd0;
          if (request_core) begin
            state <= TEST;
          end
        end
        TEST: begin
          hold_count <= hold_count + 2'd1;
          if (!request_core) begin
            state <= IDLE;
          end else if (hold_count == 2'd2) begin
            state <= ACKNOWLEDGE;
            acknowledge <= 1'b1;
            want <= 1'b0;
            taken <= 1'b1;
          end
        end
        default: begin
          if (!request_core) begin
            state <= IDLE;
            acknowledge <= 1'b0;
          end
        end
      endcase
    end
  end

endmodule
