signoff_clean_1: make signoff from a clean checkout
====================================================

Commit dc195a2 was cloned into an empty folder, with ``build/`` an empty folder of its own and an
empty home folder, and ``make signoff`` rebuilt both levels from the RTL (synthesis, every layout
stage with the timing ECO, GDS and views), ran the whole sign-off of the partition and then of the top,
and then the project's own checks. It took 37 minutes 28 seconds of wall time on eight threads. The
clone stood beside the locked limits, so the lock check compared them, and the record check compared
every figure with ``runs/signoff.csv`` as ``das_band_signoff_6`` and ``das_top_signoff_5`` recorded it.
Nothing was recorded, since no figure moved.

Verdicts
--------

.. code-block:: none

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 8 s
   PASS  structure    7 of 7 items passed, 22 s
   PASS  equiv        6 of 6 items passed, 56 s
   PASS  grid         7 of 7 items passed, 62 s
   PASS  crossings    5 of 5 items passed, 71 s
   PASS  antenna      1 of 1 items passed, 72 s
   PASS  placement    3 of 3 items passed, 82 s
   PASS  coverage     3 of 3 items passed, 83 s
   PASS  macros       7 of 7 items passed, 104 s
   PASS  bench        16 of 16 items passed, 105 s
   PASS  parasitics   3 of 3 items passed, 121 s
   PASS  electrical   19 of 19 items passed, 122 s
   PASS  corners      12 of 12 items passed, 123 s
   PASS  slack        39 of 39 items passed, 125 s
   PASS  routing      6 of 6 items passed, 202 s
   PASS  power        4 of 4 items passed, 313 s
   PASS  clocks       16 of 16 items passed, 321 s
   PASS  constrained  19 of 19 items passed, 321 s
   PASS  exceptions   3 of 3 items passed, 321 s
   PASS  sdc          21 of 21 items passed, 321 s
   PASS  lvs          10 of 10 items passed, 356 s
   PASS  gatesim      24 of 24 items passed, 386 s
   PASS  ir           2 of 2 items passed, 401 s
   PASS  rtl          7 of 7 items passed, 470 s
   PASS  mutants      2 of 2 items passed, 513 s
   PASS  drc          3 of 3 items passed, 1014 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_bins_per_kcycle=1000 synth_cells=24177 die_area_um2=1.0188e+06 core_area_um2=1.0016e+06 c
   SIGNOFF PASS das_band: 30 passed; not applicable: frozen, rebuilt, levels, faults

.. code-block:: none

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 4 s
   PASS  structure    6 of 6 items passed, 17 s
   PASS  grid         7 of 7 items passed, 62 s
   PASS  placement    3 of 3 items passed, 62 s
   PASS  bench        16 of 16 items passed, 76 s
   PASS  antenna      1 of 1 items passed, 78 s
   PASS  crossings    6 of 6 items passed, 86 s
   PASS  parasitics   3 of 3 items passed, 88 s
   PASS  electrical   19 of 19 items passed, 90 s
   PASS  corners      12 of 12 items passed, 90 s
   PASS  slack        39 of 39 items passed, 90 s
   PASS  equiv        6 of 6 items passed, 91 s
   PASS  macros       11 of 11 items passed, 114 s
   PASS  constrained  19 of 19 items passed, 122 s
   PASS  clocks       16 of 16 items passed, 122 s
   PASS  sdc          21 of 21 items passed, 122 s
   PASS  exceptions   3 of 3 items passed, 122 s
   PASS  coverage     3 of 3 items passed, 124 s
   PASS  gatesim      24 of 24 items passed, 287 s
   PASS  power        4 of 4 items passed, 292 s
   PASS  routing      6 of 6 items passed, 375 s
   PASS  rtl          7 of 7 items passed, 403 s
   PASS  ir           2 of 2 items passed, 445 s
   PASS  lvs          11 of 11 items passed, 499 s
   PASS  mutants      2 of 2 items passed, 769 s
   PASS  drc          3 of 3 items passed, 954 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_bins_per_kcycle=1000 synth_cells=14891 die_area_um2=5.0667e+06 core_area_um2=5.019e+06 ce
   SIGNOFF PASS das_top: 31 passed; not applicable: frozen, rebuilt, faults

Own checks
----------

.. code-block:: none

   FLOORPLAN PASS
   FLOORPLAN PASS
   das_band: SCAN PASS: 8 chains, 3666 flops, 605 shifts
   das_top: SCAN PASS: 8 chains, 17783 flops, 2460 shifts
   xprop rst: XPROP PASS: 6095 cycles checked (BENCH PASS)
   xprop ring_rst: XPROP PASS: 20211 cycles checked (BENCH PASS)
   FLAT func slow: PASS, setup 0.036 ns, hold 0.262 ns, 0 timed drivers without parasitics
   FLAT func fast: PASS, setup 3.685 ns, hold 0.039 ns, 0 timed drivers without parasitics
   FLAT shift slow: PASS, setup 22.812 ns, hold 0.262 ns, 0 timed drivers without parasitics
   FLAT shift fast: PASS, setup 23.325 ns, hold 0.039 ns, 0 timed drivers without parasitics
   rtl min_stagger: LATENCY PASS
   rtl bins1000: LATENCY PASS
   netlist min_stagger: LATENCY PASS
   netlist bins1000: LATENCY PASS

Every layout stage repeated the layouts of e3f4b2f exactly (the same sign-off figures to the last digit),
so the flow repeats at eight threads from a clean checkout. The ECO stage found no endpoint that misses
at either level and left both routed databases unchanged.

Not run here: the hand-off views (``make handoff``), and the typical corner in flat timing.
