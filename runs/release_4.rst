release_4: the release run of 1.2
=================================

Release 1.2 was built and judged from a clean clone of commit 3b906e2 beside the locked limits, with
``build/`` a link to an empty folder and an empty home folder:

.. code-block:: sh

   make signoff SIGNOFF_FLAGS=--release
   make handoff

``make signoff`` took 24 minutes 26 seconds on eight threads and exited 0, and ``make handoff`` took 19
seconds. The release bars fail any open item. ``signoff/pending`` held one row, the project's own
``power-clock-pins`` with a 'tool:' reason (run ``clock_pins_1``), under a key that names no check of
sign-off, and both levels passed with it. The figures recorded at 3b906e2 came from run
``signoff_r12_2`` and its record runs on the same layouts, and the release run built the same GDS of
both levels to the byte (SHA-256 ``cddbd1b7fabe1532`` and ``353a2ac6586cc4ba``).

Sign-off
--------

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 5 s
   PASS  structure    7 of 7 items passed, 17 s
   PASS  grid         7 of 7 items passed, 35 s
   PASS  crossings    5 of 5 items passed, 40 s
   PASS  antenna      1 of 1 items passed, 50 s
   PASS  equiv        6 of 6 items passed, 51 s
   PASS  placement    3 of 3 items passed, 54 s
   PASS  macros       7 of 7 items passed, 59 s
   PASS  bench        16 of 16 items passed, 83 s
   PASS  parasitics   3 of 3 items passed, 111 s
   PASS  corners      12 of 12 items passed, 112 s
   PASS  electrical   19 of 19 items passed, 113 s
   PASS  slack        39 of 39 items passed, 117 s
   PASS  routing      6 of 6 items passed, 136 s
   PASS  coverage     3 of 3 items passed, 140 s
   PASS  power        4 of 4 items passed, 192 s
   PASS  exceptions   3 of 3 items passed, 197 s
   PASS  clocks       16 of 16 items passed, 198 s
   PASS  constrained  19 of 19 items passed, 198 s
   PASS  sdc          21 of 21 items passed, 198 s
   PASS  gatesim      24 of 24 items passed, 227 s
   PASS  ir           2 of 2 items passed, 248 s
   PASS  lvs          10 of 10 items passed, 278 s
   PASS  rtl          7 of 7 items passed, 297 s
   PASS  mutants      2 of 2 items passed, 361 s
   PASS  drc          3 of 3 items passed, 362 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS das_band: 30 passed; not applicable: frozen, rebuilt, levels, fault

The top, with the partition's run above as its check ``levels``:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  size         2 of 2 items passed, 3 s
   PASS  design       14 of 14 items passed, 4 s
   PASS  structure    6 of 6 items passed, 10 s
   PASS  placement    3 of 3 items passed, 30 s
   PASS  grid         7 of 7 items passed, 42 s
   PASS  antenna      1 of 1 items passed, 44 s
   PASS  bench        16 of 16 items passed, 52 s
   PASS  crossings    6 of 6 items passed, 57 s
   PASS  parasitics   3 of 3 items passed, 63 s
   PASS  electrical   19 of 19 items passed, 64 s
   PASS  equiv        6 of 6 items passed, 64 s
   PASS  corners      12 of 12 items passed, 65 s
   PASS  slack        39 of 39 items passed, 66 s
   PASS  macros       11 of 11 items passed, 88 s
   PASS  constrained  19 of 19 items passed, 94 s
   PASS  clocks       16 of 16 items passed, 94 s
   PASS  exceptions   3 of 3 items passed, 94 s
   PASS  sdc          21 of 21 items passed, 95 s
   PASS  coverage     3 of 3 items passed, 148 s
   PASS  power        4 of 4 items passed, 256 s
   PASS  gatesim      24 of 24 items passed, 257 s
   PASS  routing      6 of 6 items passed, 316 s
   PASS  rtl          7 of 7 items passed, 340 s
   PASS  ir           2 of 2 items passed, 374 s
   PASS  lvs          11 of 11 items passed, 413 s
   PASS  drc          3 of 3 items passed, 424 s
   PASS  mutants      2 of 2 items passed, 749 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS das_top: 31 passed; not applicable: frozen, rebuilt, faults

The figures of the two levels:

.. code-block:: text

   figures: bench_bins_per_kcycle=1000 synth_cells=20984 die_area_um2=9.4339e+05 
   core_area_um2=9.2681e+05 cell_area_um2=4.2231e+05 wire_length_um=1.1748e+06 power_mw=25.605 
   period_ns=8.695 setup_slack_ns=0.08036 hold_slack_ns=0.064478 timed_endpoints=20456 exceptions=17 
   excepted_endpoints=6422 max_delays_ns=94.935
   figures: bench_bins_per_kcycle=1000 synth_cells=12170 die_area_um2=4.7218e+06 
   core_area_um2=4.6758e+06 cell_area_um2=3.1363e+05 wire_length_um=7.9649e+05 power_mw=113.64 
   period_ns=8.695 setup_slack_ns=1.0169 hold_slack_ns=0.07002 timed_endpoints=19176 exceptions=10 
   excepted_endpoints=6808 max_delays_ns=48.695 multicycles=3

Own checks
----------

Every own check of ``make signoff`` passed (floorplan check of both levels, the top's equivalence, scan
shift, four-state, flat timing, both latencies on RTL and final netlists, and the comparison with release
1.1 on the final netlists, in whose runs the bench passed on both sides):

``make equiv-top`` proved the routed top equal to its RTL, with the copies and SRAMs as boxes; the
equivalence checker's verdict line is in ``tools/logs/equivalence_verdicts.txt``.

.. code-block:: text

   FLOORPLAN PASS
   FLOORPLAN PASS
   das_band: SCAN PASS: 8 chains, 3388 flops, 579 shifts
   das_band: own netlist: 1920 of 3388 scan flops are clocked through 34 clock gates, and every one shifted its pattern
   das_top: SCAN PASS: 8 chains, 16671 flops, 2356 shifts
   das_top: own netlist: 2211 of 3119 scan flops are clocked through 51 clock gates, and every one shifted its pattern
   xprop rst: XPROP PASS: 6095 cycles checked (BENCH PASS)
   xprop ring_rst: XPROP PASS: 20211 cycles checked (BENCH PASS)
   FLAT func slow: PASS, setup 0.080 ns, hold 0.203 ns, 0 timed drivers without parasitics
   FLAT func typ: PASS, setup 3.286 ns, hold 0.103 ns, 0 timed drivers without parasitics
   FLAT func fast: PASS, setup 3.621 ns, hold 0.064 ns, 0 timed drivers without parasitics
   FLAT shift slow: PASS, setup 22.534 ns, hold 0.203 ns, 0 timed drivers without parasitics
   FLAT shift typ: PASS, setup 23.008 ns, hold 0.103 ns, 0 timed drivers without parasitics
   FLAT shift fast: PASS, setup 23.269 ns, hold 0.064 ns, 0 timed drivers without parasitics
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
   compare-release min_stagger: PASS, 2556 clocks, every output of das_top and of the four copies equal but scan_e, scan_out (bench: BENCH PASS on the re
   compare-release bins1000: PASS, 20780 clocks, every output of das_top and of the four copies equal but scan_e, scan_out
   compare-release bins2048: PASS, 17808 clocks, every output of das_top and of the four copies equal but scan_e, scan_out
   compare-release period8624: PASS, 18708 clocks, every output of das_top and of the four copies equal but scan_e, scan_out (bench: BENCH PASS on the re
   compare-release drift: PASS, 56776 clocks, every output of das_top and of the four copies equal but scan_e, scan_out
   compare-release disabled: PASS, 31212 clocks, every output of das_top and of the four copies equal but scan_e, scan_out

``make handoff`` wrote 23 files with both verdicts in the manifest:

.. code-block:: text

   Iowa-DAS hand-off views, written by make handoff at commit 3b906e2
   das_band: SIGNOFF PASS
   das_top: SIGNOFF PASS

Not run in this run: the kit's extra DRC rules (a release of over 10,000 cells leaves them out; run
``drc_extra_1`` covered them on release 1.1's layout, and they were not run on release 1.2's), density
(open, see the integration notes), glitch power and the drop at it (runs ``power_release_1`` and
``ir_glitch_2`` on the same layouts), and power of each copy with its own activity (run
``power_copies_2``).

CI
--

``.ci/run`` (``make -k check``) ran from a clean clone of commit 6cb26cc, which adds only records and
documents to 3b906e2, with ``build/`` a link to an empty folder and an empty home folder. It passed in 11
minutes 17 seconds (run ``ci_5``, exit 0).
