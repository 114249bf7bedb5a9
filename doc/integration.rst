Integration notes
=================

``das_top`` is delivered as one hard block: a strip about five times as long as it is high, with four
copies of the hardened partition ``das_band`` in a row, band 0 farthest west, and the top's own logic
and SRAMs at the east end. Every signal pin is on the east edge, facing the converter interface and the
packet engine. This note gives what the chip needs around the block. The ports, the ring protocol and
the behaviour of each reset are in *DAS demodulator core interface*, and the buses between the levels
in *DAS demodulator core bus plan*.

The block is built in two speed grades, release 1.3 at 115 MHz and release 2.0 at 125 MHz. The layout
figures below are release 2.0's, from its release run (``release_9``, commit c4dfe21): ``make signoff
SIGNOFF_FLAGS=--release`` and ``make handoff`` from a clean checkout, which laid out both levels anew at
8.000 ns with the spare clusters placed in the floorplans. Release 1.3's figures (run ``release_8``)
appear only where a section compares the two. The 4,096-bin derivative (``das_top_4k``) has a section of
its own, Long-range derivative, which gives what differs for the chip.

Speed grades
------------

The two grades have the same ports, pins, registers and behaviour in clocks and samples. What changes
for the chip is the clock and the converter, and with them what a count means in time and in fiber.
The specification (section Speed grades) derives the conversions, with a fiber group index of 1.468.

=================================== =============================== ===============================
item                                115 MHz grade (release 1.3)     125 MHz grade (release 2.0)
=================================== =============================== ===============================
``clk`` at the slow corner          115 MHz, 8.695 ns               125 MHz, 8.000 ns
converter                           230 MS/s, two samples a clock   250 MS/s, two samples a clock
range bin (8 samples)               3.55 m                          3.27 m
fiber covered by 2,048 bins         about 7.3 km                    about 6.7 km
NCO word for an offset of f hertz   f 2^32 / 230e6                  f 2^32 / 250e6, 0.92 times
                                                                    1.3's word
range zero (``RANGE_ZERO``)         calibrated against the          calibrated again against the
                                    230 MS/s converter              new converter's own pipeline
                                                                    latency
port budgets of the ADC, stream,    3.5, 3.9, 4.3 and 16 ns         the same, in ns
strobes and ring
``scan_in`` and ``scan_out`` in     4.35 ns                         4.0 ns (half the period)
functional mode
``ring_clk`` and scan shift         25 MHz                          25 MHz
outline and pins                    4833.60 x 963.90 um, copies     4835.52 x 963.90 um, copies
                                    969.60 x 956.34 um, 97 pins on  970.08 x 956.34 um, the same
                                    the east edge (``release_8``)   pins (``release_9``), sections
                                                                    Outline and Pins
power, worst copy and block, steady 31.48 and 136.96 mW               33.82 and 147.17 mW, 1.1% less
window with delays                  (``power_base_1``,              energy per sample
                                    ``eco_change_1``)               (``power_2000``)
sign-off power, copy and block      24.480 and 108.959 mW           26.485 and 117.69 mW
                                    (``release_8``)                 (``release_9``)
static drop in the top's grid, both 0.292% and 0.928% (release      0.316% and 1.000%, 0.418% and
ends and east end, and with the     1.2's layouts), 0.389% and      1.328% (``release_9``,
copies at glitch power              1.243% (``ir_glitch_3``)        ``ir_glitch_4``), section Power
spare cells                         added after routing, 50         placed on a 131 um grid in the
                                    clusters a copy and 34 in the   floorplan, 29 clusters a copy
                                    top, reach 350.8 and 146.8 um   and 20 in the top, reach 143.8
                                    (``release_8``)                 and 145.7 um (``release_9``)
=================================== =============================== ===============================

Release 1.3 stays buildable from its commit as the 115 MHz grade (README, section Release).

Long-range derivative
---------------------

``das_top_4k`` is the same block for 4,096 range bins a band, about 13.4 km of fiber at 3.27 m a bin, at
release 2.0's clock. It holds four copies of ``das_band_4k`` and is built from the same sources. Its
ports, port budgets, clocks, resets, test controls and ring protocol are release 2.0's, and only
``out_bin`` is one bit wider. The specification's section Products lists every difference, and *DAS
demodulator core interface* gives the widths and reset values that the host sees.

The derivative was signed off with the release bars at both levels in release 2.1's release run
(``release_10``). Its outline and pins below are those of its final layouts, the same as its first
floorplans (run ``start_4k_1``).

Outline and pins
~~~~~~~~~~~~~~~~

The block is 5505.60 um wide and 1103.76 um high (4.988:1, 6.077 mm2, run ``release_12``), 619.20 um
wider and 128.52 um higher than release 2.0's. Its origin, orientation and abstract follow section Outline.

========================== ======================= =================================================
part                       x (um)                  content
========================== ======================= =================================================
west margin                0 to 43.20              ring and scan turn-back, ties of band 0's inputs
band 0 to band 3           43.20 + k x 1113.60     one copy each, 1094.40 x 1096.20 um with its origin
                                                   at y = 3.78 um, and a channel of 19.2 um east of
                                                   each
top region                 4497.60 to 5500.80      the top's logic and its four SRAMs
east margin                5500.80 to 5505.60      signal pins
========================== ======================= =================================================

The 98 signal pins stand in one stack on the east edge, from y = 428.40 um to 672.84 um, in the order,
pitch, size and layer alternation of section Pins, centred on the block's height. ``out_bin`` has one pin
more, so ``out_phase`` starts on Metal5 here.

================= ========= ==== =========================== ================ =============== ==============
bus               direction bits clock                       first pin y (um) last pin y (um) layer of bit 0
================= ========= ==== =========================== ================ =============== ==============
``adc_s0``        in        12   ``clk``                     423.36           451.08          Metal3
``adc_s1``        in        12   ``clk``                     453.60           481.32          Metal3
``launch_strobe`` out       4    ``clk``                     483.84           491.40          Metal3
``ring_in``       in        8    ``ring_clk``                493.92           511.56          Metal3
``ring_out``      out       8    ``ring_clk``                514.08           531.72          Metal3
``scan_in``       in        8    ``clk``, bit 7 ``ring_clk`` 534.24           551.88          Metal3
``clk``           in        1    clock                       554.40                           Metal3
``ring_clk``      in        1    clock                       556.92                           Metal5
``rst_n``         in        1    asynchronous                559.44                           Metal3
``ring_rst_n``    in        1    asynchronous                561.96                           Metal5
``scan_en``       in        1    static                      564.48                           Metal3
``scan_mode``     in        1    static                      567.00                           Metal5
``scan_out``      out       8    as ``scan_in``              569.52           587.16          Metal3
``out_valid``     out       1    ``clk``                     589.68                           Metal3
``out_band``      out       2    ``clk``                     592.20           594.72          Metal5
``out_bin``       out       12   ``clk``                     597.24           624.96          Metal5
``out_phase``     out       17   ``clk``                     627.48           667.80          Metal5
================= ========= ==== =========================== ================ =============== ==============

Clocks and the SRAM clock lead
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both clocks enter and pass west as in release 2.0 (section Clocks), and the port budgets count from the
mean clock arrival at the block's registers in the same way. Inside each level the derivative clocks its
SRAMs early, because its 1,024-word macros give their read data too late for a register clocked with
them (specification, section SRAM read timing). The SRAM clock pins lead the mean of the level's
registers by 0.75 ns in each copy and by 0.65 ns in the top, at the slow corner. In the copy the lead is
made by clocking the registers later: in the first layout with the lead (run ``lead_1``) the copy's
registers are clocked at a mean of 1.626 ns behind its clock pin, against 1.070 to 1.099 ns in release
2.0, and its SRAMs at 0.836 ns. The top balances band 3's registers with its own through the copy's
timing view, which carries that later arrival. The lead stays inside the block, and the chip sees only
the usual port registers.

The table gives the clock arrival at each level's registers and SRAM clock pins in the derivative, in the
form of the table of section Clocks, from the flat timing of run ``release_10`` (``make flat-timing-4k``,
mode ``func``). The four SRAMs of a level (the top's two ports each) lie within 0.002 ns of each other, so
each group stands on one row.

========== ============================ ============================ ============================
clock      registers or SRAM clock pins slow, 1.08 V, 125 C (ns):    fast, 1.32 V, -40 C (ns):
                                        mean (min to max)            mean (min to max)
========== ============================ ============================ ============================
clk        top, 2664 flops              2.501 (2.448 to 2.553)       1.033 (1.009 to 1.065)
clk        top, 4 SRAMs (8 ports)       1.748 (1.747 to 1.749)       0.724 (0.724 to 0.725)
clk        band 3, 3050 flops           2.321 (2.268 to 2.373)       0.903 (0.873 to 0.927)
clk        band 3, 4 SRAMs              1.478 (1.477 to 1.479)       0.578 (0.577 to 0.578)
clk        band 2, flops                2.626 (2.573 to 2.678)       1.035 (1.006 to 1.059)
clk        band 2, SRAMs                1.783 (1.782 to 1.783)       0.710 (0.709 to 0.711)
clk        band 1, flops                2.934 (2.881 to 2.987)       1.170 (1.140 to 1.194)
clk        band 1, SRAMs                2.091 (2.090 to 2.092)       0.844 (0.844 to 0.845)
clk        band 0, flops                3.242 (3.189 to 3.295)       1.304 (1.275 to 1.328)
clk        band 0, SRAMs                2.399 (2.399 to 2.400)       0.979 (0.978 to 0.980)
ring_clk   top, 497 flops               1.061 (1.045 to 1.078)       0.502 (0.496 to 0.516)
ring_clk   band 3, 221 flops            1.044 (1.025 to 1.050)       0.498 (0.490 to 0.503)
ring_clk   band 0, 221 flops            1.955 (1.936 to 1.961)       0.899 (0.891 to 0.904)
========== ============================ ============================ ============================

With the sign-off parasitics, the SRAMs lead their level's registers by 0.843 ns in every copy and by
0.753 ns in the top at the slow corner (0.325 and 0.309 ns at the fast corner). The tree stage of each
level reported 0.789 ns in the partition and 0.624 ns in the top on the flow's own extraction
(``cts_sram_clock.txt``), against targets of 0.75 and 0.65 ns. A copy's own tree takes 1.644 to 1.668 ns of
``clk`` behind its clock pin at the slow corner, against 1.070 to 1.099 ns in release 2.0, and the step
from one copy's clock pin to its west neighbour's is 0.324 to 0.345 ns. Band 3's registers are clocked
0.180 ns before the top's, and band 0's 0.741 ns after them. The final stage of each level writes the
read and input slack of every macro (``final_srams_slow.txt``): the reads end at +0.31 to +0.37 ns in the
partition and +0.32 to +0.38 ns in the top.

Supply
~~~~~~

The derivative's strip is fed at both ends. Its TopMetal2 straps have release 2.0's width and pitch,
with 27 of each net over the taller strip, and each strap is a pin over its last 10 um at x = 0 to 10 um
and x = 5495.60 to 5505.60 um (the top's grid stage on the derivative's floorplan). The strip is 13%
longer than release 2.0's and its SRAMs draw more. The chip must feed every strap at both ends. The drop
of the final layouts (run ``release_12``, and ``make probe-ir-4k`` on a build with the same layouts, run
``ir_glitch_7``), in the form of section Static drop:

=============================== ==================================== ====================================
feed                            top's grid, worst rail (limit 1.5%)  partition (limit 1.5%)
=============================== ==================================== ====================================
both ends of every strap        0.348% ``VDD``, 0.333% ``VSS``,      0.106% (``release_12``)
                                4.2 mV at band 2 (``release_12``)
east ends only                  1.105% ``VDD``, 1.057% ``VSS``,      as above
                                13.3 mV at band 0 (``ir_glitch_7``)
both ends, copies at 35.021 mW  0.423% ``VDD``, 0.405% ``VSS``       not run
(worst copy with delays)        (``ir_glitch_7``)
east ends only, copies at       1.347% ``VDD``, 1.289% ``VSS``,      not run
35.021 mW                       16.2 mV at band 0 (``ir_glitch_7``)
=============================== ==================================== ====================================

Static drop
~~~~~~~~~~~

The static drop limit of 3% per rail is shared between the levels, since their drops add: 1.5% inside a
partition and 1.5% in the top's grid. The chip must feed every strap at both ends, as sign-off judged
the block. Release 2.0's block in release 2.2 (runs ``release_12`` and ``ir_glitch_6``):

=============================== ==================================== ====================================
feed                            top's grid, worst rail (limit 1.5%)  partition (limit 1.5%)
=============================== ==================================== ====================================
both ends of every strap        0.320% ``VDD``, 0.316% ``VSS``,      0.087% (``release_12``)
                                3.8 mV at band 2 (``release_12``)
east ends only                  1.002% ``VDD``, 1.012% ``VSS``,      as above
                                12.1 mV at band 0 (``ir_glitch_6``)
both ends, copies at 33.756 mW  0.405% ``VDD``, 0.400% ``VSS``       not run
(worst copy with delays)        (``ir_glitch_6``)
east ends only, copies at       1.272% ``VDD``, 1.285% ``VSS``,      not run
33.756 mW                       15.4 mV at band 0 (``ir_glitch_6``)
=============================== ==================================== ====================================

The east-end figures come from sign-off's own IR check (``--only ir``) on the top's final layout, equal
byte for byte to ``release_12``'s, from a copy of the top's configuration whose ``power.sources`` name the
middle of each of the 24 east pins of each net, with nothing else changed (``make probe-ir`` runs it
again). At sign-off's power the east feed stays inside the top's share by 0.49 points, but with glitch
power (below) by only 0.21 points, so the chip must feed both ends. With the east feed the drop in the top's grid is worst at
band 0, the copy farthest from it. In release 1.2's layouts at 115 MHz the same four figures were
0.292%, 0.928%, 0.389% and 1.243% (run ``ir_glitch_3``).

Power per copy
~~~~~~~~~~~~~~

Sign-off counts every copy at band 0's figure: 26.460 mW for the partition in its workload and 118.01
mW for the block in the top's (typical corner, run ``release_12``; release 1.3 at 115 MHz: 24.480 and
108.959 mW). Both are zero-delay estimates without glitch power. Sign-off's power check also counts each
register's clock pin about twice, because it adds the Liberty's default clock group to the one that
matches (runs ``clock_pins_1`` to ``clock_pins_4``). A copy's registers draw 8.8 mW in the project's power
session over the whole run without delays against 12.6 mW in sign-off's, so its figures, and the drops
above, carry that much margin.

Glitches add to that. Simulated with typical cell and wire delays at 8.000 ns over the whole workload run,
band 0 draws 8.868 mW more than without them, which puts a copy at about 35.33 mW. Bands 1 to 3 draw
8.87 to 9.05 mW more, and the top's own logic 0.55 mW more (run ``power_release_12``). The block then
needs about 154 mW (118.01 + 35.80 for the four copies + 0.55). The project's power session, which counts
each clock pin once, gives 138.28 mW for the block with delays over the whole run and 147.45 mW on the
steady window. Counted the same way as band 0, bands 1 to 3 come to 35.33 to 35.51 mW. With every copy
at 35.51 mW the top's grid drops 0.426% fed at both ends and 1.350% from the east end alone (``VSS``,
16.2 mV at band 0, run ``ir_glitch_6``). The partition's own drop was not run at that power.

Fill and density
----------------

The block carries no metal or active fill. Its abstract closes every layer that it uses over its whole
area, so the chip's fill must run on the merged GDS, where it sees the real shapes, to fill inside the
block. Measured with the kit's density rules on release 2.0's layout of the partition (run
``density_2``), a copy reads 36.4% Activ and 19.5% GatPoly, which pass, and 34.6% Metal1, 19.3% Metal2,
23.8% Metal3, 20.2% Metal4, 19.0% Metal5, 5.9% TopMetal1 and 0% TopMetal2, each under its global minimum
(35% on Metal1 to Metal5, 25% on the top metals). Metal2 to Metal5 also fall under the 25% minimum in
some 800 x 800 um windows. TopMetal2 over the copies holds only the top's power straps. Release 1.1's
partition read within 0.6 points of these (run ``density_1``).

The assembled block, copies and top together, reads 35.6% Activ and 18.8% GatPoly, which pass, and
33.6% Metal1, 19.3% Metal2, 23.8% Metal3, 20.2% Metal4, 18.5% Metal5 and 5.9% TopMetal1, each under its
global minimum, with Metal2 to Metal5 under the 25% window minimum at 24 markers each (run ``density_3``). TopMetal2 reads
59.8% from the top's straps, inside its maximum of 70%, so the chip's fill needs nothing there. Timing
was signed off without fill, so the coupling of fill to the routed nets is not in the figures.

Resets
------

``rst_n`` (``clk`` domain) and ``ring_rst_n`` (``ring_clk`` domain) may be asserted asynchronously in
either order and are released through two-stage synchronizers inside the top and inside every copy, so
the chip needs no reset synchronizer of its own for them. Each reset passes west through every copy
beside the clocks, and the constraints hold it to one period of its own clock from the pin to every
synchronizer. What a reset of one domain alone does is given in *DAS demodulator core interface*.

Test
----

``scan_mode`` bypasses the reset synchronizers, so that scan shift reaches every register. It must be
held at 0 in functional use, together with ``scan_en``. For scan shift both are held at 1 and both
clocks run at 25 MHz.

Scan uses eight chains of mux-D scan flops. Chains 0 to 6 hold ``clk`` registers and chain 7 holds
``ring_clk`` registers. Each chain enters at ``scan_in``, runs west through the feedthrough lanes of all
four copies to band 0, and comes back east through band 0, 1, 2 and 3 and the top to ``scan_out``. Each
copy clocks 1,920 of its 3,233 scan flops through 34 clock gates, and the top 2,215 of its own 3,125
through 51 (final DEFs of run ``release_9``). ``scan_en`` holds every gate open, so shift reaches those
registers on every clock.

======= ============ ========== ============ ===========
chain   clock        each copy  top          whole chain
======= ============ ========== ============ ===========
0       ``clk``      432        377          2105
1       ``clk``      430        377          2097
2       ``clk``      430        377          2097
3       ``clk``      431        377          2101
4       ``clk``      432        376          2104
5       ``clk``      440        376          2136
6       ``clk``      419        376          2052
7       ``ring_clk`` 219        489          1365
======= ============ ========== ============ ===========

Unused spare flip-flops are on no chain. A full load therefore takes 2136 shift cycles. The lengths
come from the stitch stage and the scan shift simulation (``make scan-shift``) of run ``release_9``,
which shifted a 96-bit pattern through every chain of the final netlists.

Spare cells and later changes
-----------------------------

Both levels carry spare cells for changes in metal and vias alone (specification, section Spare cells).
Every spare is named ``spare_cNN_KIND`` and its ties ``spare_cNN_tieK``. A cluster holds two
``sg13g2_sdfrbp_1``, two each of ``mux2_1``, ``nand2_1``, ``nor2_1`` and ``inv_1``, and one each of
``a21oi_1``, ``o21ai_1``, ``xor2_1`` and ``buf_2``, with every input tied low but the flip-flops'
``RESET_B``, which is tied high. From release 2.0 the clusters are fixed on a grid in the floorplan,
before placement, so every logic cell of both levels lies within 150 um of a whole cluster. The grid's
pitch is 131 um. Run ``release_9`` gave:

========== ======== ============= ===== =======================================================
level      clusters spare cells   ties  largest distance from a logic cell to a whole cluster
========== ======== ============= ===== =======================================================
das_band   29       406           174   143.8 um
das_top    20       280           120   145.7 um
========== ======== ============= ===== =======================================================

All clusters of both levels are full and unused.

``make spare-reach`` gives the clusters, the unused spares by kind and the reach of each level from its
final DEF.

A later change in metal and vias alone follows release 1.3's procedure (section Metal-only changes).

Views
-----

Both levels are handed off as laid out and signed off: ``gds/das_band.gds`` is the partition and
``gds/das_top.gds`` the top, each with its spares free for a later change. The manifest names both as
the files that go to masks in its first lines.

``make handoff`` writes the views into ``build/handoff/`` from the databases of the last sign-off run,
and lists every file in ``MANIFEST`` with a checksum, its source and the commit. It stops if a level's
GDS or DEF is not the one that its sign-off read. In run ``release_9`` it wrote the 23 files below, with
both levels' sign-off verdicts in the manifest.

=================================================== ===============================================================
file                                                content and source
=================================================== ===============================================================
``gds/das_band.gds``                                the partition with the kit's cell and SRAM layouts, as sign-off
                                                    read it
``gds/das_top.gds``                                 the top with its own cells and SRAMs, and the four copies as
                                                    references to ``das_band``, which has no layout in this file
``gds/das_top_assembled.gds``                       the two files above read into one, with every cell holding its
                                                    layout (346 cells under ``das_top`` in ``release_9``).
                                                    It is checked cell by cell against the top's routed GDS that
                                                    sign-off read. The kit's SRAM layouts carry 8 empty cells each,
                                                    which this file leaves out.
``lef/das_band.lef``, ``lef/das_top.lef``           abstracts of the final databases: pins on the layers that the
                                                    floorplan gave them, supply pins, and every used layer closed
                                                    over the outline
``lib/LEVEL_slow.lib``, ``_typ``, ``_fast``         timing views of each level, each written in a session with only
                                                    its own corner loaded, on the parasitics that sign-off extracts
                                                    for that corner, from constraints without a driving cell
``netlist/das_band.v``, ``netlist/das_top.v``       final netlists, without fill cells
``spef/LEVEL/CORNER.spef``                          the parasitics that sign-off extracted, at
                                                    ``slow_1p08V_125C``, ``typ_1p20V_25C`` and ``fast_1p32V_m40C``
``sdc/LEVEL_func.sdc``, ``sdc/LEVEL_shift.sdc``     each level's constraints in one mode, written from its final
                                                    database with every value resolved (ns, pF), the driving cell and
                                                    the loads included. The port delays name the clock pin of a
                                                    register near the mean clock arrival at both the slow and the fast
                                                    corner with ``-reference_pin``. In release 1.0, read back on
                                                    the final layouts with sign-off's parasitics, they gave each
                                                    level's setup and hold slack within 25 ps of its sign-off. This
                                                    was not measured again in release 1.1 or 1.2.
=================================================== ===============================================================

Metal-only changes
------------------

Release 1.3 added ``LIVE_ONLY`` (CONTROL bit 1 of the top) as a change in metal and vias alone, made as it
would be once the base masks are out, on release 1.2's layouts with spare cells. Since release
2.0 the bit is part of the sources and is laid out with the rest of the top. The procedure stays for the
next change of that kind. Its scripts remain in the flow (``flow/das_top/eco_patch.py`` and
``flow/das_top/eco_change.tcl``) and were last run at release 1.3, never on release 2.0's databases. The make rules that ran them,
``flow/eco.mk`` as it stood at commit 7e987ec, were removed with the change's patches, and a
new change restores them (``git show 7e987ec:flow/eco.mk``) beside its own patches and sign-off
configuration. At 7e987ec the steps were these:

1. The change's RTL and test edits are written as patches in ``eco/`` against the frozen sources, which
   are never edited, so ``make`` still rebuilds the base.
2. ``make eco-patch`` applies the patches to a copy of the sources (``build/eco/src``), synthesizes the
   copy's top as the reference and derives the patch (``eco_patch.py``). No tool computes a functional
   patch, and copying the cone of every changed register from the reference would not fit in the spares.
   The script simulates the base top's final netlist and the reference on the same 65,536 random
   patterns, with registers paired by name and ``scan_en`` at 0, and takes every reference net whose
   patterns equal a base net's (or their complement) as that net. A register that only the reference has
   gets the clock gate or port that drives it there, its reset or a tie, and its next state as the least
   logic over matched nets, found by an exhaustive search over one or two spare gates. Where a register
   of both netlists changes its next state, the script gates the base net at which the difference first
   appears and moves the loads that take the new function to the gate. Nothing is removed. The patched
   netlist is proved equal to the changed RTL before any layout.
3. ``make layout-das_top_eco`` runs the ECO stage (``eco_change.tcl``) on the top's final database. It
   builds every patch cell from the nearest free spare of its kind and hangs each new register on a leaf
   of its own clock gate or port, reset and scan enable trees with room under the fanout limit of 8. A
   leaf that feeds a copy never counts, and where every leaf is full the register takes a spare buffer
   below the leaves' parent. Each new register joins the chain of its own clock domain beside its nearest
   chain neighbour, never inside a synchronizer, through a spare buffer that holds the link's hold time.
   Only the touched nets are routed again, and no cell moves.
4. ``make signoff-eco`` signs off the changed top (``das_top_eco``) with the same limits as ``das_top`` and
   a [frozen] table that allows no cell to be added, removed or moved and keeps the layers that the change
   must not touch, then runs the own checks on its netlist and DEF.

A change inside the partition takes the same steps with the partition's database, a stage and a sign-off
configuration of its own.

In release 1.3 the patch came to six registers and thirteen gates. Synthesis had merged the word's valid
into the stream's per-slot selects, so no single base net carried it, and the patch gated six stream nets
and the read-back of CONTROL bit 1. With scan-link, fanout and clock buffers it used 27 spares of the
top, and it changed Metal1 to Metal5 and Via1 to Via4 while TopMetal1 and TopMetal2 stayed (runs
``eco_change_1`` and ``release_8``). Release 1.3 handed off that top beside the base partition, and a
chip that held the base top's masks needed those nine new.
