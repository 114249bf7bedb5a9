power_release_10 and ir_glitch_5: power of both products and the derivative's drop at glitch power
==================================================================================================

``make glitch-power GLITCH_BUILD=<release_10's build> GLITCH_COPIES="1 2 3"`` measured release 2.0's
block on the layouts of run ``release_10`` (commit 7733f9e) in the project's power session: bench run
``workload`` at 8.000 ns, typical corner, with and without typical cell and wire delays. The derivative's
figures are those of run ``own_checks_4k_1``, whose layouts equal ``release_10``'s byte for byte. Steady
window, in mW, SRAM group in brackets:

============== ================ ================ ================ ================
               release 2.0,     release 2.0,     derivative,      derivative,
               no delays        delays           no delays        delays
============== ================ ================ ================ ================
copy 0         23.544 (3.032)   33.088 (2.970)   24.367 (3.826)   34.014 (3.848)
copy 1         23.784 (3.020)   33.555 (2.958)   24.703 (3.812)   34.503 (3.828)
copy 2         23.952 (3.028)   33.706 (2.967)   24.926 (3.821)   34.749 (3.843)
copy 3         23.968 (3.028)   33.610 (2.966)   24.965 (3.820)   34.686 (3.843)
top's own      12.525 (4.904)   13.125 (4.681)   14.312 (6.700)   14.570 (6.135)
block          107.773 (17.013) 147.084 (16.541) 113.273 (21.979) 152.522 (21.497)
============== ================ ================ ================ ================

Whole run, release 2.0: block 102.165 mW without delays and 137.953 mW with them, top's own 10.784 and
11.289 mW. Against the targets: release 2.0's worst copy 33.706 mW (at most 35.93) and block 147.084 mW
(at most 156.31); the derivative's 34.749 mW (at most 36.5) and 152.522 mW (at most 160.0). The
derivative's SRAM group reads 3.83 to 3.85 mW a copy and 6.14 mW in the top, against 4.1 and 6.4 mW
predicted. Sign-off's ``power_mw`` reads 26.533 mW for ``das_band`` and 28.497 mW for ``das_band_4k``.

The derivative's drop (``tests/probes/run.sh ir 4`` on ``release_10``'s build with ``COPY_MW=34.749``,
the worst copy above), sign-off's IR check on configuration copies, worst rail:

=================================== =============================================
feed, copies' power                 top's grid (limit 1.5%)
=================================== =============================================
both ends, sign-off's               0.345% ``VDD``, 4.14 mV at band 2
both ends, 34.749 mW                0.418% ``VDD``, 5.01 mV at band 2
east end alone, sign-off's          1.090% ``VDD``, 13.1 mV at band 0
east end alone, 34.749 mW           1.323% ``VDD``, 15.9 mV at band 0
east end alone, 38.97 mW            1.481% (run ``own_checks_4k_1``)
=================================== =============================================

Release 2.0's drop at glitch power was not measured again on ``release_10``'s layouts; its figures
(``ir_glitch_4``) are those of ``release_9``'s layouts.
