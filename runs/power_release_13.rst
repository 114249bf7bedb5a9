power_release_13, ir_glitch_8 and ir_glitch_9: power and drop at glitch power of release 2.3
============================================================================================

``make glitch-power GLITCH_COPIES="1 2 3"`` and ``make glitch-power-4k GLITCH_COPIES="1 2 3"`` measured both
products in the project's power session on the working build of commit 95359e4, whose final DEFs and GDS
equal those of the release run ``release_13`` byte for byte: bench run ``workload`` at 8.000 ns, typical
corner, with and without typical cell and wire delays. Steady window, in mW, SRAM group in brackets:

============== ================ ================ ================ ================
               release 2.0,     release 2.0,     derivative,      derivative,
               no delays        delays           no delays        delays
============== ================ ================ ================ ================
copy 0         23.465 (3.033)   33.145 (2.876)   24.428 (3.827)   34.205 (3.974)
copy 1         23.690 (3.021)   33.599 (2.862)   24.780 (3.813)   34.758 (3.955)
copy 2         23.862 (3.029)   33.756 (2.870)   25.040 (3.822)   35.021 (3.971)
copy 3         23.880 (3.028)   33.623 (2.870)   25.134 (3.821)   34.989 (3.971)
top's own      12.782 (4.905)   13.462 (4.687)   14.212 (6.700)   14.628 (6.371)
block          107.679 (17.015) 147.585 (16.167) 113.594 (21.982) 153.601 (22.243)
============== ================ ================ ================ ================

The copies read exactly as in ``power_release_12``, since the partitions' layouts did not change. The tops'
own logic moved with their new layouts: release 2.0's from 13.330 to 13.462 mW with delays, the
derivative's from 14.846 to 14.628 mW. Whole run: release 2.0's block 102.026 mW without delays and 138.393
mW with them, the derivative's 112.537 and 148.423 mW. Against the targets: release 2.0's worst copy
33.756 mW (at most 35.93) and block 147.585 mW (at most 156.31); the derivative's 35.021 mW (at most
36.5) and 153.601 mW (at most 160.0). The derivative's SRAM group reads 3.96 to 3.97 mW a copy and 6.37 mW
in the top with delays, against 4.1 and 6.4 mW predicted. The timing checks of the simulation with delays
report 537 and 604 violations, all before 6.0 ns, while the reset is low.

The drop in the top's grid (``make probe-ir COPY_MW=33.756``, again at ``COPY_MW=35.51``, and ``make
probe-ir-4k COPY_MW=35.021``), sign-off's IR check on configuration copies, worst rail:

=================================== ============================== ==============================
feed, copies' power                 release 2.0 (``ir_glitch_8``)  derivative (``ir_glitch_9``)
=================================== ============================== ==============================
both ends, sign-off's               0.320% ``VDD``, 3.84 mV        0.348% ``VDD``, 4.17 mV
both ends, worst copy               0.405% ``VDD`` at 33.756 mW    0.423% ``VDD`` at 35.021 mW
east end alone, sign-off's          1.011% ``VSS``, 12.1 mV        1.104% ``VDD``, 13.3 mV
east end alone, worst copy          1.284% ``VSS`` at 33.756 mW    1.347% ``VDD`` at 35.021 mW
both ends, 35.51 mW                 0.426% ``VDD``                 not run
east end alone, 35.51 mW            1.350% ``VSS``, 16.2 mV        not run
=================================== ============================== ==============================

Every figure stays inside the top's share of 1.5%. The partitions' own drops are sign-off's (0.087% and
0.106%, ``release_13``) and were not run at glitch power.
