power_release_12, ir_glitch_6 and ir_glitch_7: power and drop at glitch power of release 2.2
============================================================================================

``make glitch-power GLITCH_COPIES="1 2 3"`` and ``make glitch-power-4k GLITCH_COPIES="1 2 3"`` measured both
products in the project's power session on the working build, whose final DEFs and GDS equal those of the
release run ``release_12`` byte for byte: bench run ``workload`` at 8.000 ns, typical corner, with and
without typical cell and wire delays. Steady window, in mW, SRAM group in brackets:

============== ================ ================ ================ ================
               release 2.0,     release 2.0,     derivative,      derivative,
               no delays        delays           no delays        delays
============== ================ ================ ================ ================
copy 0         23.465 (3.033)   33.145 (2.876)   24.428 (3.827)   34.205 (3.974)
copy 1         23.690 (3.021)   33.599 (2.862)   24.780 (3.813)   34.758 (3.955)
copy 2         23.862 (3.029)   33.756 (2.870)   25.040 (3.822)   35.021 (3.971)
copy 3         23.880 (3.028)   33.623 (2.870)   25.134 (3.821)   34.989 (3.971)
top's own      12.685 (4.904)   13.330 (4.603)   14.509 (6.700)   14.846 (6.310)
block          107.582 (17.015) 147.453 (16.082) 113.891 (21.983) 153.819 (22.181)
============== ================ ================ ================ ================

Whole run: release 2.0's block 101.931 mW without delays and 138.279 mW with them, the derivative's
112.813 and 148.637 mW. Against the targets: release 2.0's worst copy 33.756 mW (at most 35.93) and block
147.453 mW (at most 156.31); the derivative's 35.021 mW (at most 36.5) and 153.819 mW (at most 160.0),
against 33.706, 147.084, 34.749 and 152.522 mW on release 2.1's layouts (``power_release_10``). The
derivative's SRAM group reads 3.96 to 3.97 mW a copy and 6.31 mW in the top with delays, against 4.1 and
6.4 mW predicted. Sign-off's ``power_mw`` reads 26.460 mW for ``das_band`` and 28.586 mW for
``das_band_4k``. The timing checks of the simulation with delays report 378 and 272 violations, all before
6.1 ns, while the reset is low.

The drop in the top's grid (``make probe-ir`` and ``make probe-ir-4k`` with ``COPY_MW`` set to the worst
copy above, and release 2.0 once more at 35.51 mW, the largest copy counted as sign-off's figure plus its
glitch power over the whole run), sign-off's IR check on configuration copies, worst rail:

=================================== ============================== ==============================
feed, copies' power                 release 2.0 (``ir_glitch_6``)  derivative (``ir_glitch_7``)
=================================== ============================== ==============================
both ends, sign-off's               0.320% ``VDD``, 3.84 mV        0.348% ``VDD``, 4.18 mV
both ends, worst copy               0.405% ``VDD`` at 33.756 mW    0.423% ``VDD`` at 35.021 mW
east end alone, sign-off's          1.012% ``VSS``, 12.1 mV        1.105% ``VDD``, 13.3 mV
east end alone, worst copy          1.285% ``VSS`` at 33.756 mW    1.347% ``VDD`` at 35.021 mW
east end alone, 35.51 mW            1.350% ``VSS``, 16.2 mV        not run
=================================== ============================== ==============================
