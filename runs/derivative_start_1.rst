Starting record of the 4,096-bin derivative at 8.000 ns (runs start_4k_1 and lead_1)
=====================================================================================

Both derivative levels were synthesized from the RTL at commit 53a54df, then laid out with release
2.0's flow, constraints and settings on a first floorplan: the partition sized from the strip at 56%,
scan flops swapped in and stitched, the clock gates of the RTL, 5% OCV and 0.26 ns of setup uncertainty.
No lead was set for the SRAM clocks, so the tree balanced the macros with the registers as in release 2.0.
The runs went to a routed and extracted layout (stage ``final``, the flow's own extraction) in
``build/das_band_4k`` and ``build/das_top_4k``. Figures are the flow's, at the slow corner, not sign-off's.
The top was laid out against the partition of run lead_1 (below), whose lead was set before the top
reached its floorplan; the top itself had no lead.

Synthesis
---------

Cells by unit (``build/LEVEL/cells.txt``; SRAM area in the unit that holds it):

============== ======== ============ ================== ======== ============
das_band_4k    cells    area (um2)   das_top_4k         cells    area (um2)
============== ======== ============ ================== ======== ============
u_cic          5,137    87,306       u_front            4,822    95,348
u_comp_fir     4,459    79,523       u_loop             4,181    688,229
u_cordic       4,403    53,899       u_ring             2,295    55,285
u_nco_mix      4,323    49,702       u_stream           337      9,251
u_ring         979      22,830       u_merge            268      9,624
u_phase        676      576,954      level and resets   213      2,066
u_realign      496      11,165       copies             4        0
u_out          331      4,606
level and rest 339      5,506
total          21,143   891,491      total              12,120   859,804
============== ======== ============ ================== ======== ============

Release 2.0's levels synthesize to 20,868 and 12,161 cells. The partition has 275 more: 189 in the
CORDIC, whose tag pipeline carries one more bit and whose logic synthesis mapped differently, and the
rest in the wider counters and tags of ``u_realign``, ``u_phase``, ``u_ring`` and the filters. The top
has 41 fewer: ``u_front`` came out 168 cells smaller, while the wider bins of ``u_loop``, ``u_merge``,
``u_ring`` and ``u_stream`` took 127 more.

Floorplan
---------

The partition floorplan gave a core of 1080.96 x 1077.30 um (285 rows, die 1.183 mm2) with 56.9% core
utilization, and the strip 5466.24 x 1092.42 um (5.004:1, 5.971 mm2) with a top region 979.20 um wide.
Both die areas are under their goals (1,220,000 and 6,100,000 um2). The top's core utilization is 55.2%.

Placed timing
-------------

At placement the clocks are ideal and no timing repair has run yet. Worst setup slack by unit, slow
corner (``place_units_slow.txt``):

============ ===================== =====================
unit         das_band_4k (ns)      release 2.0's das_band (ns)
============ ===================== =====================
u_comp_fir   -1.167                -0.898
u_cic        -1.103                -0.610
u_cordic     -1.009                -0.914
u_nco_mix    -0.580                -0.740
u_phase      -0.606 (SRAM read)    +0.101 (SRAM read)
u_out        +1.060                -1.180
============ ===================== =====================

The SRAM reads are 0.5 to 1.0 ns worse than in release 2.0, about the 0.87 ns by which the macro's
clock to output grows. The input side of every macro keeps 3.95 to 4.17 ns. In the top the U store
reads end at -0.17 ns and its inputs keep 3.10 to 3.50 ns; the configuration check in ``u_front``
(-0.97 ns) is repaired at the tree as in release 2.0.

After the tree and its repair (stage ``cts``, before routing) the partition stood at -0.362 ns, with
every unit at or above -0.17 ns but the SRAM reads (-0.306 to -0.362 ns), and the top at -0.200 ns, on
the U store reads alone.

Routed read paths
-----------------

Routed and extracted, without a lead (``final_srams_slow.txt``; clock arrivals in ns at the slow corner):

============================================ ======== ========= ============ ==========
macro                                        read     input     clock at     clock at
                                             slack    slack     the macro    its capture
============================================ ======== ========= ============ ==========
``u_phase.g_bank[0].g_1024.u_sram.u_macro``  -0.318   4.017     1.083        1.155
``u_phase.g_bank[1].g_1024.u_sram.u_macro``  -0.306   3.940     1.078        1.230
``u_phase.g_bank[2].g_1024.u_sram.u_macro``  -0.299   3.932     1.059        1.218
``u_phase.g_bank[3].g_1024.u_sram.u_macro``  -0.286   3.990     1.051        1.209
``u_loop.g_bank[0].g_1024.u_store.u_macro``  -0.180   3.248     2.437        2.503
``u_loop.g_bank[1].g_1024.u_store.u_macro``  -0.182   3.087     2.398        2.463
``u_loop.g_bank[2].g_1024.u_store.u_macro``  -0.184   3.110     2.414        2.485
``u_loop.g_bank[3].g_1024.u_store.u_macro``  -0.205   2.981     2.438        2.471
============================================ ======== ========= ============ ==========

The partition ended at -0.318 ns (TNS -27.0 ns) with three more units short: the filter's partial sums
(-0.109 ns), the CORDIC (-0.169 ns) and one ring input (-0.093 ns). Hold was +0.046 ns at the fast
corner. The top ended at -0.205 ns (TNS -11.5 ns), on the U store reads alone, with +0.064 ns of hold.
No routing violation remained in either level.

Lead of the SRAM clocks
-----------------------

The lead is the routed deficit plus a margin of 0.4 ns, rounded up to 0.05 ns: 0.318 + 0.4 = 0.75 ns in
the partition and 0.205 + 0.4 = 0.65 ns in the top. The margin covers the capture registers' own
arrival, up to 0.2 ns behind the registers' mean in both levels, and the difference between the flow's
extraction and sign-off's. The input side keeps about 3.2 ns in the partition and 2.3 ns in the top after
the lead, so the lead costs no path there.

The first layout with the lead (run lead_1, partition only, a build folder of its own) confirmed the
figure. The SRAM branch from the root gave 0.167 ns of lead, and one buffer ahead of the registers' tree
made every register branch later and brought it to 0.789 ns (register mean 1.626 ns, macros at 0.836 ns).
Routed and extracted:

=============================== ============== ==============
partition                       start_4k_1     lead_1
=============================== ============== ==============
worst setup, slow (ns)          -0.318         +0.040
SRAM reads (ns)                 -0.318/-0.286  +0.307/+0.369
SRAM inputs (ns)                3.93/4.02      3.13/3.30
filter, CORDIC (ns)             -0.109/-0.169  +0.042/+0.163
worst hold, fast (ns)           +0.046         +0.041
=============================== ============== ==============

The worst path of lead_1 is the result lane port ``res_e[21]`` (+0.040 ns). The timing ECO found nothing
to repair. Neither layout was run through sign-off.
