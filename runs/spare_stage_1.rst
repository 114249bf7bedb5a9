spare_stage_1: spare clusters in the routed free sites of both levels
=====================================================================

The spare stage (``flow/common/spare.tcl``) adds clusters of fourteen spare cells to each level's
routed database after the timing ECO. No other cell moves, so the clusters can only take sites that
fill cells held. We ran it on the routed databases of release 1.2's commit, whose ``eco.def`` at both
levels equal release 1.2's byte for byte (the top is laid out against the partition's views from
before its spare stage, and those views equal release 1.2's).

First tries: a fixed lattice
----------------------------

The plan put the clusters on a grid. A checkerboard lattice of pitch p puts every point within p of a
lattice point, so with the cluster's cells near their point a pitch of 125 um, then 120 um, should
have kept every logic cell within 150 um of a whole cluster. ``tests/spare_reach.py`` on the final
DEFs said otherwise:

============================= ======== ============= =========================================
layout                        clusters largest reach cause
============================= ======== ============= =========================================
125 um lattice, band          31       541.6 um      a flip-flop placed far from its point
125 um lattice, top           23       202.3 um      the same
120 um lattice, band          33       352.9 um      the same, after trying fill over wires
120 um lattice, top           28       184.2 um      the same
============================= ======== ============= =========================================

The cause is the flip-flop. ``sg13g2_sdfrbp_1`` is 18.24 um wide, a run of 38 free sites, and the
routed rows hold few such runs: 255 in the partition's ``eco.def`` and 461 in the top's, against 10,501
and 6,145 runs of fill in all. Near a lattice point with none, the flip-flops went to the nearest free
runs, up to 365 um away. Placing the scarcest points first made it worse (4,128 logic cells beyond 150
um against 3,246), because the same few runs are then fought over in a different order.

The fix: clusters chosen to cover the logic cells
-------------------------------------------------

Candidate points now lie on a 20 um grid, and a point counts only if all fourteen cells fit within 40 um
of it. Logic cells are counted in 10 um bins, and a candidate covers a bin if its whole planned cluster
is within 140 um of the bin's centre. The stage takes the candidate that covers the most uncovered
cells, plans it again on the sites left, and repeats. Bins that no candidate reaches get clusters of
their own first, with the gates near the bin and the flip-flops in the nearest runs. Each cell prefers
a site that no Metal1 signal wire crosses (with 0.18 um of spacing) and takes a fill site under a wire
only if none is near, which the router then moves.

============ ========== ======== ======= ===== ============= ===================== ================
level        candidates clusters spares  ties  largest reach logic cells > 150 um  nets rerouted
============ ========== ======== ======= ===== ============= ===================== ================
das_band     618        50       700     300   350.8 um      2,386                 206 of 25,181
das_top      720        34       476     204   146.8 um      0                     100 of 16,604
============ ========== ======== ======= ===== ============= ===================== ================

The reach is ``make spare-reach`` on the final DEFs. Rerouted nets are the functional nets whose
routing in the spare stage's DEF differs from ``eco.def``, counted by comparing both DEFs' NETS
sections. The router's detailed route started from 310 (partition) and 270 (top) violations around
the new cells and ended with none.

Fewer rerouted nets
-------------------

Sign-off's power of the partition rose from 24.469 to 24.480 mW, 11 uW, against 0.18 uW of leakage in
the spares and their ties (typical corner, the Liberty's cell leakage). Per instance, against release
1.2's run, almost all of it is switching power on nets that the router moved around the new cells:
4.1 uW on clock buffers alone, whose leaf and trunk nets came out slightly longer. Two more versions of
the stage tried to move fewer wires:

================================================ ======== ============== ============== ===========
version                                          clusters nets rerouted  nets rerouted  first DRC
                                                 band/top band           top            pass, band
================================================ ======== ============== ============== ===========
clear sites first, fill under wires if need be   50 / 34  206            100            310
clear sites only (flip-flops of starved bins     57 / 38  215            96             740
aside), ties shared by eight loads
clear sites only, a tie for each spare cell      57 / 38  246            112            783
================================================ ======== ============== ============== ===========

Neither helped. Most moved wires come from the tie nets, whose Metal2 crosses the signal wires above
the rows, not from wires over the spares' sites, and a tie for each cell only adds pins to reach. The
first version stays, with fewer clusters. The excess over the spares' leakage stands as a miss in the
README.

What is left
------------

The partition misses the 150 um reach at its south-east corner, east of the south SRAM row, where the
CORDIC fills its rows so densely that the nearest two runs for a flip-flop lie 241 and 345 um from the
corner cell ``u_cordic.work[1][50]``. No placement of spares can do better there while every other
cell stays where it is. Reserving spare sites before placement would close it, but that lays the
partition out anew, which the base avoids so that release 1.2's power and timing carry over. The miss
stands in ``signoff/pending`` as ``spare-reach`` with its figure.
