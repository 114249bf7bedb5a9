release_7: release 1.3 from a clean checkout
============================================

Commit 4047ac7 is release 1.3: the base of commit 8c44f1a (run ``release_6``) with the change of
``eco/`` built as a metal-only ECO on the top. From a clean clone, with an empty build folder and an
empty home folder, ``make signoff SIGNOFF_FLAGS=--release`` ran for 31 min 25 s and then ``make
handoff`` for 16 s. The run built both levels of the base from the committed RTL and scripts, signed
them off, ran the own checks, then applied the patches to a copy, synthesized it, derived the patch,
proved it equal to the changed RTL, ran the ECO stage, signed off ``das_top_eco`` and ran the own checks
on the ECO's netlist and DEF.

.. code-block:: none

   SIGNOFF PASS das_band: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS das_top: 32 passed; not applicable: rebuilt, faults
   SIGNOFF PASS das_top_eco: 32 passed; not applicable: rebuilt, faults

Every frozen table passed. At both levels of the base no functional cell moved against the routed
database before the spare stage. In ``das_top_eco`` against the base top's final DEF the base layers,
ports, pins, pin order and outline are kept, TopVia1, TopMetal1, TopVia2 and TopMetal2 are unchanged,
and its goals read 0 cells added, removed or moved. The base GDS equal those of ``release_6`` byte for
byte (9afc1f0bc252eb94, fb67ecd1c5934dc0), and the ECO's GDS is 5f6f3ea16511d9ee. The hand-off wrote 23
files, with the partition and the ECO's top, both verdicts and the masks in its manifest. The run's
manifest lists the kept layers with a stray bracket, which commit a55cda6 removed.

Own checks
----------

================================== =================================== ===================================
check                              base                                ECO's top with the base partition
================================== =================================== ===================================
floorplan and scan targets         FLOORPLAN PASS at both levels       FLOORPLAN PASS, 6 used spares on
                                                                       chains, chain 7 with 489 flops
equivalence with the RTL           EQUIVALENT (routed top)             EQUIVALENT (patched netlist before
                                                                       layout, and the routed top)
scan shift                         SCAN PASS, 16,051 flops             SCAN PASS, 16,057 flops
four-state runs                    XPROP PASS, RTL                     XPROP PASS, final netlists
flat timing (setup, hold)          +0.054 ns, +0.076 ns                +0.054 ns, +0.061 ns
latencies                          2 and 7 cycles, RTL and netlist     2 and 7 cycles, final netlist
comparison with release 1.2        13 runs, every output equal         15 runs, every output as predicted:
                                                                       1,171 and 512 words removed in
                                                                       ``live_only`` and ``live_rst``
spare reach                        das_band 350.8 um FAIL, das_top     (the base's)
                                   146.8 um PASS
================================== =================================== ===================================

``make signoff`` therefore exits with an error for the one check that stands in ``signoff/pending``
(``spare-reach``). Flat timing of the ECO's top per bus, worst over both modes and three corners:
``smp`` 5.167 / 0.322 ns setup / hold, ``lch`` 5.519 / 0.367, ``ref`` 5.151 / 0.285, ``res`` 4.694 /
0.162, ``ring`` 31.767 / 0.290, ``ringft`` 31.767 / 0.773, ``scan`` 5.952 / 0.217, ``scanft`` 9.770 /
0.597 ns, ``resets`` 3.847 ns setup.

What followed
-------------

The ECO's flat run showed the top's ``ring_clk`` registers spread over 0.601 ns of clock arrival,
against 0.059 ns in the base: ``u_ring.u_commit.commit[185]`` (spare ``spare_c29_flop0``) was clocked at
0.410 ns, 0.56 ns before its bank. Every leaf of the ring clock's tree in the top already drove eight
flip-flops, so the stage had hung the register on the nearest branch with room, the one that feeds band
3's ring clock pin next to the root. Timing still passed, but the register was clocked far from its
bank, which is not what the plan asks of a new register's branch. Commit 7e987ec takes only leaves that
drive the top's own flip-flops or gates, and where every leaf is full it puts the register on a spare
buffer below the leaves' parent. Release 1.3 was therefore run again (``release_8``).

CI
--

``.ci/run`` passed from a clean clone of 4047ac7 with an empty home folder in 9 min 36 s (run ``ci_8``),
with the lock, design and bench checks of ``das_top_eco`` on the changed copy in it.
