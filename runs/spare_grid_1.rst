spare_grid_1: spare clusters on a grid in the floorplan of both levels
======================================================================

Release 1.3 added its spare clusters to the routed rows, where only the sites that fill held were free,
and the partition's south-east corner ended 350.8 um from its nearest whole cluster (run
``spare_stage_1``). Release 2.0 places the clusters in the floorplan stage instead, as fixed blocks on a
checkerboard grid, before any standard cell is placed (``flow/common/spare.tcl``, specification, section
Spare cells). The post-route spare stage is gone, and the top is laid out against the partition's final
views.

We laid out both levels with ``make layout-das_band layout-das_top`` at the RTL of commit add04cd (core
clock 8.000 ns) and the flow of commit 22710f7, in one build folder. The final DEFs have the SHA-256
prefixes ``aca93e494bd40acb`` (das_band) and ``2fc346ac7a0c9aee`` (das_top), and the flow of commit
85c56e6, which changes only a comment of the spare script, rebuilt both levels to the same DEFs. The run
without spares is commit add04cd's own flow, built from a copy of that commit in a build folder of its
own through the timing ECO (``make build/das_band/eco.odb build/das_top/eco.odb``), whose database is
the routed layout before that flow's spare stage.

Grid
----

The floorplan logs give the grid and the cover of the rows:

.. code-block:: none

   das_band: Spare grid: 20 cells a cluster with 6 ties, at best a block of 18.24 x 18.90 um with radius 14.76 um, pitch 131 um
   das_band: Spare grid: 29 clusters, on 29 of 31 grid points and 0 more; 77116 row points, all within 146.4 um of a whole cluster (worst at 638.80, 202.23 um)
   das_top:  Spare grid: 22 clusters, on 22 of 23 grid points and 0 more; 55476 row points, all within 145.5 um of a whole cluster (worst at 4146.72, 644.49 um)

In the partition 16 clusters are blocks of five rows, 8 of four rows and 5 of three rows. The flat
three-row blocks stand along the inner edges of the SRAM rows, where grid points fell on an SRAM. No row
point needed a cluster off the grid. The stitch stage left the unused spare flip-flops out (``Scan flops:
3014 on clk, 219 on ring_clk, 58 unused spares left out`` in the partition, 44 in the top). The
chains are as long as without spares to within four flops: the partition's clk chains hold 429 to 432
flops and its ring_clk chain 219, the top's own clk chains 374 to 378 and its ring_clk chain 489.

A first try covered every row of the top, and put five of its 25 clusters into the west margin, whose
rows hold nothing but the 108 ties of band 0's unused inputs. The script now covers only the rows of
the region that holds the top's logic where a level has one, and the top has 22 clusters, all in that
region.

We drew both placed DEFs with the spare cells marked (the drawing was not kept). The clusters sit on
the checkerboard in the open rows, along the inner edges of the SRAM rows, and two in each of the
partition's east columns beside the SRAM rows. None sits in an SRAM halo or a channel (the floorplan
check), and none of the partition's spare cells overlaps a repeater station of its floorplan DEF.

Reach and checks
----------------

``make spare-reach floorplan-check floorplan-check-top scan-shift`` passed:

.. code-block:: none

   spare-reach das_band: 24143 logic cells; largest distance to the nearest full cluster 143.6 um, from u_comp_fir._6924_ (sg13g2_a22oi_1) at (684.48, 251.37) to spare_c17, limit 150 um
   spare-reach das_top: 14364 logic cells; largest distance to the nearest full cluster 143.3 um, from clkbuf_6_4_0_clk (sg13g2_buf_4) at (4129.44, 629.37) to spare_c04, limit 150 um
   das_band: ok   core utilization 0.571 of the rows lies in 0.54 to 0.58 (target 0.56; spares 0.015; placed 0.698)
   das_band: ok   every flop is a scan flop (0 plain, 3233 scan, 0 of them used spares; 58 unused spares with a tied clock aside)
   das_top:  ok   core utilization 0.554 of the rows lies in 0.54 to 0.58 (target 0.56; spares 0.015; placed 0.708)
   das_band: SCAN PASS: 8 chains, 3233 flops, 544 shifts
   das_top:  SCAN PASS: 8 chains, 16057 flops, 2214 shifts

The floorplan check now leaves the spares out of the core utilization, since the outline is sized
without them. Its earlier rule counted them and failed this partition at 0.586, while the same rule gives
0.571 on the layout without spares. ``make equiv`` (the placed partition, spares included, against the
RTL) and ``make early-das_band`` passed too.

Bad inputs, on copies in the build folder:

.. code-block:: none

   # das_band final DEF, ( u_cic.dec_i\[10\]$_DFF_PP0_ SCD ) taken off its net
   FAIL chain 2 runs from scan_w[2] to scan_e[2] through 206 flops, all on clk ({'clk': 206})
   FAIL every scan flop sits on a chain (224 left out: u_cic.dec_i\[0\]$_DFF_PP0_, ...)
   FLOORPLAN FAIL (2)

   # das_band final netlist, the same flop's .SCD() left open
   SCAN ERROR chain 2: no head at the output after 432 shifts, output z
   SCAN ERROR: the chains hold 2803 flops and the netlist has 3233 scan flops
   SCAN FAIL: 2 errors

   # das_band final DEF with the twenty components of spare_c17 deleted (or --drop-cluster 17)
   spare-reach das_band: 28 clusters of 14 kinds of cell (ties aside), 28 full
   spare-reach das_band: 24143 logic cells; largest distance to the nearest full cluster 259.1 um, from u_comp_fir._6833_ (sg13g2_xor2_1) at (627.36, 342.09) to spare_c13, limit 150 um
   spare-reach das_band: FAIL

   # das_band copies with spare_c05_flop0 clocked by clknet_leaf_0_clk_tree4115, chains untouched
   FAIL every scan flop sits on a chain (1 left out: spare_c05_flop0)
   SCAN ERROR: the chains hold 3233 flops and the netlist has 3234 scan flops
   spare-reach das_band: 29 clusters of 14 kinds of cell (ties aside), 28 full, 1 partial (c05)

On the top, ``--drop-cluster 4`` gives 194.3 um and FAIL.

Timing and utilization
----------------------

Timing is the timing ECO's reading on the routed layout with extracted parasitics (``ECO before`` in
``logs/eco.log``). Neither layout needed a repair, so it is also the final timing. Cell area counts every
standard cell but fill and antenna diodes, over the rows that the floorplan sizes.

================================= ====================== ======================
figure                            without spares         with spares
================================= ====================== ======================
das_band setup, slow, func        +0.062 ns              +0.040 ns
das_band setup, slow, shift       +0.079 ns              +0.097 ns
das_band hold, fast               +0.061 ns              +0.055 ns
das_band placed utilization       68.2%                  69.8%
das_band routed cells, rows       414,761 um2, 71.6%     424,111 um2, 73.2%
das_band routed wire length       1,185,225 um           1,178,516 um
das_top setup, slow, func         +0.586 ns              +0.619 ns
das_top hold, fast                +0.064 ns              +0.056 ns
das_top placed utilization        69.2%                  70.8%
das_top routed cells, rows        311,741 um2, 71.4%     318,498 um2, 72.9%
das_top routed wire length        757,409 um             759,824 um
================================= ====================== ======================

The spares and their ties take 8,682 um2 in the partition and 6,586 um2 in the top, 1.5% of the rows at
both levels, which is about the whole change in utilization. Setup and hold moved by at most 33 ps, in
both directions, and both levels still meet 8.000 ns. The partition's global route ended with one
overflow on Metal5 (``Total 472795 158069 33.43% 1 / 0 / 1``), where the run without spares had none.
Detailed routing left no violation at either level in either run (``reports/route_drc.rpt`` empty).

Sign-off's slack and electrical checks on the final layouts with spares
(``signoff run --only slack,electrical``, each into its own folder under ``build/signoff/``) passed and
agree with the flow's figures:

.. code-block:: none

   das_band: figures: period_ns=8 setup_slack_ns=0.040523 hold_slack_ns=0.055104
   das_top:  figures: period_ns=8 setup_slack_ns=0.61867 hold_slack_ns=0.056741

What was not run
----------------

No whole sign-off run was made on these layouts, and none on the layouts without spares, whose figures
are the flow's alone. Power was not measured with the spares in place. The top's timing in the two runs also
differs by the partition's views, which changed with the partition's layout. The checks on a layout
with a real metal-only change were not run: every used spare here is a hand edit of a copy.
