// Configuration crossing from ring_clk into clk by a four-phase request and acknowledge.
// A start copies the ring's registers into the commit register, which holds still until
// the handshake ends. The core captures it when the synchronized request is first seen
// high and keeps the capture only if the request is still high three cycles later, so a
// commit cut by the ring reset is dropped whole. The ring side requests only while it sees
// the core ready, and after each core reset the core asks for the ring's configuration
// again by itself, once the ring has dropped any request from before the reset.
module cfg_crossing #(
  parameter int               WIDTH = 32,
  parameter logic [WIDTH-1:0] RESET = '0
) (
  input  logic             ring_clk,
  input  logic             ring_rst_n,
  input  logic             start,
  input  logic [WIDTH-1:0] ring_data,
  output logic             busy,
  output logic             refresh,
  output logic             launch,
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
  logic             ready_ring;
  logic             waiting;
  logic             request_commit;
  logic             down;
  logic             request_core;
  logic             acknowledge;
  logic             want;
  logic             down_core;
  logic             ready;
  core_state_t      state;
  logic [1:0]       hold_count;
  logic [WIDTH-1:0] capture;
  logic             capture_clk;
  logic             pending_clk;
  logic             capture_load;
  logic             pending_load;

  // Ring side
  // A COMMIT written while the core is in reset, or whose request the reset drops, waits for
  // the request after the release, which carries the registers as they stand then.
  assign busy = request || acknowledge_ring || waiting;
  assign refresh = want_ring || waiting;
  assign launch = ready_ring && (start || refresh) && !request && !acknowledge_ring;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      request <= 1'b0;
      request_commit <= 1'b0;
      commit <= '0;
      waiting <= 1'b0;
      down <= 1'b0;
    end else begin
      down <= !ready_ring && !request;
      if (!ready_ring) begin
        request <= 1'b0;
        if (start || (request && request_commit)) begin
          waiting <= 1'b1;
        end
      end else if (launch) begin
        request <= 1'b1;
        request_commit <= start || waiting;
        commit <= ring_data;
        waiting <= 1'b0;
      end else if (request && acknowledge_ring) begin
        request <= 1'b0;
      end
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

  lib_sync2 u_ready_sync (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .d(ready),
    .q(ready_ring)
  );

  // Core side
  lib_sync2 u_request_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(request),
    .q(request_core)
  );

  lib_sync2 u_down_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(down),
    .q(down_core)
  );

  // The core is ready once the ring has seen it in reset with no request left standing, so a
  // reset too short for the ring to see still drops a request made before it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready <= 1'b0;
    end else if (down_core) begin
      ready <= 1'b1;
    end
  end

  // The capture and the pending set are clocked only on their loads, and their gates hold them in
  // between. The pending gate is also open during reset, so that a simulation whose reset starts low
  // still clears the pending set.
  assign capture_load = state == IDLE && request_core && ready;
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
          if (request_core && ready) begin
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
