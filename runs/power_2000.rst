power_2000: power of release 2.0 at 8.000 ns beside release 1.3
=================================================================

``make glitch-power GLITCH_COPIES="1 2 3"`` measured release 2.0's layouts, whose GDS equal those of the
release run ``release_9`` (commit c4dfe21), with the bench run ``workload`` at 8.000 ns, typical corner,
and the same windows as release 1.3's records (runs ``power_base_1`` and ``eco_change_1``): the whole run
and the steady window from the start of shot 1 to the start of shot 4 (3,300 clocks). Both simulations
run at ``+period_ns=8.000``. The register breakdown stopped at first on the two dumps' lengths: the
bench counts 5,423 clocks without delays and 5,422 with them, since it stops on its own count of stream
words. Its steady windows are the same clock for clock, so the breakdown now requires only those to
agree and names both lengths (it still fails on a steady window one clock short). Release 1.3's top is
the one after its metal-only change, whose copies are the base's.

Each copy and the top's own logic (mW, typical corner):

============ ================== ================== ================== ==================
             whole, no delays   whole, delays      steady, no delays  steady, delays
             1.3 / 2.0          1.3 / 2.0          1.3 / 2.0          1.3 / 2.0
============ ================== ================== ================== ==================
copy 0       20.929 / 22.624    29.435 / 31.475    21.643 / 23.501    30.874 / 33.184
copy 1       21.109 / 22.797    29.762 / 31.795    21.899 / 23.752    31.329 / 33.637
copy 2       21.190 / 22.907    29.823 / 31.891    22.038 / 23.931    31.476 / 33.822
copy 3       21.192 / 22.912    29.722 / 31.745    22.061 / 23.957    31.379 / 33.686
top's own    9.899 / 10.606     10.346 / 11.027    11.382 / 12.355    11.906 / 12.837
block        94.32 / 101.85     129.09 / 137.93    99.02 / 107.50     136.96 / 147.17
============ ================== ================== ================== ==================

Energy per sample
-----------------

A clock of release 2.0 is 115 / 125 of release 1.3's, so equal energy per sample gives 1.087 times the
power. On the steady window with delays the worst copy (copy 2 in both releases) draws 33.822 mW against
a target of 35.93 mW, and the block 147.17 mW against 156.31 mW. Per sample that is 1.1% less than
release 1.3 for the worst copy and for the block (33.822 / (31.476 x 1.087) and 147.17 / (136.96 x
1.087)), where the target allowed 5% more. Every copy lands 1.1 to 1.2% below release 1.3 per sample,
the top's own logic 0.8%.

What moved
----------

Copy 0 by unit on the steady window with delays (``tests/glitch_power/compare.py`` on the sessions of
this run and of release 1.3's ``power_base_1``). Cells that the timing repair adds or rebuilds carry no
unit's name and count as other, with the clock tree, the spares and the gated branches' buffers, so a
unit's figure also moves with what the repair took out of it or put into it:

============== =========== =========== ============
unit           1.3 (mW)    2.0 (mW)    2.0 / 1.3
============== =========== =========== ============
CORDIC         5.454       5.726       1.050
CIC            6.849       7.429       1.085
mixer          4.372       4.655       1.065
filter         4.530       4.494       0.992
phase unit     3.138       3.489       1.112
other          5.457       6.265       1.148
copy 0         30.874      33.184      1.075
============== =========== =========== ============

Without delays copy 0 rises by 1.086, the clock ratio, so the design draws the same energy per sample in
zero-delay activity. The power that delays add rose from 9.231 to 9.683 mW, by 4.9% against 8.7% for the
clock, so the new layout glitches a little less per clock. The filter, whose sums now take four products
each, draws less than in release 1.3 even at the higher clock. The clock tree draws 3.94 mW in sign-off's
figures against 3.60 mW in release 1.3, 9.4% more, with an insertion delay of 1.14 ns (1.3: 1.15 ns).

The project's session gives the register clock pins 4.277 mW and their data 4.450 mW in copy 0 over
the whole run without delays, against sign-off's 12.522 mW for both (its ``power_mw`` counts the default
clock-pin group on top, row ``power-clock-pins``). Sign-off's own ``power_mw`` is 26.485 mW for the
partition and 117.69 mW for the top (run ``release_9``; 1.3: 24.480 and 108.959).
