das_band_route_1: first routed partition and its sign-off run
=============================================================

This was the first pass through the new stages: clock tree with the pass-through chains, global route
with repair, diodes at the input pins, fill, detailed route, final database and GDS. Global routing
ended without overflow (tightest spot 89% of what detailed routing can fill), detailed routing without
a violation, and no antenna was left. LVS and DRC then passed in the sign-off run, so the GDS merge and
its pin shapes are right.

.. code-block:: none

   final slow: setup WNS -0.428 ns TNS -9.553 ns, hold worst 0.201 ns
   final fast: setup WNS 0.342 ns TNS 0.000 ns, hold worst 0.067 ns
   final slow: pass-through clk to clk_w 0.278 ns
   final slow: pass-through ring_clk to ring_clk_w 0.289 ns

Sign-off (``signoff run signoff/das_band.toml``, whole, 17 minutes) failed five checks:

.. code-block:: none

   FAIL  electrical  fail port_buffers: 42 ports meet logic with no buffer or pad between: res_e[0], ...
   FAIL  slack       fail output_setup/func/slow_1p08V_125C: -0.4841 ns, smp_e[10] to smp_w[10]; 24 of 261 endpoints miss
                     fail recovery/shift/slow_1p08V_125C: -1.0779 ns, rst_n to u_cic.sum_odd[1][0][12]$_DFF_PP0_/RESET_B;
                          532 of 2818 endpoints miss
   ERROR mutants     test=switches of das_top_tb does not pass on the RTL as Yosys reads it
   FAIL  rtl         39 of 3665 registers' next states differ from the RTL: u_cordic.out_tag[0], ...
   FAIL  gatesim     synth/test=switches and final/test=switches: BENCH FAIL 6448 errors

Diagnosis
---------

* Port buffers: the flow put no buffer on the ports, and the result lanes leave straight from their
  registers.
* Shift-mode recovery: in shift the reset reaches every register through the synchronizer bypass,
  bounded to 5.0 ns. The flow repaired functional timing only, where that tree is timed from the
  synchronizer over a whole period, so it was left as a chain of about thirty buffers (5.76 ns).
* Sample feedthrough: ``set_max_delay`` from ``smp_e`` to ``smp_w`` is the east port delay plus 1.0 ns.
  Behind the tree the input delay counts from the reference pin, so the arrival carries the clock's
  mean latency (about 1.0 ns) and the required time does not. The feedthrough itself takes 0.62 ns
  (extracted, slow corner), so the check leaves it 1.0 ns less the latency. This is a fault of the
  constraint, not of the layout.
* ``mutants`` and ``gatesim`` failed on the ``switches`` test alone, on the synthesized netlist as on
  the routed one and on the RTL as Yosys reads it (after the first switch, bin 0 of band 0 shows the
  live bit and a wrong phase, cycle 9499). The test and its cases were being extended in the same
  checkout while this run went on (commit 71765b8 landed two minutes after it ended), and on
  das_band_route_4 both checks passed. These two failures are taken as the bench's state during the
  run, not as the design's.
* ``rtl``: the registers that differ all sit in ``u_cordic``, and synthesis dropped 13 bits of
  ``u_cordic.stage_reg[6]``, which are already missing from ``synth.v``. The same list shows on
  das_band_route_4, so it does not come from the layout.

Other figures: IR drop 0.12% (limit 1.5%), power 33.3 mW, clock latency 1.03 ns, skew 0.08 ns, clock
slew 56 ps, hold 0.044 ns at worst (fast corner).

The flow was at 30eeece with the new stages not yet committed. Fixes: port buffers in the place stage
and both modes in repair (das_band_route_2).
