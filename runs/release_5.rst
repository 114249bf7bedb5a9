release_5: the release run of 1.2, with the CIC's binomial first stage
=======================================================================

Release 1.2 was built and judged again from a clean clone of commit 6aad8a1 beside the locked limits,
with ``build/`` a link to an empty folder and an empty home folder. Commit 6aad8a1 holds the CIC's
binomial first stage (run ``cic_binomial_1``) on top of run ``release_4``'s commit 3b906e2:

.. code-block:: sh

   make signoff SIGNOFF_FLAGS=--release
   make handoff

``make signoff`` took 25 minutes 22 seconds on eight threads and exited 0, and ``make handoff`` took 27
seconds and exited 0. The release bars fail any open item. ``signoff/pending`` held one row, the
project's own ``power-clock-pins`` with a 'tool:' reason (runs ``clock_pins_1`` and ``clock_pins_2``),
under a key that names no check of sign-off, and both levels passed with it. Sign-off was version 1.6d.
The figures recorded at 6aad8a1 came from ``make signoff SIGNOFF_FLAGS=--record`` on commit cdf81ff
(run ``signoff_r12_3``, SIGNOFF PASS at both levels and every own check passing), whose layouts are the
same, and the release run built the same GDS of both levels to the byte as that
run and as the layout of the change alone (SHA-256 ``b9f653cfd713a926`` and ``f27f57159484855f``).

Sign-off
--------

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 4 s
   PASS  structure    7 of 7 items passed, 17 s
   PASS  antenna      1 of 1 items passed, 43 s
   PASS  placement    3 of 3 items passed, 49 s
   PASS  equiv        6 of 6 items passed, 50 s
   PASS  grid         7 of 7 items passed, 55 s
   PASS  bench        16 of 16 items passed, 69 s
   PASS  crossings    5 of 5 items passed, 75 s
   PASS  parasitics   3 of 3 items passed, 79 s
   PASS  corners      12 of 12 items passed, 80 s
   PASS  electrical   19 of 19 items passed, 80 s
   PASS  slack        39 of 39 items passed, 81 s
   PASS  macros       7 of 7 items passed, 92 s
   PASS  coverage     3 of 3 items passed, 104 s
   PASS  clocks       16 of 16 items passed, 142 s
   PASS  constrained  19 of 19 items passed, 145 s
   PASS  exceptions   3 of 3 items passed, 145 s
   PASS  sdc          21 of 21 items passed, 146 s
   PASS  routing      6 of 6 items passed, 161 s
   PASS  power        4 of 4 items passed, 232 s
   PASS  gatesim      24 of 24 items passed, 253 s
   PASS  ir           2 of 2 items passed, 268 s
   PASS  lvs          10 of 10 items passed, 287 s
   PASS  rtl          7 of 7 items passed, 334 s
   PASS  drc          3 of 3 items passed, 363 s
   PASS  mutants      2 of 2 items passed, 381 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS das_band: 30 passed; not applicable: frozen, rebuilt, levels, faults

The top, with the partition's run above as its check ``levels``:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   PASS  size         2 of 2 items passed, 2 s
   PASS  design       14 of 14 items passed, 4 s
   PASS  placement    3 of 3 items passed, 7 s
   PASS  structure    6 of 6 items passed, 11 s
   PASS  antenna      1 of 1 items passed, 28 s
   PASS  grid         7 of 7 items passed, 32 s
   PASS  bench        16 of 16 items passed, 57 s
   PASS  crossings    6 of 6 items passed, 63 s
   PASS  parasitics   3 of 3 items passed, 65 s
   PASS  electrical   19 of 19 items passed, 67 s
   PASS  corners      12 of 12 items passed, 67 s
   PASS  slack        39 of 39 items passed, 68 s
   PASS  equiv        6 of 6 items passed, 70 s
   PASS  macros       11 of 11 items passed, 91 s
   PASS  clocks       16 of 16 items passed, 93 s
   PASS  constrained  19 of 19 items passed, 93 s
   PASS  exceptions   3 of 3 items passed, 93 s
   PASS  sdc          21 of 21 items passed, 93 s
   PASS  coverage     3 of 3 items passed, 164 s
   PASS  routing      6 of 6 items passed, 251 s
   PASS  gatesim      24 of 24 items passed, 275 s
   PASS  power        4 of 4 items passed, 299 s
   PASS  ir           2 of 2 items passed, 383 s
   PASS  rtl          7 of 7 items passed, 385 s
   PASS  lvs          11 of 11 items passed, 447 s
   PASS  drc          3 of 3 items passed, 474 s
   PASS  mutants      2 of 2 items passed, 801 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS das_top: 31 passed; not applicable: frozen, rebuilt, faults

The figures of the two levels:

.. code-block:: text

   figures: bench_bins_per_kcycle=1000 synth_cells=20840 die_area_um2=9.2727e+05
   core_area_um2=9.1083e+05 cell_area_um2=4.1579e+05 wire_length_um=1.1506e+06 power_mw=24.469
   period_ns=8.695 setup_slack_ns=0.061152 hold_slack_ns=0.068953 timed_endpoints=19526 exceptions=17
   excepted_endpoints=6112 max_delays_ns=94.935
   figures: bench_bins_per_kcycle=1000 synth_cells=12170 die_area_um2=4.6591e+06
   core_area_um2=4.6134e+06 cell_area_um2=3.1255e+05 wire_length_um=7.5542e+05 power_mw=108.9
   period_ns=8.695 setup_slack_ns=1.2958 hold_slack_ns=0.084661 timed_endpoints=19176 exceptions=10
   excepted_endpoints=6808 max_delays_ns=48.695 multicycles=3

The partition's draw of mutants gave 27 of 30 (16 of 20 in control logic) and the top's 27 of 30 (17 of
20). Each survivor is of a kind that the README's weaknesses already argue: the clear gate and the
CORDIC's phase gate held open, the configuration crossing's idle state decoded as its test state, the
reset synchronizer's first stage without reset, the reference wait flag that never clears, the mixer's
output tag, ``fir_valid``, ``valid_second`` and ``diff_valid`` without reset, band 2's first comb delay
without reset, band 0's previous-phase mask bit, the top's staged weights, and the top's staged strobe
offset of band 1 with bit 11 stuck at 1, which a better case could show.

Own checks
----------

``make equiv-top`` proved the routed top equal to its RTL, with the copies and SRAMs as boxes; the
equivalence checker's verdict line is in ``tools/logs/equivalence_verdicts.txt``. Every own check of
``make signoff`` passed (floorplan check of both levels, the top's equivalence, scan shift, four-state,
flat timing, both latencies on RTL and final netlists, and the comparison with release 1.1 on the final
netlists, in whose runs the bench passed on both sides):

.. code-block:: text

   FLOORPLAN PASS
   FLOORPLAN PASS
   das_band: SCAN PASS: 8 chains, 3233 flops, 547 shifts
   das_band: own netlist: 1920 of 3233 scan flops are clocked through 34 clock gates, and every one shifted its pattern
   das_top: SCAN PASS: 8 chains, 16051 flops, 2228 shifts
   das_top: own netlist: 2211 of 3119 scan flops are clocked through 51 clock gates, and every one shifted its pattern
   xprop rst: XPROP PASS: 6095 cycles checked (BENCH PASS)
   xprop ring_rst: XPROP PASS: 20211 cycles checked (BENCH PASS)
   FLAT func slow: PASS, setup 0.061 ns, hold 0.268 ns, 0 timed drivers without parasitics
   FLAT func typ: PASS, setup 3.268 ns, hold 0.143 ns, 0 timed drivers without parasitics
   FLAT func fast: PASS, setup 3.605 ns, hold 0.069 ns, 0 timed drivers without parasitics
   FLAT shift slow: PASS, setup 22.501 ns, hold 0.268 ns, 0 timed drivers without parasitics
   FLAT shift typ: PASS, setup 22.993 ns, hold 0.143 ns, 0 timed drivers without parasitics
   FLAT shift fast: PASS, setup 23.274 ns, hold 0.069 ns, 0 timed drivers without parasitics
   rtl min_stagger: LATENCY sample broadcast: 2533 cycles compared, 2533 with a new pair; delays 2/2/2/2 (bands 0 to 3)
   rtl min_stagger: LATENCY reference loop: 161 reads, 161 loops (161 of bin 0), 7 to 7 cycles, histogram 7:161
   rtl min_stagger: LATENCY PASS
   rtl bins1000: LATENCY sample broadcast: 20757 cycles compared, 20757 with a new pair; delays 2/2/2/2 (bands 0 to 3)
   rtl bins1000: LATENCY reference loop: 20009 reads, 20007 loops (18 of bin 0), 7 to 7 cycles, histogram 7:20007
   rtl bins1000: LATENCY PASS
   netlist min_stagger: LATENCY sample broadcast: 2533 cycles compared, 2533 with a new pair; delays 2/2/2/2 (bands 0 to 3)
   netlist min_stagger: LATENCY reference loop: 161 reads, 161 loops (161 of bin 0), 7 to 7 cycles, histogram 7:161
   netlist min_stagger: LATENCY PASS
   netlist bins1000: LATENCY sample broadcast: 20757 cycles compared, 20757 with a new pair; delays 2/2/2/2 (bands 0 to 3)
   netlist bins1000: LATENCY reference loop: 20009 reads, 20007 loops (18 of bin 0), 7 to 7 cycles, histogram 7:20007
   netlist bins1000: LATENCY PASS
   compare-release workload: PASS, 5356 clocks, every output of das_top and of the four copies equal but scan_e, scan_out
   compare-release switches: PASS, 18248 clocks, every output of das_top and of the four copies equal but scan_e, scan_out
   compare-release limits: PASS, 10980 clocks, every output of das_top and of the four copies equal but scan_e, scan_out
   compare-release rst: PASS, 6097 clocks, every output of das_top and of the four copies equal but scan_e, scan_out
   compare-release ring_rst: PASS, 20213 clocks, every output of das_top and of the four copies equal but scan_e, scan_out
   compare-release registers: PASS, 17370 clocks, every output of das_top and of the four copies equal but scan_e, scan_out
   compare-release refused: PASS, 9928 clocks, every output of das_top and of the four copies equal but scan_e, scan_out
   compare-release min_stagger: PASS, 2556 clocks, every output of das_top and of the four copies equal but scan_e, scan_out
   compare-release bins1000: PASS, 20780 clocks, every output of das_top and of the four copies equal but scan_e, scan_out
   compare-release bins2048: PASS, 17808 clocks, every output of das_top and of the four copies equal but scan_e, scan_out
   compare-release period8624: PASS, 18708 clocks, every output of das_top and of the four copies equal but scan_e, scan_out
   compare-release drift: PASS, 56776 clocks, every output of das_top and of the four copies equal but scan_e, scan_out
   compare-release disabled: PASS, 31212 clocks, every output of das_top and of the four copies equal but scan_e, scan_out

Flat timing
-----------

``make flat-timing`` (an own check of the run above) timed the assembled final netlists flat, with the
top's and each copy's parasitics from sign-off, in both modes at the three corners. Worst setup and
hold: +0.061 and +0.268 ns at the slow corner, +3.268 and +0.143 ns at the typical and +3.605 and +0.069
ns at the fast one in ``func``; +22.501, +22.993 and +23.274 ns of setup in ``shift``, with the same
hold. The worst setup path is copy 3's filter path from a pre-add register to ``partial[0][30]``, as in
the partition's own run. Worst setup and hold per bus (ns, "none" where no path is timed: the clocks and
the test bus carry no timed path, and the resets no hold path):

====== ==== ============== ============== ============== ============== ============== ==============
bus    pins func slow      func typ       func fast      shift slow     shift typ      shift fast
====== ==== ============== ============== ============== ============== ============== ==============
smp    192  5.167 / 1.007  6.504 / 0.570  7.235 / 0.325  36.472 / 1.007 37.809 / 0.570 38.540 / 0.325
lch    32   5.520 / 1.131  6.727 / 0.645  7.402 / 0.369  36.825 / 1.131 38.032 / 0.645 38.707 / 0.369
ref    576  5.151 / 0.904  6.507 / 0.518  7.265 / 0.288  36.456 / 0.904 37.812 / 0.517 38.570 / 0.288
res    1008 4.696 / 0.371  6.103 / 0.241  6.863 / 0.161  36.000 / 0.371 37.408 / 0.241 38.168 / 0.161
ringft 64   31.722 / 2.404 34.922 / 1.359 36.784 / 0.790 31.722 / 2.404 34.922 / 1.359 36.784 / 0.790
ring   64   31.722 / 0.681 34.922 / 0.415 36.784 / 0.268 31.722 / 0.681 34.922 / 0.415 36.784 / 0.268
scanft 64   9.777 / 1.669  10.988 / 0.976 11.637 / 0.597 25.941 / 1.669 27.491 / 0.976 28.378 / 0.597
scan   64   5.952 / 0.503  6.954 / 0.321  7.497 / 0.216  25.941 / 0.504 27.491 / 0.321 28.378 / 0.216
clocks 16   none / none    none / none    none / none    none / none    none / none    none / none
resets 16   3.861 / none   5.698 / none   6.706 / none   31.536 / none  34.726 / none  36.523 / none
test   16   none / none    none / none    none / none    none / none    none / none    none / none
====== ==== ============== ============== ============== ============== ============== ==============

The clock steps from copy to copy at the slow corner, from the same run, are 0.295 to 0.328 ns on
``clk`` and 0.308 to 0.313 ns on ``ring_clk``, within the 0.5 ns that each copy may add.

Clock gates and scan
--------------------

The clock gates' enables have 4.600 to 7.190 ns of slack at the slow corner in the partition (34 gates,
the worst ``u_realign.u_bin_gate`` from ``u_in.lch_align``) and 4.177 to 6.851 ns in the top (51 gates,
the worst ``u_loop.g_prefetch[0].u_prefetch_gate`` from the core reset's synchronizer), in each level's
``final_gates_slow.txt``. The trees hold 590 buffers in the partition (610 before the CIC's change, 545
in release 1.1) and 608 in the top (640 before, 585 in release 1.1). Scan shift passed both final
netlists with 8 chains each: 3,233 flops in the partition (3,388 in releases 1.1 and 1.2 before the
change), 1,920 of them behind its 34 gates, and 16,051 in the block, of whose own 3,119 flops 2,211 sit
behind the top's 51 gates. Every gated flop shifted its pattern.

``make handoff`` wrote 23 files with both verdicts in the manifest:

.. code-block:: text

   build/handoff: 23 files; das_band: SIGNOFF PASS das_top: SIGNOFF PASS

Not run in this run: the kit's extra DRC rules (a release of over 10,000 cells leaves them out; run
``drc_extra_2`` covered them on the layouts before the CIC change, and they were not run on these),
density (open, see the integration notes), glitch power and the drop at it (runs ``power_release_2``
and ``ir_glitch_3`` on the same layouts), and power of each copy with its own activity in sign-off's
engine (run ``power_copies_2`` on the layouts before the CIC change; ``power_release_2`` gives each copy
in the project's session).
CI
--

``.ci/run`` (``make -k check``) ran from a clean clone of commit 6aad8a1 with an empty home folder. It
passed in 11 minutes 18 seconds (run ``ci_6``, exit 0). From a clean clone of commit 036c966, which adds
records, documents and ``make unit-compare`` to ``make check``, it passed in 12 minutes 35 seconds (run
``ci_7``, exit 0), with the CIC's comparison at 2,000,000 clocks and no mismatch.
