config_sets_1: how a configuration set reaches the core
=======================================================

Four faults in the path from the ring's registers to the running set gave wrong, lost or clashing data
on legal input, in both products and at both levels. Each node's crossing requested the ring's
configuration within three ``ring_clk`` edges of the assertion of ``rst_n``, since its synchronizer of the
core's re-request sits in the ring domain, and the core took that stale copy after the release. A band
applied at every switch mark whatever its own crossing had last taken, so a set committed during the
previous set's switch shot reached band 3 before its owed mark, and a band register written without a band
COMMIT was checked by the top and never run. After a stop the check skipped every running rule, so a RUN
= 1 set could start under the last shots of a late band. Two comments carried stale figures.

The testbench run ``commit_paths`` was written from the specification for these cases, eight sections of
one epoch each. On the RTL of commit 7c0f389 it fails in every section, in both products:

.. code-block:: none

   READ target 4 addr 0x06: 0x000000000 expected (mask 0x000000008), 0x000000008 returned
   section 0: no launch within 1212 cycles after the rst_n release
   launch_strobe 0000, expected 0001 at cycle 5 of epoch 2
   MISMATCH band 0 word 384: bin 0 phase 0x0d0b4 expected, ... 0x06ffc seen
   commit: REFUSED = 0, expected 1
   MISMATCH band 3 word 491: bin 0 phase 0x04e8a expected, bin 0 phase 0x062a2 seen
   BENCH FAIL 1833 errors

Fix
---

Commit de066bb. The crossing's ring side requests only while it sees the core ready, and the core becomes
ready once the ring side has seen it in reset with no request standing, so a short reset still drops a
request made before it. After the release each node requests once with its registers as they stand. The
top node keeps a copy of each band's shadows from that band's last COMMIT, and the check judges those. Each
accepted set reaches every band as an accept on its reference lane in a cycle without a beat, or as a late
accept where the band still owes a switch mark to the running set, and the band copies its pending set for
the mark that the top accepted it for. After a stop the counter runs one more period of the stopped set,
and the running rules judge new sets against it until that period ends.

A review of the repair by a reviewer who took no part in it showed five more faults in simulation (rows K4
to K8 of the review table). A ring reset cleared the top node's copies while every band kept what it took,
so a band commit, a ring reset and a commit to the top alone ran a bin count of 100 in band 0 against 2048
in the others, and a ring reset inside a broadcast COMMIT tore the set across the nodes. A COMMIT in the
first ring cycle of a core reset lost its busy bit. Commit 54a0764 keeps a known bit a band in the top node,
cleared by the ring reset and set by a COMMIT to the band, and the check refuses while a band is unknown; a
COMMIT whose request the core reset drops now waits for the request after the release. Sections 8 to 11 of
``commit_paths`` cover these; on the RTL of commit 1f7dd67 they fail (``commit: REFUSED = 0, expected 1``,
band 0's STATUS reading the torn set, and three busy reads of 0 in the reset), and section 11 fails on a copy
whose check reads band 0's known bit alone. The interface gives the host two rules for what the RTL cannot
see: no band register write from a release of ``rst_n`` until the top's busy bit reads 0, and an ignored
band COMMIT repeated.

The run ``switches`` committed to the top alone after band commits cut by ring resets. Those commits are now
refused by design, so the run expects the refusal and then commits the same set to every node.

Comparison with release 2.0
---------------------------

The accepts on the reference lanes and the new request after ``rst_n`` make every run with a commit differ
from commit c4dfe21. The first plain comparison on the repaired RTL stopped at the first difference:

.. code-block:: none

   clock 58 copy 1: ref_w 000000000000000000 -> 000000000000000001

The reference is now release 2.0's RTL with the same repairs at its fixed widths
(``tests/compare_release/config_sets.patch``). With it, ``make compare-release`` passes all eighteen of its
runs on the RTL, and ``make compare-derivative`` passes its runs, with ``commit_paths`` checked by the
derivative's bench alone, since its frames are timed in ``ring_clk`` cycles from launches that come 512
clocks later in the derivative.

Layout
------

The accepted-set registers grew the partition (21,358 synthesized cells against 20,840), and the floorplan
sized its outline to 977.76 x 971.46 um. The top's region came out at 849.60 um, which left a strip of rows
15.47 um wide east of the top's SRAMs, narrower than a spare cluster (18.24 um), and the spare grid stopped
the top's floorplan:

.. code-block:: none

   Error: floorplan.tcl, 212 no whole cluster can reach the row point (4865.28, 5.67) um, inf um from the nearest

Rows narrower than 30 um east of the copies are now removed like the narrow channels (commit cd8e312). The
top's utilization is 55.9%, and every row point lies within 145.5 um of a whole cluster. All four levels
then routed with no endpoint for the timing ECO stage to repair:

================ ================================= ================================= ================
level            slow setup WNS (flow, func)       fast hold (flow, func)            ECO stage
================ ================================= ================================= ================
das_band         +0.0263 ns                        +0.0461 ns                        unchanged
das_top          +0.5346 ns                        +0.0724 ns                        unchanged
das_band_4k      +0.0294 ns                        +0.0373 ns                        unchanged
das_top_4k       +0.2261 ns                        +0.0908 ns                        unchanged
================ ================================= ================================= ================

Sign-off's record was renewed with ``signoff run --record`` at all four levels on these layouts. The release
run ``release_11`` signs them off.
