cordic_fold_1: four iterations a clock against two units on alternate bins
===========================================================================

Release 1.1 folds ``band_cordic`` to the bin rate, and the specification leaves the choice between two
forms to placed timing at the slow corner. Both were written, and ``das_band`` was synthesized and laid
out through the tree stage with each, beside release 1.0's unit, in three copies of the working tree at
commit 89a0e14 that differed only in ``band_cordic.sv`` (``make THREADS=4 build/das_band/cts.odb``, each
copy with its own build folder). The two-unit form is the one of commit 873cdc9.
The rest of the RTL, the constraints and the flow were the same in all three.

* Four a clock: the bin's folded operands are captured, and four groups of four iterations run on one
  register set, one group a clock, with shifts and angles selected by a 2-bit group count.
* Two units: the bin is folded and runs iteration 0 as it is captured, then one of two units runs
  iterations 1 to 14, two a clock under a one-hot step, and writes the phase directly. The units take
  alternate bins.

Figures
-------

Slack is the worst setup slack at the slow corner of the paths that end in each unit, with placement
parasitics, ideal clocks after placement and propagated clocks after the tree stage's repair.

======================== ============ ============ ============
figure                   release 1.0  four a clock two units
======================== ============ ============ ============
u_cordic, logic cells    5,323        5,441        3,864
das_band, logic cells    23,078       23,219       21,757
die (um)                 1020.96 x    1007.04 x    991.20 x
                         997.92       990.36       979.02
u_cordic, placed         -0.630       -4.408       -1.087
u_cordic, after the tree +0.155       -0.305       +0.285
u_comp_fir, after tree   +0.119       -0.002       +0.237
u_cic, after the tree    +0.170       +0.097       +0.313
======================== ============ ============ ============

Four iterations in a row are four carry chains of 24 bits, each deciding the next one's direction. The
synthesizer built them from its fastest adders, so the unit grew past release 1.0's, and still placed
4.4 ns short, with 0.31 ns left after the tree stage's repair on the path from
``u_cordic.group[1]`` to ``u_cordic.work[34]`` (the place-and-route tool's lines are in
``tools/logs/cordic_fold_1.txt``).

The two units keep two iterations in a row, as release 1.0's stages did, and close with margin after
the repair. They are the committed form.

Two forms of the two units came first. A 4-bit iteration count with ``count + 1`` for the second
iteration put an adder into the shift selects (-0.789 ns placed, 3,982 cells), and a second count
register for it placed at -1.113 ns. The one-hot step needs no decoding and gave 3,864 logic cells.

What the fold saves
-------------------

The unit loses 1,459 logic cells, against the plan's estimate of about 3,500. The two units still hold
four iterations' worth of adders plus iteration 0 at the capture, and each iteration's shifts now pass a
7-way select on 24 bits where release 1.0 only wired them. Its flip-flops fall from 579 to 287.

Routed
------

The committed form went through the whole flow (``das_band_route_8``). Detailed routing took the slow
corner from +0.162 ns at global route to -0.112 ns, and the ECO stage, which repaired to 20 ps past
zero, left +0.027 ns, below release 1.0's +0.037 ns. The worst paths all start at a step register and
run through the shift select, two adders and the second select: +0.03 ns from ``u_cordic.step[0][6]``
to ``u_cordic.work[0][39]`` and +0.04 ns from ``u_cordic.step[1][2]`` to ``u_cordic.work[1][39]``
(the place-and-route tool's lines are in ``tools/logs/cordic_fold_1.txt``).

A trial took the first iteration's shifts with the vector, in 48 more registers a unit, so that the step's
select tree left the path into the first adder (``das_band_route_9``). It cost 238 logic cells and ended
at +0.026 ns, because the ECO stage again stopped 5 ps above its margin, and it was dropped. The ECO
stage now repairs setup to 50 ps past zero (commit 50fd623): it resized or moved 4 cells, the flow read
+0.052 ns and sign-off's slack check +0.053 ns setup and +0.039 ns hold (``das_band_slack_1``).

============================== ========== ========== ==========
run                            setup (ns) hold (ns)  cells
                                                     changed
============================== ========== ========== ==========
route_8, ECO margin 20 ps      +0.027     +0.039     3
route_9, shifts registered     +0.026     +0.036
route_10, ECO margin 50 ps     +0.052     +0.039     4
============================== ========== ========== ==========

Not checked here: a second seed of placement.
