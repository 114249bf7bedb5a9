utilization: outline, utilization and size of both levels
==========================================================

The partition's outline now comes from the 5:1 strip (commit 5e805b4). Its floorplan sizes the core
as before, cells at 56% plus the two SRAM rows with their halos, and then takes the row count that
brings the whole die of ``das_top`` nearest 5:1. The strip counts four copies with their channels,
the west margin, the top's region and the top's margins. The top's region width comes from the top's
netlist and the two-port SRAM's LEF through the procedure that the top's floorplan uses as well.

Two runs of the committed flow were made, each from a clean export, both levels through routing,
views and GDS, with four threads:

* strip_1: the RTL of commit 26ebab7 with the flow of 5e805b4 (only comments differ),
* strip_2: commit 5e805b4, whose RTL is that of dcb983e. The stagger weights now share one divider,
  which takes 4,672 um2 of scan-counted cells out of the top.

Outline
-------

======== ======= ====================== ========== ==================== ===========
level    run     die (um)               area (mm2) core rows            aspect
======== ======= ====================== ========== ==================== ===========
das_band strip_2 1068.00 x 1043.28      1.114      274
das_top  strip_2 5270.40 x 1050.84      5.538      276, region 873.6 um 5.015:1
das_band strip_1 1064.16 x 1047.06      1.114      275
das_top  strip_1 5259.84 x 1054.62      5.547      277, region 878.4 um 4.987:1
======== ======= ====================== ========== ==================== ===========

The smaller top of strip_2 narrowed its region by 4.8 um, and the partition took one row less in
return, which shows the outline following the top's logic. Both runs hold 5:1 within the 0.5% that
the floorplan check allows, and both stay under the outline goals of 1.13 and 5.56 mm2. The top has
0.4% left below its goal, because its region is now set by its cells (873.6 um) and no longer by its
two SRAMs side by side (816 um in the first pass).

In the partition the logic band between the SRAM rows runs from y = 198.90 to 844.38 um in strip_2 and
holds the pin stack from 403.20 to 639.24 um (282 places) with the feedthrough corridor and its
repeater stations. The core is 1058.40 um wide, 215.5 um more than the SRAM rows with their halos.
``make floorplan-check`` and ``make floorplan-check-top`` pass on both placed levels of strip_2:

.. code-block:: none

   ok   die 5270.40 x 1050.84 um is 5.015:1, within 0.5% of 5:1
   ok   utilization 0.588 of the rows lies in 0.52 to 0.62 (target 0.56)
   ok   channels between copies at most 30 um ([19.200000000000045, 19.199999999999818, 19.200000000000273])
   FLOORPLAN PASS

The placed top of the first pass, built on the square partition, fails the same check:

.. code-block:: none

   FAIL die 5184.00 x 1062.18 um is 4.881:1, within 0.5% of 5:1
   FLOORPLAN FAIL (1)

Utilization
-----------

The flow's core utilization is the cell area of the netlist that enters the floorplan over the area
of the free rows, the rows that remain once the SRAM rows with their halos, and in the top the copies
with their channels, are cut out. Each floorplan prints it on its ``Core utilization`` line, beside
the same figure with every flop counted as the scan flop that replaces it one stage later. The
outline is sized to that second figure. Placed and routed utilization are the cells over the same
rows, fill aside (``Placed: cells`` in the place log, ``Final: cells`` in the finish log).

======== ======= ============================= ================ ======== ========
level    run     core utilization, floorplan   with scan flops  placed   routed
======== ======= ============================= ================ ======== ========
das_band strip_2 49.3% (376,450 / 762,966 um2) 56.3%            59.4%    61.8%
das_top  strip_2 47.0% (259,904 / 553,029 um2) 55.2%            58.8%    60.2%
das_band strip_1 49.3% (376,450 / 762,975 um2) 56.3%            59.4%    61.8%
das_top  strip_1 47.1% (264,213 / 561,430 um2) 55.2%            58.6%    60.2%
======== ======= ============================= ================ ======== ========

Read as the netlist enters the floorplan, neither level stands at 56%: the 3,666 flops of the
partition grow by 53,213 um2 when scan replaces them, and that growth is already inside the outline.
Holding the netlist's own cells to 56% of the rows would take 11.9% of the partition's free rows away
(to about 672,200 um2) and would leave it near 67% placed. The outline here keeps the sizing of the
first pass, so the specification has to say which of the two figures its 56% means.

The placed and routed figures add the clock tree, repair buffers, ties and the diodes at the input
pins. Routed timing of strip_2 at the flow's own extraction: partition setup +0.163 ns (slow) and hold
+0.071 ns (fast), top +1.203 ns and +0.085 ns, with no detailed-routing violation and no antenna
left in either level.

Size
----

Logic cells are counted as sign-off counts its figure ``logic_cells``: every standard cell of the
synthesized netlist but buffers and ties. Recounting the first pass's netlists gives exactly the
23,483 and 11,311 that its sign-off reported. SRAMs and copies are left out of both columns.

======== ======== ======================= ======================= ==============
level    estimate first synthesis         present synthesis       placed, routed
                  (cd0537a, kit views)    (dcb983e, platform)     (strip_2)
                  all / logic             all / logic
======== ======== ======================= ======================= ==============
das_band 17,000   24,583 / 23,483         24,177 / 23,078         28,720
das_top  13,000   12,072 / 11,311         14,891 / 14,088         18,022
======== ======== ======================= ======================= ==============

With ``COMP_TAPS`` at 15 the partition has 36% more logic cells than its estimate, and the top,
which gained the stagger weights and the own-step correction, 8% more. The block places
4 x 28,720 + 18,022 = 132,902 cells against the 81,000 of the estimate.

Not run
-------

Neither run went through sign-off, so the figures above are the flow's own. The closure run will
replace them, and each figure can be found again on the log lines named above. The equivalence check,
the bench on the netlists and the flat timing were not run on these layouts.

Later
-----

Both runs sized the core with every flop counted as its scan twin, which leaves the synthesized netlist
at 49.3% of the partition's rows and 47.0% of the top's, the figure by which the flow defines core
utilization. Commit e3f4b2f sizes both levels on the netlist instead (``closure_1.rst``).
