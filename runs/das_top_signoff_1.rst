das_top_signoff_1: first whole sign-off of the top
===================================================

The whole sign-off ran three times on the routed top, each time after the partition's own
whole run, with the copies as a hardened block (their abstract, timing views and GDS from that run). The
first run failed four checks::

   FAIL  structure    fail drivers: 8 nets with drivers that can fight not listed under [[allow]]
                      what = "drivers": scan_out[0], scan_out[1], ...
   FAIL  crossings    fail unlisted/func: 8 crossings with no [[crossing]] entry: scan_in[6]
                      (asynchronous) to u_band0.scan_w[6] (clk), ...
                      fail reset/rst_n: ring_rst_n reaches u_band0.ring_rst_n, which is no flip-flop, ...
   FAIL  levels       fail das_band: build/signoff/das_band/report.json says FAIL
   ERROR record       error run: runs/signoff.csv has no row for das_top

The scan outputs already had buffers from synthesis in front of their ties, and the floorplan
added a second one, which left the synthesis buffer driving a net of its own beside the port.
The floorplan now keeps the synthesis buffers, which the stitch stage drives from the chains'
ends. The scan inputs were bounded by a ``set_max_delay`` in functional mode, which makes them
asynchronous inputs for the crossing check. They now get a two-cycle path there instead and stay
timed against their clocks. The second run::

   SIGNOFF FAIL das_top (not signed off): 28 passed; failed: crossings, record; open: levels

By then the partition's abstract stated antenna areas at its pins, so the diodes that the route
stage had put beside band 3's edge were dropped, and only the top's own inputs keep one. The
router and ``check_antennas`` stayed clean. With the two remaining failures on the pending list,
the third run, on that layout, read::

   SIGNOFF OPEN das_top (not signed off): 28 passed; open: crossings, levels, record

=================================== ================== ================== ==================
figure                              first run          second run         third run
=================================== ================== ================== ==================
setup, func slow                    1.178 ns           1.158 ns           1.161 ns
setup, func typ / fast              3.17 / 3.55 ns     3.16 / 3.54 ns     3.21 / 3.56 ns
hold, func slow                     0.270 ns           0.185 ns           0.200 ns
hold, func typ                      0.149 ns           0.093 ns           0.104 ns
hold, func fast                     0.077 ns           0.038 ns           0.043 ns
setup, shift slow                   22.83 ns           22.90 ns           22.88 ns
hold, shift fast                    0.077 ns           0.038 ns           0.043 ns
clock skew / latency, own registers 0.088 / 1.347 ns   0.159 / 1.273 ns   0.158 / 1.274 ns
port skew                           0.056 ns           0.061 ns           0.065 ns
router violations, DRC              0, 0               0, 0               0, 0
static drop, worst rail (1.5%)      0.39%              0.39%              0.39%
power, copies at their own run      154.2 mW           153.0 mW           153.0 mW
cell area, fill aside               288,040 um2        289,629 um2        288,234 um2
=================================== ================== ================== ==================

The second run's figures by corner come from the slack and electrical run made on the same
layout just before it, whose worst setup and hold equal the whole run's.

The second and third runs' layouts used the partition's later views, whose timing view moved
band 3's internal latency from 0.94 to 0.90 ns at the slow corner. On the third layout, with
extracted wires, band 3's registers are clocked 0.025 ns before the mean of the top's registers
at the slow corner and 0.015 ns after it at the fast one (``ring_clk``: 0.029 ns before and
0.042 ns after).

What stays open:

- ``crossings``: the raw resets pass west to every copy, where the partition's own synchronizers
  release them. The reset scheme wants a flip-flop at every end, so the copies' reset pins need
  an entry of scheme ``other`` listed ahead of it. A trial configuration with that entry passed
  the crossing check.
- ``record``: none of the three runs was made with ``--record``, so ``runs/signoff.csv`` has no
  row for the top.
- ``levels``: the partition's run is open on its own pending rows.
- The sign-off times the copies by their Liberty views. Flat timing across both levels was not
  run here.
