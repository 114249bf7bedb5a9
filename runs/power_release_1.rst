power_release_1: release 1.2's power against release 1.1
=========================================================

Release 1.2 gates the clocks of register banks that load on few clocks, at both levels, looks ahead for
the CORDIC's second direction, holds the CIC's comb input at zero between instants, and gates the
filter's and the CORDIC's pipeline and tag registers. ``make glitch-power`` measured the layouts of
commit 3b906e2 (run ``signoff_r12_2``'s layouts, which the release run ``release_4`` rebuilt) in 15
minutes on eight threads, with the same windows and groups as run ``power_breakdown_1``. The steady
window again runs from clock 1,924 to 5,224 (shot 0 at clock 824, shots 1,100 clocks apart).

.. code-block:: none

   glitch-power: das_band copy 0: whole run 21.770 mW without delays, 31.269 with; steady window 22.501 without, 32.839 with; sign-off 25.605
   glitch-power: das_top own logic: whole run 10.205 mW without delays, 10.762 with; steady window 11.718 without, 12.379 with; sign-off 11.225

Copy 0 of ``das_band`` (mW, typical corner):

=============================== ================= ================= ================= =================
group                           whole, no delays  whole, delays     steady, no delays steady, delays
                                1.1 / 1.2         1.1 / 1.2         1.1 / 1.2         1.1 / 1.2
=============================== ================= ================= ================= =================
clock tree                      4.367 / 3.892     4.368 / 3.893     4.370 / 3.907     4.370 / 3.907
register clock pins             5.971 / 4.328     5.972 / 4.329     5.978 / 4.343     5.977 / 4.343
register data                   4.560 / 4.492     6.734 / 6.705     4.760 / 4.692     7.077 / 7.053
combinational                   6.498 / 6.322     14.026 / 13.623   6.923 / 6.761     15.195 / 14.756
SRAMs                           2.728 / 2.729     2.702 / 2.714     2.790 / 2.792     2.756 / 2.774
leakage                         0.006 / 0.006     0.006 / 0.006     0.006 / 0.006     0.006 / 0.006
total                           24.130 / 21.770   33.807 / 31.269   24.826 / 22.501   35.382 / 32.839
change                          -9.8%             -7.5%             -9.4%             -7.2%
=============================== ================= ================= ================= =================

The top's own logic:

=============================== ================= ================= ================= =================
group                           whole, no delays  whole, delays     steady, no delays steady, delays
                                1.1 / 1.2         1.1 / 1.2         1.1 / 1.2         1.1 / 1.2
=============================== ================= ================= ================= =================
clock tree                      4.955 / 2.102     4.955 / 2.103     4.955 / 2.130     4.955 / 2.131
register clock pins             6.764 / 1.549     6.764 / 1.549     6.769 / 1.587     6.769 / 1.587
register data                   1.177 / 1.153     1.406 / 1.300     1.387 / 1.361     1.670 / 1.543
combinational                   1.359 / 1.222     1.950 / 1.761     1.624 / 1.462     2.348 / 2.126
SRAMs                           3.624 / 3.624     3.436 / 3.492     4.514 / 4.513     4.264 / 4.328
copies' outputs                 0.497 / 0.551     0.497 / 0.551     0.591 / 0.660     0.591 / 0.660
total                           18.380 / 10.205   19.014 / 10.762   19.845 / 11.718   20.602 / 12.379
change                          -44.5%            -43.4%            -41.0%            -39.9%
=============================== ================= ================= ================= =================

Sign-off's own figures (whole run, no delays) fell from 29.288 to 25.605 mW for the partition (-12.6%)
and from 141.05 to 113.64 mW for the block (-19.4%), of which the top's own logic 11.2 mW against
23.9.

Targets
-------

========================================== ================ ================ ================ ========
target (steady window, with delays)        release 1.1      release 1.2      change           status
========================================== ================ ================ ================ ========
worst copy, at least 10% below 1.1         35.382 mW        32.839 mW        -7.2%            missed
block, at least 8% below 1.1               162.13 mW        143.74 mW        -11.3%           met
sign-off's power_mw, das_band              29.288 mW        25.605 mW        -12.6%           met
sign-off's power_mw, das_top               141.05 mW        113.64 mW        -19.4%           met
========================================== ================ ================ ================ ========

The block's figure counts four copies at copy 0's power and the top's own logic. Copies 1 to 3 were not
simulated with delays; without delays they draw 0.4 to 0.6% more than copy 0 in release 1.1 (run
``power_copies_1``).

The copy misses its target by 0.99 mW. The registers' clock pins and the clock tree gave what gating
can give: 2.10 mW, where the breakdown's estimate was up to 1.58 mW of clock pins plus the tree's share.
What remains is in structures that work in every clock of a shot. The CIC (8.15 mW) adds both samples
of a pair at 27 bits in each of its ten integrators in every clock, and its 540 integrator flops load in
every clock. The CORDIC (5.77 mW) runs two iterations a clock, and the second set of adders waits on the
first even with its direction decided early. The mixer (4.39 mW) forms four products a clock, and the
filter (4.49 mW) two groups of constant products a sample. Delays add 10.34 mW to the copy on the steady
window (10.56 mW in release 1.1), almost all of it in those four units' arithmetic. The structures tried against that arithmetic (carry-save integrators, compressed filter
trees) saved nothing at unit level (run ``power_breakdown_1``).

Levers, estimated and measured
------------------------------

Each lever was measured on its own where a layout of it alone was made, and otherwise at unit level.
Layout-level figures are copy 0 on the steady window with delays.

Layouts of the same logic differ from one another by a few tenths of a milliwatt a unit with delays,
since the wires' delays set the glitches. The mixer, which no lever touched, reads 4.460, 4.168 and
4.390 mW in release 1.1 and in the two layouts below. A lever's layout-level saving is therefore good to
about 0.5 mW.

======================================= =================== ================================= ==============
lever                                   estimate            measured                          logic cells
======================================= =================== ================================= ==============
gating of the configuration, phase,     up to 1.58 mW of    -1.49 mW in the partition (35.382 -103 and
realignment and ring banks, both        clock pins in the   to 33.892), -8.66 mW in the top's -2,375
levels (a layout of this lever alone:   partition and 4.93  own logic (20.602 to 11.947)
the gating of commit 9b7867d on         in the top, plus
release 1.1's other units)              the tree's share
CIC comb input held at zero, and the    0.21 and 0.22 to    -1.21 mW together (33.892 to      +72 together
CORDIC's sign look-ahead (layout of the 0.26 mW at unit     32.687): CIC -0.23, CORDIC -0.53  (+38 and +192
two on top of the gating, commit        level                                                 at unit level)
9b7867d)
filter pre-adds, products and tags,     0.19 and 0.07 mW    +0.15 mW with delays (32.687 to   -93
CORDIC tags and phase, behind gates     (filter, unit       32.839), -0.75 mW without
(the release)                           level)              (23.255 to 22.501): filter -0.25,
                                                            CORDIC +0.26, untouched mixer
                                                            +0.22
======================================= =================== ================================= ==============

The last lever shows the limit of a layout-level figure. Without delays, where the wires only load the
nets, it saves 0.75 mW as expected (the CORDIC's and the filter's clock pins fall from 1.69 to 1.16 mW).
With delays, the glitches of the three layouts differ by more than that, and an untouched unit moves
by 0.22 mW.

Logic cells at release 1.2: 20,057 in the partition (1.1: 20,181, -0.6%) and 11,713 in the top (1.1:
14,088, -16.9%), as ``tests/count_cells.py`` counts them in each level's synthesized netlist. Most of the
top's drop is the load-enable multiplexers that the gates replace.

What was not measured: copies 1 to 3 with delays, the slow and fast corners, and each of the last
lever's parts alone.
