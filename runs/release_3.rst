release_3: the release run of 1.1
=================================

Release 1.1 was built and judged from a clean clone of commit b719090 beside the locked limits, with
``build/`` a link to an empty folder and an empty home folder:

.. code-block:: sh

   make signoff SIGNOFF_FLAGS=--release
   make handoff

``make signoff`` took 20 minutes 53 seconds on eight threads and exited 0, and ``make handoff`` took 29
seconds. The release bars fail any open item, and ``signoff/pending`` was empty. The figures recorded at
b719090 came from run ``signoff_2`` and the top's record runs on the same layouts, and the release run
built the same GDS of both levels to the byte (SHA-256 ``99d56dd1d66c1463`` and ``b1c39ebbbea39cbd``).

Sign-off
--------

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 4 s
   PASS  structure    7 of 7 items passed, 12 s
   PASS  crossings    5 of 5 items passed, 31 s
   PASS  placement    3 of 3 items passed, 33 s
   PASS  grid         7 of 7 items passed, 40 s
   PASS  antenna      1 of 1 items passed, 44 s
   PASS  bench        16 of 16 items passed, 44 s
   PASS  equiv        6 of 6 items passed, 44 s
   PASS  coverage     3 of 3 items passed, 47 s
   PASS  parasitics   3 of 3 items passed, 70 s
   PASS  corners      12 of 12 items passed, 70 s
   PASS  electrical   19 of 19 items passed, 70 s
   PASS  slack        39 of 39 items passed, 77 s
   PASS  macros       7 of 7 items passed, 80 s
   PASS  exceptions   3 of 3 items passed, 157 s
   PASS  clocks       16 of 16 items passed, 157 s
   PASS  constrained  19 of 19 items passed, 158 s
   PASS  sdc          21 of 21 items passed, 158 s
   PASS  routing      6 of 6 items passed, 158 s
   PASS  gatesim      24 of 24 items passed, 259 s
   PASS  power        4 of 4 items passed, 266 s
   PASS  lvs          10 of 10 items passed, 286 s
   PASS  ir           2 of 2 items passed, 297 s
   PASS  rtl          7 of 7 items passed, 332 s
   PASS  mutants      2 of 2 items passed, 348 s
   PASS  drc          3 of 3 items passed, 351 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS das_band: 30 passed; not applicable: frozen, rebuilt, levels, faults

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 3 s
   PASS  structure    6 of 6 items passed, 28 s
   PASS  grid         7 of 7 items passed, 36 s
   PASS  placement    3 of 3 items passed, 45 s
   PASS  antenna      1 of 1 items passed, 52 s
   PASS  bench        16 of 16 items passed, 55 s
   PASS  crossings    6 of 6 items passed, 62 s
   PASS  parasitics   3 of 3 items passed, 70 s
   PASS  electrical   19 of 19 items passed, 71 s
   PASS  corners      12 of 12 items passed, 71 s
   PASS  slack        39 of 39 items passed, 73 s
   PASS  equiv        6 of 6 items passed, 83 s
   PASS  macros       11 of 11 items passed, 92 s
   PASS  coverage     3 of 3 items passed, 102 s
   PASS  constrained  19 of 19 items passed, 104 s
   PASS  exceptions   3 of 3 items passed, 104 s
   PASS  clocks       16 of 16 items passed, 105 s
   PASS  sdc          21 of 21 items passed, 105 s
   PASS  power        4 of 4 items passed, 205 s
   PASS  routing      6 of 6 items passed, 271 s
   PASS  gatesim      24 of 24 items passed, 295 s
   PASS  rtl          7 of 7 items passed, 401 s
   PASS  ir           2 of 2 items passed, 412 s
   PASS  drc          3 of 3 items passed, 529 s
   PASS  lvs          11 of 11 items passed, 560 s
   PASS  mutants      2 of 2 items passed, 680 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS das_top: 31 passed; not applicable: frozen, rebuilt, faults

.. code-block:: text

   figures: bench_bins_per_kcycle=1000 synth_cells=21137 die_area_um2=9.4384e+05 core_area_um2=9.2725e+05
            cell_area_um2=4.2246e+05 wire_length_um=1.1483e+06 power_mw=29.288 period_ns=8.695
            setup_slack_ns=0.080623 hold_slack_ns=0.06289 timed_endpoints=20400 exceptions=17
            excepted_endpoints=6380 max_delays_ns=94.935
   figures: bench_bins_per_kcycle=1000 synth_cells=14891 die_area_um2=4.7645e+06 core_area_um2=4.7183e+06
            cell_area_um2=3.3539e+05 wire_length_um=9.1994e+05 power_mw=141.05 period_ns=8.695
            setup_slack_ns=1.1186 hold_slack_ns=0.070925 timed_endpoints=19078 exceptions=10
            excepted_endpoints=6708 max_delays_ns=48.695 multicycles=3

The partition's draw of mutants gave 27 of 30 (16 of 20 in control logic) and the top's 28 of 30 (17
of 20). The survivors and why no port shows them are in the README's weaknesses.

Own checks
----------

``make equiv-top`` proved the routed top equal to its RTL, with the copies and SRAMs as boxes; the
equivalence checker's verdict line is in ``tools/logs/equivalence_verdicts.txt``.

.. code-block:: text

   FLOORPLAN PASS
   FLOORPLAN PASS
   das_band: SCAN PASS: 8 chains, 3388 flops, 565 shifts
   das_top: SCAN PASS: 8 chains, 16671 flops, 2301 shifts
   xprop rst: XPROP PASS: 6095 cycles checked (BENCH PASS)
   xprop ring_rst: XPROP PASS: 20211 cycles checked (BENCH PASS)
   FLAT func slow: PASS, setup 0.080 ns, hold 0.221 ns, 0 timed drivers without parasitics
   FLAT func typ: PASS, setup 3.324 ns, hold 0.130 ns, 0 timed drivers without parasitics
   FLAT func fast: PASS, setup 3.648 ns, hold 0.063 ns, 0 timed drivers without parasitics
   FLAT shift slow: PASS, setup 22.609 ns, hold 0.221 ns, 0 timed drivers without parasitics
   FLAT shift typ: PASS, setup 23.053 ns, hold 0.130 ns, 0 timed drivers without parasitics
   FLAT shift fast: PASS, setup 23.290 ns, hold 0.063 ns, 0 timed drivers without parasitics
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

Hand-off
--------

.. code-block:: text

   build/handoff/gds/das_top.gds: 250 cells under das_top, das_band by reference
   build/handoff/gds/das_top_assembled.gds: equal to build/das_top/final.gds cell by cell, shapes and instances
   build/handoff/gds/das_top_assembled.gds: 344 cells under das_top, none empty; 16 empty cells of the macros' layouts dropped
   build/handoff: 23 files; das_band: SIGNOFF PASS das_top: SIGNOFF PASS

The manifest opens with the commit and both verdicts:

.. code-block:: text

   Iowa-DAS hand-off views, written by make handoff at commit b719090
   das_band: SIGNOFF PASS
   das_top: SIGNOFF PASS

IR drop with the east feed
--------------------------

Sign-off's IR check alone (``--only ir``) ran on the top's final layout, the same to the byte as the
release run's, from a copy of the top's configuration outside the repository whose ``power.sources``
name the middle of each of the 24 east strap pins of each net (run ``ir_east_2``). It read 1.122% on
``VDD`` and 1.130% on ``VSS``, 13.6 mV at band 0, against 0.361% and 0.355% with both ends fed. The same
configuration with all 48 pins of each net as sources gave the both-ends figure within 0.002 points.

CI
--

``.ci/run`` ran from another clean clone of b719090 with an empty home folder and passed in 7 minutes 55
seconds (run ``ci_1``): the bench, coverage and mutants of both levels, the early sign-off of both, the
partition's flow through placement, its equivalence with the RTL and the floorplan check. It passed
again from a clean clone of dc27e5e, after the documents took the release run's figures, in 8 minutes
46 seconds (run ``ci_2``).

What was not run
----------------

The release bars leave out the kit's extra DRC rules on a level of over 10,000 cells. Run ``signoff_2``
(``runs/closure_2.rst``), without the release bars on the same GDS of both levels, ran them: the
partition's passed with no marker, and at the top five of the six extra decks finished with no marker
while the sixth was stopped after two hours. The layout pictures in ``runs/`` were drawn from this
run's databases (``make place-pictures route-pictures`` in the clone).
