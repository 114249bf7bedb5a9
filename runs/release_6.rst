release_6: release 1.3's base from a clean checkout
===================================================

Commit 8c44f1a is release 1.3's base: release 1.2's RTL, constraints and layouts with the spare stage at
both levels (run ``spare_stage_1``). From a clean clone, with an empty build folder and an empty home
folder, ``make signoff SIGNOFF_FLAGS=--release`` ran for 27 min 39 s and ``make handoff`` for 26 s.

.. code-block:: none

   SIGNOFF PASS das_band: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS das_top: 32 passed; not applicable: rebuilt, faults

Both [frozen] tables passed (five items each: placement, ports, pins, pin order and outline against each
level's routed database before the spare stage), so no functional cell moved, and the record check
passed against the figures of the ``--record`` runs in ``runs/signoff.csv``. The hand-off wrote its 23
files with both verdicts in the manifest. The GDS equal those of the working build on which power was
measured (SHA-256 9afc1f0bc252eb94 for ``das_band``, fb67ecd1c5934dc0 for ``das_top``).

Own checks
----------

Every own check passed but one, the spare reach of the partition, which stands in ``signoff/pending``:

======================================= =============================================================
check                                   result
======================================= =============================================================
floorplan, both levels                  FLOORPLAN PASS, unused spares set aside by prefix and tied clock
equivalence of the routed top           EQUIVALENT with the RTL, copies and SRAMs boxed
scan shift                              SCAN PASS, 8 chains, 3,233 flops in the partition and 16,051 in
                                        the block
four-state runs                         XPROP PASS for ``rst`` and ``ring_rst``
flat timing                             setup +0.054 ns, hold +0.076 ns (``func``, slow and fast)
latencies                               2 and 7 cycles, RTL and final flat netlist
comparison with release 1.2             all 13 bench runs equal at every output of both levels in every
                                        clock, on the final netlists (scan outputs aside)
spare reach                             ``das_top`` 146.8 um, PASS; ``das_band`` 350.8 um, FAIL
======================================= =============================================================

Against release 1.2's run ``release_5``: partition setup +0.055 ns (+0.061), hold +0.069 ns (same), top
setup +1.296 ns and hold +0.085 ns (same), sign-off power 24.480 mW (24.469) and 108.948 mW (108.902),
flat timing +0.054 / +0.076 ns (+0.061 / +0.069). The partition's setup lost 6 ps to the nets that the
router moved around the spares, and stays above release 1.0's +0.037 ns.
