cell_views: one set of standard-cell views for every stage
==========================================================

The installed tools carry two copies of the standard cells' Liberty: the kit's own
(``$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib``, revision 0.1.4) and the flow platform's
(``$FLOW_HOME/platforms/ihp-sg13g2/lib``, revision 0.1.3). Sign-off times with the platform's copy.
Its run folders of the first pass (``timing/<mode>/<corner>/sta.tcl``, ``crossings/<mode>/sdc.tcl``
and ``layout/export.tcl`` under the partition's sign-off output) read these views:

======== ========================================= ============================================
corner   standard cells (platform)                  SRAMs (kit, both macros)
======== ========================================= ============================================
slow     ``sg13g2_stdcell_slow_1p08V_125C.lib``     ``*_slow_1p08V_125C.lib``
typical  ``sg13g2_stdcell_typ_1p20V_25C.lib``       ``*_typ_1p20V_25C.lib``
fast     ``sg13g2_stdcell_fast_1p32V_m40C.lib``     ``*_fast_1p32V_m55C.lib``
======== ========================================= ============================================

with the platform's technology and cell LEF and the kit's SRAM LEF. The platform holds no view of
the design's two SRAMs, so every stage already read the kit's for them. The layout stages, the timing views
and the flat timing run read the platform's standard cells as well. Synthesis, the RTL reference of
the equivalence check and the cell models of the scan shift simulation read the kit's copy, and
synthesis also read the kit's technology and cell LEF. The Makefile now gives all of them the
platform's copy, so every stage reads exactly what sign-off reads.

How the copies differ
---------------------

``tests/compare_liberty.py`` parses both files of each corner and pairs cells, pins and timing arcs
by name. Both copies hold the same 84 cells with the same areas, pin functions, limits
(``max_capacitance``, ``max_transition``, ``max_fanout`` and the library defaults) and table indices.

=========================================== ===================== ===================== =====================
figure                                      slow                  typical               fast
=========================================== ===================== ===================== =====================
cells in either copy, in both               84, 84                84, 84                84, 84
pin capacitances that differ (of 618)       69                    58                    67
largest difference, kit to platform         4.98 to 5.20 fF       5.70 to 5.69 fF       5.72 to 5.41 fF
                                            (sdfrbp_1 RESET_B)    (nor4_2 A)            (sdfrbp_2 RESET_B)
capacitance ranges that differ (of 412)     394                   394                   394
range spread in the kit, median             17.3%                 18.5%                 20.2%
sum of range maxima, kit / platform         1870.5 / 1670.1 fF    2026.0 / 1791.0 fF    2209.3 / 1931.7 fF
delay tables that differ (of 511)           94                    94                    94
largest delay difference                    +4.2 ps               +3.8 ps               +1.4 ps
                                            (a21oi_2 B1 to Y)     (nor4_2 A to Y)       (nor4_2 A to Y)
transition tables that differ (of 511)      94                    94                    94
largest transition difference               -14.7 ps              -3.1 ps               -6.6 ps
                                            (a21oi_1 B1 to Y)     (nor4_2 A to Y)       (a21oi_1 B1 to Y)
setup and hold tables that differ (of 177)  13                    9                     4
largest constraint difference               2.7 ps                3.0 ps                2.8 ps
limits that differ                          0                     0                     0
=========================================== ===================== ===================== =====================

Differences are given as platform minus kit. The tables and nominal capacitances differ in ten
cells only (a21oi_1, a21oi_2, a22oi_1, dfrbpq_1, dfrbpq_2, nand4_1, nor4_2, o21ai_1, sdfrbp_1,
sdfrbp_2), and over every table the mean difference is below 0.01 ps. The larger difference lies in
the capacitance ranges. The kit gives each input pin a range around its nominal value, while in the
platform's copy every range collapses to the nominal value. A timer that loads the range's upper
bound for late paths sees about 12% more pin load on the kit's copy at the slow corner (13% typical,
14% fast). That is the 33 fF against 31 fF that the first flat timing run read on one net.

Synthesis before and after
--------------------------

Both levels were synthesized with each copy, on the RTL of the first synthesis (commit cd0537a) and
on the present RTL (commit 26ebab7), from clean exports of those commits, ``das_top`` with
``das_band`` as a black box. Cells and area are the totals that each synthesis run reports, SRAMs and
copies included. Logic cells are counted as sign-off counts them, all standard cells but buffers and ties
(``tests/count_cells.py``).

======== ======== ========== ======= ====== ============ ========== ======= ====== ============
RTL      views    das_band   logic   SRAMs  area (um2)   das_top    logic   macros area (um2)
======== ======== ========== ======= ====== ============ ========== ======= ====== ============
cd0537a  kit      24,587     23,483  4      697,363      12,080     11,311  8      574,897
cd0537a  platform 24,279     23,183  4      695,895      12,077     11,300  8      574,721
26ebab7  kit      24,569     23,455  4      697,354      15,248     14,497  8      617,380
26ebab7  platform 24,181     23,078  4      695,247      15,196     14,355  8      618,054
======== ======== ========== ======= ====== ============ ========== ======= ====== ============

The kit's run at cd0537a gives netlists identical to those that the first sign-off judged (same
SHA-256), so the first row is the first synthesis. With the platform's views the partition loses
1.3 to 1.6% of its cells and 0.2 to 0.3% of its area, mostly in the CIC (6,348 to 6,182 cells at
cd0537a) and the CORDIC (5,539 to 5,395). The top changes by under 0.5% either way. A third run at
cd0537a with the platform's Liberty and the kit's LEF gave the same netlists as the platform's
Liberty and LEF together, so the whole change comes from the Liberty.

Not checked
-----------

Which copy is the more accurate characterization was not judged: the project follows the copy that
sign-off uses. ``make equiv`` reads the synthesis Liberty too, and on the placed partition of run
strip_2 (commit 5e805b4, see the record utilization) it passed with the platform's copy: the
equivalence checker proved the placed netlist equal to the RTL, and its verdict line is in
``tools/logs/cell_views.txt``.

The scan shift models are now written from the platform's slow Liberty, whose pin functions equal the
kit's, and they come out identical to those written from the kit's copy. Neither the scan shift nor the latency simulation (which
runs on the kit's Verilog cell models) was rerun here. The layouts that were signed off in the first
pass came from the kit's synthesis, so the closure run will be the first to carry the platform's
netlist through sign-off.

To repeat the comparison::

   python3 tests/compare_liberty.py --kit $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib \
       --platform $FLOW_HOME/platforms/ihp-sg13g2/lib \
       --corner slow_1p08V_125C --corner typ_1p20V_25C --corner fast_1p32V_m40C
