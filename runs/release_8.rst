release_8: release 1.3 from a clean checkout
============================================

Commit 7e987ec is release 1.3: the base of commit 8c44f1a (run ``release_6``) with the change of
``eco/`` built as a metal-only ECO on the top. It follows run ``release_7`` after the ECO stage's choice of
clock branch was mended. From a clean clone, with an empty build folder and an empty home folder,
``make signoff SIGNOFF_FLAGS=--release`` ran for 32 min 0 s and then ``make handoff`` for 19 s. The run
built both levels of the base from the committed RTL and scripts, signed them off and ran their own
checks, then applied the patches to a copy, synthesized it, derived the patch and proved it equal to
the changed RTL, ran the ECO stage, signed off ``das_top_eco`` and ran the own checks on the ECO's
netlist and DEF.

.. code-block:: none

   SIGNOFF PASS das_band: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS das_top: 32 passed; not applicable: rebuilt, faults
   SIGNOFF PASS das_top_eco: 32 passed; not applicable: rebuilt, faults

Every frozen table passed. At both levels of the base no functional cell moved against the routed
database before the spare stage. ``das_top_eco`` keeps the base top's cells, places, ports, pins, pin
order and outline and its TopVia1, TopMetal1, TopVia2 and TopMetal2, with 0 cells added, removed,
resized or moved and 106 nets rerouted. The base GDS equal those of ``release_6`` byte for byte
(9afc1f0bc252eb94 and fb67ecd1c5934dc0), and the ECO's GDS is 4ee41b762f03f872. The hand-off wrote 23
files: the partition, the top with the change, both verdicts and the masks in its manifest.

=========================== ============== ============== ==============
figure                      das_band       das_top        das_top_eco
=========================== ============== ============== ==============
setup, worst                +0.055 ns      +1.296 ns      +1.296 ns
hold, worst                 +0.069 ns      +0.085 ns      +0.085 ns
sign-off power              24.480 mW      108.948 mW     108.959 mW
static IR drop              0.085%         0.292%         0.292%
cells added by the stage    1,000          680            0
nets rerouted (frozen)      506            304            106
=========================== ============== ============== ==============

Own checks
----------

================================== =================================== ===================================
check                              base                                ECO's top with the base partition
================================== =================================== ===================================
floorplan and scan targets         FLOORPLAN PASS at both levels       FLOORPLAN PASS, 6 used spares on
                                                                       chains 5, 6 and 7
equivalence with the RTL           EQUIVALENT (routed top)             EQUIVALENT (patched netlist before
                                                                       layout, and the routed top)
scan shift                         SCAN PASS, 16,051 flops             SCAN PASS, 16,057 flops
four-state runs                    XPROP PASS, RTL                     XPROP PASS, final netlists
flat timing (setup, hold)          +0.054 ns, +0.076 ns                +0.054 ns, +0.076 ns
latencies                          2 and 7 cycles, RTL and netlist     2 and 7 cycles, final netlist
comparison with release 1.2        13 runs, every output equal         15 runs, every output as predicted:
                                                                       1,171 and 512 words removed in
                                                                       ``live_only`` and ``live_rst``
spare reach                        das_band 350.8 um FAIL, das_top     (the base's)
                                   146.8 um PASS
================================== =================================== ===================================

``make signoff`` exits with an error for the one check that stands in ``signoff/pending``
(``spare-reach``). The ring clock's arrivals at the top's registers spread over 0.080 ns with the ECO
(0.601 ns in ``release_7``, 0.059 ns in the base).

CI
--

``.ci/run`` passed from a clean clone of 7e987ec with an empty home folder in 9 min 38 s (run ``ci_9``),
with the lock, design and bench checks of ``das_top_eco`` on the changed copy in it. An earlier CI run
from 4047ac7 passed in 9 min 36 s (run ``ci_8``).
