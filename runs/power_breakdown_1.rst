power_breakdown_1: where release 1.1's power goes
==================================================

Release 1.2 takes power out of both levels. Before any RTL change, ``make glitch-power`` split release
1.1's power by unit and by group, with and without cell and wire delays in simulation, on two windows of
the locked bench's ``workload`` run. The layouts are release 1.1's, rebuilt from commit d4082c6 in a
separate work tree with both GDS equal to the byte to run ``release_3``'s. The script ran at commit
5a952cf's content with eight threads (``GLITCH_BUILD`` pointing at that build) and took 15 minutes. Its
totals repeat run ``glitch_power_1`` to the microwatt (24.130 and 33.807 mW for copy 0, 18.380 and
19.014 mW for the top's own logic).

Windows and groups
------------------

The whole run (5,357 clocks) is what sign-off's power check and its IR check use. The steady window runs
from the start of shot 1 to the start of shot 4, and so leaves out reset, configuration, the SRAM clear
and shot 0. The script finds a shot's start in the dump itself, at the clock edge that raises
``launch_strobe[0]`` for the k-th time after ``rst_n`` is released, and fails with fewer than four
shots or with a reset inside the window. Here shot 0 starts at clock 824 (the bench's own "epoch 1
starts at cycle 824"), shots are 1,100 clocks apart, and the window is clocks 1,924 to 5,224 (16,726.8
to 45,423.6 ns).

Every cell falls in one group. The clock tree is every buffer or inverter whose output carries a clock,
with the clock gates. A flip-flop's power is split in two by a second report of the same session in which
every pin of the flop but its clock has zero activity, its duty kept: what remains is the clock-pin
power, and the rest is the register data. The other groups are the SRAM macros, the remaining logic
(combinational) and every cell's leakage.

.. code-block:: none

   glitch-power: whole run: 0 to 46584.5 ns, 5357 clocks
   glitch-power: steady window: 16726.8 to 45423.6 ns, clocks 1924 to 5224 (3300 clocks, from the start of shot 1 to the start of shot 4; 5 shots in the run), the same in both dumps
   glitch-power: das_band copy 0: whole run 24.130 mW without delays, 33.807 with; steady window 24.826 without, 35.382 with; sign-off 29.288
   glitch-power: das_top own logic: whole run 18.380 mW without delays, 19.014 with; steady window 19.845 without, 20.602 with; sign-off 23.900

Copy 0 of ``das_band`` (mW, typical corner; sign-off's figures have no delays and one row per flop):

=============================== ========== ========== =========== =========== ==========
group                           whole      whole      steady      steady      sign-off,
                                no delays  delays     no delays   delays      whole
=============================== ========== ========== =========== =========== ==========
clock tree                      4.367      4.368      4.370       4.370       4.371
register clock pins             5.971      5.972      5.978       5.977
register data                   4.560      6.734      4.760       7.077
registers, both                 10.531     12.706     10.737      13.055      15.639
combinational                   6.498      14.026     6.923       15.195      6.543
SRAMs                           2.728      2.702      2.790       2.756       2.728
leakage                         0.006      0.006      0.006       0.006       0.006
total                           24.130     33.807     24.826      35.382      29.288
=============================== ========== ========== =========== =========== ==========

By unit, steady window with delays (the clock tree's buffers carry the tree builder's names and count
as other):

=========== ========== =========== ========== ============== ======= =======
unit        clock      register    register   combinational  SRAMs   total
            tree       clock pins  data
=========== ========== =========== ========== ============== ======= =======
u_cic       0.012      1.848       3.269      3.098          0       8.228
u_cordic    0          0.710       1.060      4.223          0       5.994
u_comp_fir  0.012      1.090       1.266      2.516          0       4.886
u_nco_mix   0          0.611       0.970      2.878          0       4.460
u_phase     0          0.609       0.127      0.130          2.756   3.622
u_realign   0          0.392       0.139      0.039          0       0.570
u_ring      0          0.450       0          0              0       0.450
u_in        0          0.171       0.181      0              0       0.351
u_out       0          0.091       0.065      0.083          0       0.240
other       4.346      0.006       0          2.227          0       6.580
=========== ========== =========== ========== ============== ======= =======

The top's own logic (its copies are timing views without power; the copies' outputs drive 0.50 mW of
the top's nets, which sign-off counts nowhere):

=============================== ========== ========== =========== =========== ==========
group                           whole      whole      steady      steady      sign-off,
                                no delays  delays     no delays   delays      whole
=============================== ========== ========== =========== =========== ==========
clock tree                      4.955      4.955      4.955       4.955       4.955
register clock pins             6.764      6.764      6.769       6.769
register data                   1.177      1.406      1.387       1.670
registers, both                 7.940      8.170      8.155       8.439       13.951
combinational                   1.359      1.950      1.624       2.348       1.366
SRAMs                           3.624      3.436      4.514       4.264       3.624
copies' outputs                 0.497      0.497      0.591       0.591       0
total                           18.380     19.014     19.845      20.602      23.900
=============================== ========== ========== =========== =========== ==========

The steady window draws about 5% more than the whole run, because bins run through all of it. With
delays, the combinational logic of the partition more than doubles and its register data grows by half,
while clock power does not move. The top glitches little.

Registers
---------

The script counts, for every register bank (a flop name without its bit index), the share of the steady
window's clocks on which at least one of its outputs changes, in the run without delays. That is a
change share, so it is a lower bound of the share on which the bank's load enable is high. In the
partition, 92 banks of 8 bits or more (1,975 of 3,388 flops) change on fewer than half the clocks and
hold 2.53 of its 5.98 mW of clock-pin power; in the top, 81 banks (2,479 of 3,119 flops) hold 5.25 of 6.77
mW. Of those, the banks whose clock pins still see every edge (39 banks and 907 flops in the partition,
81 and 2,479 in the top) would save 1.58 and 4.93 mW if each loaded only on the clocks where it changes.
The largest are the configuration captures of the partition's ring crossing (``capture``, ``pending``)
and ``u_realign.active`` (61 bits each, never changing), the phase unit's read registers (23% and 0%),
the CORDIC's and the filter's tag stages (15 bits each, 23.5%), the filter's pre-adds and products
(50%), and in the top the ring's commit captures (185 bits each), the front end's configuration and the
loop's per-bin registers. The CIC's comb storage and the filter's delay line change on 25% of the clocks
but already sit behind gates, so a gate saves nothing more there.

The 5.1 mW by which sign-off's registers exceed this session's in the partition (6.0 mW in the top) are
0.86 times this session's clock-pin power. Run ``clock_pins_1`` traces them to sign-off's power session,
which adds each flop's default clock-pin group of the Liberty to the conditional group that matches.

Levers and their estimates
--------------------------

The estimates are per copy, steady window with delays, before any RTL change. Unit-level figures come
from each unit's synthesized netlist simulated alone with typical cell delays (no wires) on copy 0's
inputs recorded from the RTL run, against release 1.1's unit on the same inputs.

==================================================== ========================= ===================
lever                                                estimate                  source
==================================================== ========================= ===================
gating of banks that change on under half the        up to 1.58 mW of clock    register table above
clocks                                               pins, plus their share of
                                                     the tree
CORDIC sign look-ahead                               0.22 to 0.26 mW, +192     unit level
                                                     cells
CIC carry-save integrators                           +0.35 mW (a loss),        unit level
                                                     +635 cells
CIC comb input held at zero between instants         0.21 mW, +38 cells        unit level
filter as a compressed tree (Dadda, Wallace)         -0.06 to +0.08 mW,        unit level
                                                     +500 to +860 cells
filter pre-adds and products behind gates            0.19 mW, -18 cells        unit level
filter tag stages behind gates                       0.07 mW                   unit level
mixer                                                none: no cause found,
                                                     registered operands and
                                                     products
==================================================== ========================= ===================

The estimates add up to about 2.3 mW of the 3.5 mW (10% of 35.38 mW) that the copy's target asks for,
with the tree's share still open. The remaining power sits in structures that the function fixes: the
CIC's 540 integrator flops and their adders, which change in every clock; the CORDIC's two iterations a
clock, whose second adders wait on the first even with the direction decided early; the mixer's four
products a clock; and the feedthrough buffers of the other copies' lanes (in other). For the top, the
estimates add up to 4.9 mW of clock-pin power on 20.6 mW, which covers its share of the block's 8%.

What was not measured: copies 1 to 3 with delays, the slow and fast corners, and the top's copies'
outputs as their own group in sign-off.
