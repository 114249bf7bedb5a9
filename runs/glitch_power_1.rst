glitch_power_1: the partition's power with cell and wire delays in simulation
=============================================================================

Sign-off's power check takes its activity from a run without cell delays, so it leaves glitch power out
(its note in run ``release_3``). ``make glitch-power`` (``tests/glitch_power/run.sh``) estimates what that
leaves out for ``das_band``. It writes the typical-corner delays of the assembled block as SDF, from the
final netlists of both levels and each level's extracted parasitics (the final stage's, which time within
1 ps of sign-off's), and simulates the locked testbench's ``workload`` run on the two netlists twice: once
with the delays annotated and once without. Each run dumps copy 0, and a power session of the
partition's netlist and parasitics reads each dump. The layouts are those of the release run
(``release_3``, equal to the byte). The script ran at commit 9f70da6 (eight threads, 14.6 minutes):

.. code-block:: none

   glitch-power: timing check violations with delays: 563, the last at 6.0 ns
   glitch-power: without delays: total 24.130 mW (internal 16.371, switching 7.753), 88519 pins from the dump
   glitch-power: with delays: total 33.807 mW (internal 21.482, switching 12.320), 88519 pins from the dump
   glitch-power: delays add 9.677 mW, +40.1% of the power without them


=========================== =============== ============ =========
das_band copy 0, typical    without delays  with delays  change
=========================== =============== ============ =========
sequential                  10.533 mW       12.708 mW    +2.175
combinational               6.500 mW        14.029 mW    +7.529
clock                       4.368 mW        4.368 mW     0.000
SRAMs                       2.729 mW        2.702 mW     -0.027
total                       24.130 mW       33.807 mW    +9.677
=========================== =============== ============ =========

Both sessions took their activity from the dump for all 88,519 pins, with none left to a default.
Both simulations passed the bench (``BENCH PASS``, 5,357 cycles, no stream, launch or ring error). The
SDF matched all 114,132 cells of the block. With delays, 563 timing checks were reported on 530
instances, all in the first 6.0 ns of the run, at the first clock edge while the reset is held (asserted at 2 ns,
released after 100 ns). They only report, so that
no unknown value follows them.

The delays add 9.7 mW to the copy, 40% of the power without them. Most of it is in the combinational logic,
which more than doubles, and the rest in the registers (their data pins toggle with the glitches that
reach them). Run ``glitch_power_3`` (below) splits it by unit. The clock tree does
not change.

The session without delays reads 24.13 mW, where sign-off's check reads 29.29 mW for the same copy, run
and layout. Sign-off's per-instance figures hold 15.6 mW in the registers against this session's 10.5
mW, and agree within 0.1 mW on the combinational logic, the clock tree and the SRAMs. The cause of that
difference, which lies in the registers' clock pins and not in their data, was not looked into. The
glitch estimate is therefore taken as the difference between the two sessions, 9.7 mW, and added to
sign-off's figure: about 39.0 mW a copy.

The top's own logic
-------------------

Run ``glitch_power_2`` (commit d8cd351, ``make glitch-power``, 15 minutes) dumps the top's own nets as
well, and a second power session per dump reads the top's final netlist and parasitics with the copies
as their typical timing views, which carry no power. Copy 0's figures came out as above.

.. code-block:: none

   glitch-power: das_top own without delays: total 18.380 mW (internal 13.943, switching 4.433), 67137 pins from the dump
   glitch-power: das_top own with delays: total 19.014 mW (internal 14.218, switching 4.791), 67137 pins from the dump
   glitch-power: das_top own: delays add 0.634 mW, +3.4% of the power without them
   glitch-power: block, four copies as copy 0: delays add 39.342 mW (114.900 -> 154.242 mW)

The top's own logic glitches little (+0.6 mW, mostly combinational, 1.36 to 1.95 mW). As in the partition, the session reads less than sign-off without delays (18.4 mW
against the 23.9 mW that sign-off's 141.05 mW leaves after four copies at 29.288 mW). With the four
copies counted as copy 0, delays add 39.3 mW to the block, which puts it at about 180 mW on sign-off's
figures.

By unit
-------

Run ``glitch_power_3`` (commit 8f30133, 14 minutes) lists every cell of the partition in both sessions
and sums them by the unit that starts the cell's name. Cells outside a unit, the flow's clock, repair
and hold buffers and the partition's own glue, count as other. The sums equal the totals above within
0.01 mW, and the other figures came out as in the runs before.

==================== ============== =========== ======
unit of copy 0       without delays with delays change
==================== ============== =========== ======
``u_cordic``         1.919 mW       5.128 mW    +3.209
``u_cic``            5.812 mW       8.123 mW    +2.311
``u_nco_mix``        2.461 mW       4.257 mW    +1.796
``u_comp_fir``       3.146 mW       4.881 mW    +1.735
other                5.751 mW       6.326 mW    +0.575
``u_phase``          3.503 mW       3.523 mW    +0.020
``u_realign``        0.545 mW       0.560 mW    +0.015
``u_out``            0.188 mW       0.204 mW    +0.016
``u_ring``, ``u_in`` 0.798 mW       0.798 mW    0.000
==================== ============== =========== ======

The folded CORDIC glitches most, and its power rises 2.7 times. Each of its clocks chains two
iterations of adders behind the shift select, where glitches are to be expected, but its cells were not
split further. The CIC, the mixer and the filter follow.

What was not measured: the other three copies with delays (their power without delays is within 0.6%
of copy 0's, run ``power_copies_1``), the slow and fast corners, and the drop in the grid with the added
current. Scaled from sign-off's drop (which follows the current), 180 mW would raise the top's worst rail
from 0.361% to about 0.46% with the strip fed at both ends, and from 1.13% to about 1.4% fed from the
east end alone. Run ``ir_glitch_1`` later measured these drops with sign-off's IR check, at 0.474% and
1.491%.

The script fails where a session takes its activity from anything but the dump. A first session read
the simulator's SAIF file, whose net names did not match the netlist's, and took 528 pins from it and
the rest from defaults (81.7 mW). Given those counts, the comparison stops with ``glitch-power: FAIL,
without delays: 528 pins with activity from the dump, 87991 without`` and exits 1.
