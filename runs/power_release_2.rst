power_release_2: release 1.2's power against release 1.1, every copy
=====================================================================

Release 1.2 gates the clocks of register banks that load on few clocks, at both levels, looks ahead for
the CORDIC's second direction, holds the CIC's comb input at zero between instants, gates the filter's
and the CORDIC's pipeline and tag registers (run ``power_release_1``), and forms the CIC's response with
a binomial first stage and one-sample integrators (run ``cic_binomial_1``). ``make glitch-power
GLITCH_COPIES="1 2 3"`` measured the layouts of commit e369c4d, whose GDS are those of the release run
``release_5`` to the byte, with the same windows and groups as runs ``power_breakdown_1`` and
``power_release_1``. The steady window again runs from clock 1,924 to 5,224 (shot 0 at clock 824,
shots 1,100 clocks apart). The run took 106 minutes on four simulator threads and one thread for each
power session, most of it in the twelve sessions of copies 1 to 3.

.. code-block:: none

   glitch-power: das_band copy 1: whole run 21.097 mW without delays, 29.752 with; steady window 21.887 without, 31.319 with
   glitch-power: das_band copy 2: whole run 21.179 mW without delays, 29.811 with; steady window 22.026 without, 31.462 with
   glitch-power: das_band copy 3: whole run 21.180 mW without delays, 29.710 with; steady window 22.049 without, 31.366 with
   glitch-power: das_band copy 0: whole run 20.918 mW without delays, 29.423 with; steady window 21.632 without, 30.861 with; sign-off 24.469
   glitch-power: das_top own logic: whole run 9.886 mW without delays, 10.296 with; steady window 11.367 without, 11.848 with; sign-off 11.025

Copy 0 of ``das_band`` (mW, typical corner), release 1.1 against release 1.2:

=============================== ================= ================= ================= =================
group                           whole, no delays  whole, delays     steady, no delays steady, delays
                                1.1 / 1.2         1.1 / 1.2         1.1 / 1.2         1.1 / 1.2
=============================== ================= ================= ================= =================
clock tree                      4.367 / 3.579     4.368 / 3.580     4.370 / 3.594     4.370 / 3.594
register clock pins             5.971 / 3.943     5.972 / 3.943     5.978 / 3.958     5.977 / 3.958
register data                   4.560 / 4.146     6.734 / 5.973     4.760 / 4.330     7.077 / 6.280
combinational                   6.498 / 6.515     14.026 / 13.266   6.923 / 6.954     15.195 / 14.324
SRAMs                           2.728 / 2.728     2.702 / 2.654     2.790 / 2.790     2.756 / 2.699
leakage                         0.006 / 0.006     0.006 / 0.006     0.006 / 0.006     0.006 / 0.006
total                           24.130 / 20.918   33.807 / 29.423   24.826 / 21.632   35.382 / 30.861
change                          -13.3%            -13.0%            -12.9%            -12.8%
=============================== ================= ================= ================= =================

By unit, steady window with delays, release 1.2 (the clock tree's buffers count as other): CORDIC 5.451,
CIC 6.850, filter 4.526, mixer 4.371, phase unit 3.138, realignment 0.294, output 0.255, ring 0.154,
input 0.363, other 5.459 mW.

The top's own logic (its copies are timing views without power; the leakage of 0.004 mW is in the totals):

=============================== ================= ================= ================= =================
group                           whole, no delays  whole, delays     steady, no delays steady, delays
                                1.1 / 1.2         1.1 / 1.2         1.1 / 1.2         1.1 / 1.2
=============================== ================= ================= ================= =================
clock tree                      4.955 / 1.943     4.955 / 1.944     4.955 / 1.972     4.955 / 1.973
register clock pins             6.764 / 1.551     6.764 / 1.551     6.769 / 1.588     6.769 / 1.588
register data                   1.177 / 1.148     1.406 / 1.296     1.387 / 1.357     1.670 / 1.540
combinational                   1.359 / 1.183     1.950 / 1.617     1.624 / 1.414     2.348 / 1.948
SRAMs                           3.624 / 3.623     3.436 / 3.450     4.514 / 4.513     4.264 / 4.275
copies' outputs                 0.497 / 0.434     0.497 / 0.434     0.591 / 0.519     0.591 / 0.519
total                           18.380 / 9.886    19.014 / 10.296   19.845 / 11.367   20.602 / 11.848
change                          -46.2%            -45.9%            -42.7%            -42.5%
=============================== ================= ================= ================= =================

Every copy and the block in release 1.2 (mW). The block adds the four copies and the top's own logic.
Release 1.1's copies 1 to 3 were not simulated with delays, so its block counts four copies at copy
0's power; without delays its copies 1 to 3 drew 0.4 to 0.6% more than copy 0 (run ``power_copies_1``).

=============================== ================= ================= ================= =================
part                            whole, no delays  whole, delays     steady, no delays steady, delays
=============================== ================= ================= ================= =================
copy 0 (west end)               20.918            29.423            21.632            30.861
copy 1                          21.097            29.752            21.887            31.319
copy 2                          21.179            29.811            22.026            31.462
copy 3 (beside the top)         21.180            29.710            22.049            31.366
top's own logic                 9.886             10.296            11.367            11.848
block, release 1.2              94.260            128.992           98.961            136.856
block, release 1.1              114.900           154.242           119.149           162.130
change                          -18.0%            -16.4%            -16.9%            -15.6%
=============================== ================= ================= ================= =================

Copies 1 to 3 draw 1.5 to 1.9% more than copy 0 on the steady window with delays, and 1.2 to 1.9% more
without. The layout is one, but each band runs its own configuration and tones.

Targets
-------

========================================== ================ ================ ================ ========
target (steady window, with delays)        release 1.1      release 1.2      change           status
========================================== ================ ================ ================ ========
worst copy (copy 2), at least 10% below    35.382 mW        31.462 mW        -11.1%           met
1.1 (1.1: copy 0)
block, at least 8% below 1.1               162.13 mW        136.86 mW        -15.6%           met
sign-off's power_mw, das_band              29.288 mW        24.469 mW        -16.5%           met
sign-off's power_mw, das_top               141.05 mW        108.90 mW        -22.8%           met
========================================== ================ ================ ================ ========

The worst copy is set against release 1.1's copy 0, the only copy of 1.1 simulated with delays. If 1.1's
other copies drew more, as they did without delays, the saving against 1.1's worst copy is larger.

Sign-off's own figures (whole run, no delays) are 24.469 mW for the partition and 108.90 mW for the
block, of which the top's own logic 11.03 mW; sign-off counts each copy at the partition's own 24.47 mW.
Its registers read 11.58 mW in the partition where the project's session reads 8.09 mW, the default
clock-pin group counted twice (runs ``clock_pins_1`` and ``clock_pins_2``).

Delays add 9.23 mW to copy 0 on the steady window (10.56 mW in release 1.1), 7.37 of them in the
combinational logic (CORDIC 2.80, mixer 1.56, filter 1.37, CIC 1.12, the rest 0.52) and 1.95 in the
registers' data.

What was not measured: release 1.1's copies 1 to 3 with delays, the slow and fast corners, and copies 1
to 3 by unit and group.
