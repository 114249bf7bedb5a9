own_checks_4k_1: the own checks of both products on release 2.0's and the derivative's layouts
===============================================================================================

Every own check that reads layouts or netlists now takes a product's levels and memories (commits
58ada55 to f0406ee). Release 2.0's targets keep their names, and each has a twin with ``-4k`` for the
derivative's ``das_band_4k`` and ``das_top_4k``. Each target ran with ``-o`` on its layout inputs, so
that no layout was remade, and at six threads or fewer.

Release 2.0
-----------

The inputs are copies of run ``release_9``'s build folder (commit c4dfe21): both levels' layouts, views
and sign-off runs. Every check gives release 2.0's figures again:

======================== ===========================================================================
target                   result
======================== ===========================================================================
floorplan-check, -top    PASS; core utilization 0.571 and 0.555, die 4835.52 x 963.90 um (5.017:1),
                         channels 19.2 um, 8 chains at each level
spare-reach              PASS; 143.8 um in das_band and 145.7 um in das_top, as in ``release_9``
scan-shift               PASS; every chain's length and verdict equal to ``release_9``'s logs
flat-timing              PASS; the six verdicts equal to ``release_9``'s, setup +0.083 ns and hold
                         +0.070 ns
equiv-top                EQUIVALENT, with the same job as before once its top is filled in
handoff                  23 files, each with the sha256 of ``release_9``'s hand-off
probe-clock-pins         2.675 uW for the clock pin in the project's session, 5.395 uW in sign-off's
probe-power-copies       26.485, 26.66, 26.77 and 26.761 mW for copies 0 to 3
probe-density            Metal1 34.60%, Metal2 to Metal5 19.00 to 23.77%, as in ``density_2``
probe-ir                 0.316% fed at both ends, 1.000% from the east end, 1.462% from the east end
                         with the copies at the default 38.97 mW
glitch-power             copy 0 33.184 mW and the top's own 12.837 mW on the steady window with
                         delays; all four tables equal byte for byte to ``power_2000``'s
======================== ===========================================================================

The glitch power run now also gives each measured copy's SRAM group and, with all four copies, the
block. On ``power_2000``'s sessions it gives the block 147.166 mW on the steady window with delays and
the worst copy 33.822 mW (copy 2), the figures of that record, with the SRAM group at 2.99 to 3.00 mW a
copy and 4.53 mW in the top.

The derivative
--------------

The inputs are copies of the signed-off derivative: ``das_band_4k`` with its SRAM clock lead (final DEF
sha256 53a4f9b672275b9e, GDS 76e439bbab970567) and ``das_top_4k`` (final DEF cf697c2bcd507df4, GDS
5293c4264c1ea69c), each the layout that its SIGNOFF PASS read, with those sign-off runs' parasitics and
power. Release 2.0's checks ran on the copies of ``release_9`` above.

=========================== ========================================================================
target                      result
=========================== ========================================================================
floorplan-check-4k          PASS; core utilization 0.576, 4 SRAMs N and FS, 8 chains (221 to 437 flops)
floorplan-check-top-4k      PASS; die 5466.24 x 1092.42 um (5.004:1), utilization 0.561, channels
                            19.2 um, every chain through the four copies
spare-reach-4k              PASS; 147.3 um in das_band_4k, 142.6 um in das_top_4k
scan-shift-4k               PASS; 3,271 flops in the partition, 16,245 in the assembled block
equiv-top-4k                EQUIVALENT, 8 boxes (the four copies and the four U store macros)
flat-timing-4k              PASS in both modes at all three corners; setup +0.042 ns (band 3's filter,
                            slow), hold +0.089 ns (fast)
drc-extra-top-4k            PASS, no marker counted in 520 s, the copies as boxes beside das_band_4k's
                            passing run
handoff                     46 files, both products' 23; the derivative's assembled GDS equal to
                            das_top_4k's routed GDS cell by cell
probe-clock-pins-4k         2.664 uW for the clock pin in the project's session, 5.373 uW in sign-off's
probe-power-copies-4k       28.497, 28.729, 28.865 and 28.865 mW for copies 0 to 3
probe-density-4k            das_band_4k: Activ 35.21%, Metal1 34.90%, Metal2 to Metal5 23.16 to 27.08%,
                            TopMetal1 5.81%
probe-ir-4k                 0.345% fed at both ends, 1.090% from the east end over its 27 pins a net,
                            1.481% from the east end with the copies at the default 38.97 mW (run at
                            four threads by ``tests/probes/run.sh ir 4``)
glitch-power-4k             with ``GLITCH_COPIES="1 2 3"``, after the bench's fix (below): worst copy
                            34.749 mW (copy 2) and block 152.522 mW on the steady window with delays
=========================== ========================================================================

The buses keep 3.365 ns of setup or more in flat timing (``res`` 3.365 ns, ``lch`` 3.905 ns, the rest
above 4.2 ns), against 4.036 ns or more in release 2.0's release layouts on the same run. Release 2.0's
own hand-off files are those of ``release_9`` but its six SPEF files, which a new sign-off run of the
same layouts wrote and whose only difference is the ``*DATE`` line.

Glitch power of the derivative first failed. The run without delays passed the bench, but in the run
with delays the bench reported ``first launch 1043 cycles after rst_n release, before the start-up wait
ends at 1044``. The derivative's bench requires that launch in exactly one clock, and it released
``rst_n`` 2.96 ns after a rising edge of ``ring_clk``, which at 8.000 ns falls 0.26 ns after a rising
edge of ``clk``. In the simulation with delays the clock reaches the top's registers about 1.56 ns after
the bench's edge (flat timing, typical corner), so the synchronizers took the release at that edge, one
clock earlier than the bench counts. No timing check fired after the first 6 ns. The testbench now
releases ``rst_n`` 1.5 ns after a falling edge of ``clk`` (commit a5ce9c2), and both runs pass.

The derivative's power on the steady window (3,300 clocks from the start of shot 1) at the typical
corner, in mW, with the SRAM group beside each total:

============== ================ ================ ================ ================
               whole, no delays whole, delays    steady, no       steady, delays
                                                 delays
============== ================ ================ ================ ================
copy 0         24.601 (4.909)   33.325 (4.921)   24.367 (3.826)   34.014 (3.848)
copy 1         24.830 (4.889)   33.655 (4.896)   24.703 (3.812)   34.503 (3.828)
copy 2         24.965 (4.872)   33.800 (4.884)   24.926 (3.821)   34.749 (3.843)
copy 3         24.978 (4.870)   33.715 (4.882)   24.965 (3.820)   34.686 (3.843)
top's own      12.831 (5.938)   13.039 (5.505)   14.312 (6.700)   14.570 (6.135)
block          112.205 (25.478) 147.534 (25.089) 113.273 (21.979) 152.522 (21.497)
============== ================ ================ ================ ================

Against the derivative's targets, the worst copy draws 34.749 mW (at most 36.5) and the block 152.522 mW
(at most 160.0). The SRAM group reads 3.83 to 3.85 mW a copy and 6.14 mW in the top on the steady
window with delays, against the predicted 4.1 and 6.4 mW. The four tables of this run equal, byte for
byte, those of a second run of the same layouts in another build folder.

An earlier try on interim layouts (the partition as above, the top of run ``start_4k_1`` without its
lead, on the flow's own extraction) found the top's U store read at -0.205 ns in flat timing, the figure
of the starting record, which the top's lead has since mended.

Each changed check fails on a bad input
---------------------------------------

Each bad input is a changed copy of a file of the derivative's earlier try or of release 2.0's:

========================= ======================================================= =====================================
check                     bad input                                               what it printed
========================= ======================================================= =====================================
floorplan-check-4k        bank 3's SRAM turned from FS to N in a copy of the      FLOORPLAN FAIL (1), north and south
                          placed DEF                                              SRAMs
floorplan-check-top-4k    release 2.0's placed top under ``--level das_top_4k``   FLOORPLAN FAIL (10), no copies found
spare-reach-4k            ``--drop-cluster 7`` on das_band_4k                     FAIL, 279.8 um to the nearest cluster
scan-shift-4k             one flop's scan input tied low in a copy of the         FAIL, chain 6 broken, 2,836 of 3,271
                          partition's netlist                                     flops found
equiv-top-4k              one NAND2 of ``u_loop`` made a NOR2 in the top's        NOT-EQUIVALENT (exit 1), 78 points
                          netlist                                                 differ
flat-timing-4k            release 2.0's partition SPEF for the derivative's       FAIL, 30,379 drivers without full
                          copies                                                  parasitics, hold -0.047 ns
drc-extra-top-4k          no sign-off run of das_band_4k in the build folder      stops before the run
probe-ir-4k               one east VDD pin taken out of a copy of the top's DEF   26 east pins against 27 west pins
glitch-power-4k           no sign-off run of das_band_4k in the build folder      FAIL, no power/instances.tsv
handoff                   a line added to a copy of das_top's final DEF           not the layout that sign-off read
========================= ======================================================= =====================================

What was not run
----------------

``make signoff`` with all four levels was not run from a clean checkout, and the own checks ran one by one
on copies of layouts that other runs had made.
