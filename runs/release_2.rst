release_2: the release run of 1.0
==================================

Release 1.0 was built and judged from a clean clone of commit d60b139, with an empty build folder and
an empty home folder, beside the locked limits:

.. code-block:: sh

   make signoff SIGNOFF_FLAGS=--release
   make handoff

``make signoff`` took 21 minutes 57 seconds on eight threads and exited 0, and ``make handoff`` took 28
seconds. The release bars fail any open item, and ``signoff/pending`` was empty.

How it came to this run
-----------------------

Three runs came before it on the way from ``closure_1`` to the release.

* The partition's timing views had been written on the flow's own extraction, which read its
  clock-to-output 0.06 ns faster than sign-off's parasitics at the slow corner. Commit 018e407 writes
  them on the final stage's SPEF. The partition's layout stayed the same to the byte, and the top, laid
  out against the new views (``das_top_route_8``), came to +1.221 ns setup and +0.056 ns hold.
* Its sign-off in ``build/`` (``das_top_signoff_6``) was stopped after 50 minutes in the DRC decks.
  The partition's GDS had been written again by that layout run, and differed from the signed-off one
  only in its time stamp, so sign-off no longer took the copies in the top's GDS as the signed-off
  partition and ran the decks over all four of them. Commit 4065212 writes every GDS without time
  stamps, and two writes of the same layout then gave the same bytes.
* The first release run at 4065212 (``release_1``) passed every check of both levels and every own
  check, but the top's record check failed, since its figures had moved with the new views:
  ``setup_slack_ns 1.2285, recorded as 0.93739`` and ``wire_length_um 8.2741e+05, recorded as
  8.8809e+05``. ``signoff run signoff/das_top.toml --only slack,routing --record`` on that build wrote
  the new figures, commit d60b139 took them, and the run was repeated from a new clone.

Sign-off
--------

.. code-block:: none

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 8 s
   PASS  structure    7 of 7 items passed, 21 s
   PASS  equiv        6 of 6 items passed, 74 s
   PASS  placement    3 of 3 items passed, 75 s
   PASS  parasitics   3 of 3 items passed, 76 s
   PASS  corners      12 of 12 items passed, 77 s
   PASS  electrical   19 of 19 items passed, 77 s
   PASS  grid         7 of 7 items passed, 79 s
   PASS  slack        39 of 39 items passed, 80 s
   PASS  bench        16 of 16 items passed, 80 s
   PASS  coverage     3 of 3 items passed, 84 s
   PASS  antenna      1 of 1 items passed, 91 s
   PASS  crossings    5 of 5 items passed, 92 s
   PASS  macros       7 of 7 items passed, 123 s
   PASS  clocks       16 of 16 items passed, 158 s
   PASS  exceptions   3 of 3 items passed, 159 s
   PASS  constrained  19 of 19 items passed, 159 s
   PASS  sdc          21 of 21 items passed, 164 s
   PASS  routing      6 of 6 items passed, 230 s
   PASS  power        4 of 4 items passed, 303 s
   PASS  ir           2 of 2 items passed, 347 s
   PASS  gatesim      24 of 24 items passed, 348 s
   PASS  lvs          10 of 10 items passed, 359 s
   PASS  drc          3 of 3 items passed, 380 s
   PASS  rtl          7 of 7 items passed, 400 s
   PASS  mutants      2 of 2 items passed, 419 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS das_band: 30 passed; not applicable: frozen, rebuilt, levels, faults

.. code-block:: none

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 4 s
   PASS  structure    6 of 6 items passed, 32 s
   PASS  grid         7 of 7 items passed, 44 s
   PASS  placement    3 of 3 items passed, 49 s
   PASS  antenna      1 of 1 items passed, 56 s
   PASS  bench        16 of 16 items passed, 59 s
   PASS  crossings    6 of 6 items passed, 63 s
   PASS  parasitics   3 of 3 items passed, 66 s
   PASS  corners      12 of 12 items passed, 69 s
   PASS  electrical   19 of 19 items passed, 69 s
   PASS  slack        39 of 39 items passed, 69 s
   PASS  equiv        6 of 6 items passed, 73 s
   PASS  clocks       16 of 16 items passed, 95 s
   PASS  constrained  19 of 19 items passed, 95 s
   PASS  sdc          21 of 21 items passed, 95 s
   PASS  exceptions   3 of 3 items passed, 96 s
   PASS  macros       11 of 11 items passed, 109 s
   PASS  coverage     3 of 3 items passed, 146 s
   PASS  gatesim      24 of 24 items passed, 259 s
   PASS  power        4 of 4 items passed, 261 s
   PASS  routing      6 of 6 items passed, 329 s
   PASS  rtl          7 of 7 items passed, 355 s
   PASS  ir           2 of 2 items passed, 414 s
   PASS  drc          3 of 3 items passed, 459 s
   PASS  lvs          11 of 11 items passed, 508 s
   PASS  mutants      2 of 2 items passed, 637 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS das_top: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF_EXIT 0

.. code-block:: none

   figures: bench_bins_per_kcycle=1000 synth_cells=24177 die_area_um2=1.0188e+06
            core_area_um2=1.0016e+06 cell_area_um2=4.7099e+05 wire_length_um=1.1713e+06 power_mw=32.719
            period_ns=8.695 setup_slack_ns=0.036569 hold_slack_ns=0.064009 timed_endpoints=21406
            exceptions=17 excepted_endpoints=6322 max_delays_ns=94.935
   figures: bench_bins_per_kcycle=1000 synth_cells=14891 die_area_um2=5.0667e+06
            core_area_um2=5.019e+06 cell_area_um2=3.3228e+05 wire_length_um=8.2741e+05 power_mw=154.34
            period_ns=8.695 setup_slack_ns=1.2285 hold_slack_ns=0.055393 timed_endpoints=19078
            exceptions=10 excepted_endpoints=6708 max_delays_ns=48.695 multicycles=3

Own checks
----------

.. code-block:: none

   FLOORPLAN PASS
   FLOORPLAN PASS
   das_band: SCAN PASS: 8 chains, 3666 flops, 605 shifts
   das_top: SCAN PASS: 8 chains, 17783 flops, 2460 shifts
   xprop rst: XPROP PASS: 6095 cycles checked (BENCH PASS)
   xprop ring_rst: XPROP PASS: 20211 cycles checked (BENCH PASS)
   FLAT func slow: PASS, setup 0.036 ns, hold 0.208 ns, 0 timed drivers without parasitics
   FLAT func fast: PASS, setup 3.667 ns, hold 0.031 ns, 0 timed drivers without parasitics
   FLAT shift slow: PASS, setup 22.650 ns, hold 0.208 ns, 0 timed drivers without parasitics
   FLAT shift fast: PASS, setup 23.283 ns, hold 0.031 ns, 0 timed drivers without parasitics
   rtl min_stagger: LATENCY PASS
   rtl bins1000: LATENCY PASS
   netlist min_stagger: LATENCY PASS
   netlist bins1000: LATENCY PASS

Hand-off
--------

.. code-block:: none

   build/handoff/gds/das_top.gds: 250 cells under das_top, das_band by reference
   build/handoff/gds/das_top_assembled.gds: equal to build/das_top/final.gds cell by cell, shapes and insta
   build/handoff/gds/das_top_assembled.gds: 345 cells under das_top, none empty; 16 empty cells of the macr
   build/handoff: 23 files; das_band: SIGNOFF PASS das_top: SIGNOFF PASS 

The manifest opens with the commit and both verdicts:

.. code-block:: none

   Iowa-DAS hand-off views, written by make handoff at commit d60b139
   das_band: SIGNOFF PASS
   das_top: SIGNOFF PASS

East-end feed
-------------

On the top's layout of ``release_1``, which equals this run's, a copy of the top's configuration whose
``power.sources`` name the middle of the 25 east pins of each net ran sign-off's IR check alone (run
``ir_east_1``):

.. code-block:: none

   drop/VDD pass 1.2508 % (at most 1.5), 15 mV at u_band0 (553, 502.74)
   drop/VSS pass 1.2135 % (at most 1.5), 14.6 mV at u_band0 (553, 502.74)

Antennas
--------

Sign-off counts a driver that only a higher metal joins, so a stricter copy of the kit's antenna deck,
as the sign-off command's notes on closing give it (written to a scratch folder, not kept), was run on
the top's final GDS of this run, copies included. It took 12 minutes and left no marker.

Not run here: the typical corner in flat timing.
