confirm_2: the release flow again at the commit with the new bench case
=======================================================================

``make signoff SIGNOFF_FLAGS=--release`` ran from a clean clone of commit ef848a2, with an empty build
folder and an empty home folder, 8 threads, in 22.3 minutes. Since release 2.0 (commit c4dfe21, run
``release_9``) the commits changed tests, probes, documents and run records, and no RTL, constraint or
layout script. The comparison with release 1.3 on the final netlists now takes the bench case
``refused_band3`` as its seventeenth run.

.. code-block:: none

   SIGNOFF PASS das_band: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS das_top: 30 passed; not applicable: lock, frozen, rebuilt, faults
   FLAT func slow: PASS, setup 0.083 ns, hold 0.286 ns, 0 timed drivers without parasitics
   FLAT func fast: PASS, setup 2.939 ns, hold 0.070 ns, 0 timed drivers without parasitics
   compare-release refused_band3: PASS, 3582 clocks, every output of das_top and of the four copies equal but scan_e, scan_out (bench: BENCH PASS on the reference, BENCH PASS under test)
   spare-reach das_band: PASS
   spare-reach das_top: PASS

Every own check passed: floorplan at both levels, the routed top's equivalence, scan shift through every
chain, both four-state runs, flat timing in both modes at three corners, both latencies on RTL and
netlists, the comparison with release 1.3 on all 17 runs and spare reach. Both final DEFs and GDS equal
those of ``release_9`` byte for byte, and so do sign-off's figures:

========= ========== ========== ======= ==========
level     setup (ns) hold (ns)  IR drop power_mw
========= ========== ========== ======= ==========
das_band  +0.084     +0.042     0.098%  26.485
das_top   +0.641     +0.073     0.316%  117.69
========= ========== ========== ======= ==========
``make handoff`` was not run, since its inputs equal those of ``release_9``.
