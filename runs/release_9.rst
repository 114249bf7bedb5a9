release_9: release 2.0, the 125 MHz grade
==========================================

From a clean clone of commit c4dfe21 with an empty build folder and an empty home folder, ``make
signoff SIGNOFF_FLAGS=--release`` rebuilt both levels from the RTL at 8.000 ns, with the spare clusters
placed in the floorplans, signed them off with the release bars and ran every own check (20 minutes 39
seconds on eight threads). ``make handoff`` then wrote 23 files. Both final DEFs and GDS equal those of
the working build at the same commit byte for byte (SHA-256 ``5183a28e0e34aaf2`` and
``0257d21a0ae408ea`` for the DEFs, ``22927ea0e153a0a9`` and ``0cca376cc01095bc`` for the GDS).

.. code-block:: none

   SIGNOFF PASS das_band: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS das_top: 30 passed; not applicable: lock, frozen, rebuilt, faults
   build/handoff: 23 files; das_band (das_band): SIGNOFF PASS das_top (das_top): SIGNOFF PASS

Each level's checks, in the order that the log gives them (``das_band``; ``das_top`` alike, with
``levels`` passing on the partition's report):

.. code-block:: none

   PASS  design, size, placement, grid, antenna, structure, crossings, equiv, bench, macros, parasitics,
         corners, electrical, slack, routing, coverage, clocks, constrained, exceptions, sdc, power,
         gatesim, ir, lvs, rtl, mutants, drc, goals, record
   N/A   lock, frozen, rebuilt, levels, faults

The lock check is not applicable in a clone that stands alone. The pending list holds only the tool row
``power-clock-pins`` (run ``clock_pins_3``), whose check passes.

Sign-off
--------

=============================== ==================== ==================== ==========================
figure                          das_band             das_top              release 1.3 (``release_8``)
=============================== ==================== ==================== ==========================
period                          8.000 ns             8.000 ns             8.695 ns
worst setup, slow corner        +0.084 ns            +0.641 ns            +0.055, +1.296 ns
worst hold                      +0.042 ns (fast)     +0.073 ns (fast)     +0.069, +0.085 ns
static IR drop                  0.098%               0.316%               0.085%, 0.292%
power_mw (typical corner)       26.485               117.69               24.480, 108.948
logic cells                     20,114               11,687               19,979, 11,713
placed cells                    25,798               15,729               26,051, 16,026
die                             970.08 x 956.34 um   4835.52 x 963.90 um  969.60 x 956.34,
                                                     (5.017:1, 4.661 mm2) 4833.60 x 963.90 um
mutants caught (all, control)   90%, 80%             93.3%, 85%           90%, 80%; 93.3%, 85%
DRC, LVS                        0 markers, match     0 markers, match     the same
=============================== ==================== ==================== ==========================

The partition's worst setup path is in the CORDIC (``step`` to ``work``), the top's the U store's SRAM
read data. Power rises with the clock: 26.485 / 24.480 = 1.082 against 125 / 115 = 1.087.

Own checks
----------

.. code-block:: none

   ok   core utilization 0.571 of the rows lies in 0.54 to 0.58 (target 0.56; spares 0.015; placed 0.698)
   ok   core utilization 0.555 of the rows lies in 0.54 to 0.58 (target 0.56; spares 0.014; placed 0.707)
   ok   die 4835.52 x 963.90 um is 5.017:1, within 0.5% of 5:1
   ok   channels between copies at most 30 um ([19.2, 19.2, 19.2])
   das_band: SCAN PASS: 8 chains, 3233 flops, 552 shifts
   das_top: SCAN PASS: 8 chains, 16057 flops, 2248 shifts
   FLAT func slow: PASS, setup 0.083 ns, hold 0.286 ns, 0 timed drivers without parasitics
   FLAT func typ: PASS, setup 2.596 ns, hold 0.160 ns, 0 timed drivers without parasitics
   FLAT func fast: PASS, setup 2.939 ns, hold 0.070 ns, 0 timed drivers without parasitics
   FLAT shift slow: PASS, setup 22.620 ns, hold 0.286 ns, 0 timed drivers without parasitics
   netlist bins1000: LATENCY sample broadcast: 20782 cycles compared, 20782 with a new pair; delays 2/2/2/2 (bands 0 to 3)
   netlist bins1000: LATENCY reference loop: 20012 reads, 20007 loops (18 of bin 0), 7 to 7 cycles, histogram 7:20007
   spare-reach das_band: 24097 logic cells; largest distance to the nearest full cluster 143.8 um, from fanout3917 (sg13g2_buf_2) at (653.04, 217.35) to spare_c18, limit 150 um
   spare-reach das_top: 14409 logic cells; largest distance to the nearest full cluster 145.7 um, from hold16396 (sg13g2_buf_1) at (4240.32, 731.43) to spare_c04, limit 150 um

The routed top's netlist is equivalent to its RTL with the copies as boxes, both four-state runs pass,
and the comparison with release 1.3's RTL passes on all 16 bench runs with the assembled final netlists
of both levels under test, every output equal in every clock but the scan outputs that the flow
stitches. The partition has 29 spare clusters and the top 20, all full and all unused.

Not run here
------------

Power with delays (run ``power_2000``), the top's drop with the copies at their glitch power (run
``ir_glitch_4``) and CI (run ``ci_10``) ran beside this run on the same commit's layouts. The kit's
extra DRC rules ran afterwards on the same layouts (run ``drc_extra_4``), and so did the density decks
(runs ``density_2`` and ``density_3``).

Later CI runs
-------------

CI (``.ci/run`` with an empty home folder) passed again from clean clones of later commits, which change
no RTL, constraint or layout script: commit f6f5bab in 11.2 minutes (run ``ci_11``) and commit ae4bf22,
with the bench case ``refused_band3`` in the unit comparison, in 10.6 minutes (run ``ci_12``).
