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

The block is 5505.60 um wide and 1103.76 um high (4.988:1, 6.077 mm2, run ``release_13``), 619.20 um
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
registers are clocked at a mean of 1.626 ns behind its clock pin, and its SRAMs at 0.836 ns. The top balances band 3's registers with its own through the copy's
timing view, which carries that later arrival. The lead stays inside the block, and the chip sees only
the usual port registers.

The table gives the clock arrival at each level's registers and SRAM clock pins in the derivative, in the
form of the table of section Clocks, from the flat timing of run ``release_13`` (``make flat-timing-4k``,
mode ``func``). The four SRAMs of a level (the top's two ports each) lie within 0.004 ns of each other, so
each group stands on one row.

========== ============================ ============================ ============================
clock      registers or SRAM clock pins slow, 1.08 V, 125 C (ns):    fast, 1.32 V, -40 C (ns):
                                        mean (min to max)            mean (min to max)
========== ============================ ============================ ============================
clk        top, 2805 flops              2.345 (2.303 to 2.406)       0.978 (0.943 to 1.010)
clk        top, 4 SRAMs (8 ports)       1.668 (1.666 to 1.670)       0.692 (0.691 to 0.693)
clk        band 3, 3181 flops           2.248 (2.153 to 2.354)       0.917 (0.857 to 0.969)
clk        band 3, 4 SRAMs              1.421 (1.420 to 1.422)       0.584 (0.583 to 0.585)
clk        band 2, flops                2.549 (2.454 to 2.655)       1.048 (0.988 to 1.100)
clk        band 2, SRAMs                1.721 (1.720 to 1.722)       0.716 (0.715 to 0.717)
clk        band 1, flops                2.849 (2.754 to 2.955)       1.180 (1.120 to 1.232)
clk        band 1, SRAMs                2.022 (2.021 to 2.023)       0.848 (0.847 to 0.849)
clk        band 0, flops                3.150 (3.055 to 3.256)       1.312 (1.252 to 1.364)
clk        band 0, SRAMs                2.322 (2.321 to 2.323)       0.980 (0.979 to 0.981)
ring_clk   top, 634 flops               1.099 (1.081 to 1.117)       0.434 (0.425 to 0.443)
ring_clk   band 3, 226 flops            1.029 (1.017 to 1.049)       0.465 (0.458 to 0.471)
ring_clk   band 0, 226 flops            1.935 (1.924 to 1.955)       0.862 (0.855 to 0.868)
========== ============================ ============================ ============================

With the sign-off parasitics, the SRAMs lead their level's registers by 0.827 to 0.828 ns in every copy
and by 0.677 ns in the top at the slow corner (0.332 to 0.333 and 0.286 ns at the fast corner). The tree
stage of each level reported 0.781 to 0.782 ns in the partition and 0.673 to 0.677 ns in the top on the
flow's own extraction (``cts_sram_clock.txt``), against targets of 0.75 and 0.65 ns. A copy's own tree
takes 1.788 to 1.792 ns of ``clk`` behind its clock pin at the slow corner, against 1.132 to 1.161 ns in
release 2.0, and the step from one copy's clock pin to its west neighbour's is 0.316 to 0.319 ns. Band 3's
registers are clocked 0.097 ns before the top's, and band 0's 0.805 ns after them. The final stage of each
level writes the read and input slack of every macro (``final_srams_slow.txt``): the reads end at +0.26
to +0.30 ns in the partition and +0.31 to +0.34 ns in the top.

Supply
~~~~~~

The derivative's strip is fed at both ends. Its TopMetal2 straps have release 2.0's width and pitch,
with 27 of each net over the taller strip, and each strap is a pin over its last 10 um at x = 0 to 10 um
and x = 5495.60 to 5505.60 um (the top's grid stage on the derivative's floorplan). The strip is 13%
longer than release 2.0's and its SRAMs draw more. The chip must feed every strap at both ends. The drop
of the final layouts (run ``release_13``, and ``make probe-ir-4k`` on a build with the same layouts, run
``ir_glitch_9``), in the form of section Static drop:

=============================== ==================================== ====================================
feed                            top's grid, worst rail (limit 1.5%)  partition (limit 1.5%)
=============================== ==================================== ====================================
both ends of every strap        0.348% ``VDD``, 0.333% ``VSS``,      0.106% (``release_13``)
                                4.2 mV at band 2 (``release_13``)
east ends only                  1.104% ``VDD``, 1.057% ``VSS``,      as above
                                13.3 mV at band 0 (``ir_glitch_9``)
both ends, copies at 35.021 mW  0.423% ``VDD``, 0.404% ``VSS``       not run
(worst copy with delays)        (``ir_glitch_9``)
east ends only, copies at       1.347% ``VDD``, 1.289% ``VSS``,      not run
35.021 mW                       16.2 mV at band 0 (``ir_glitch_9``)
=============================== ==================================== ====================================

Views
~~~~~

The derivative's views take its level names in place of release 2.0's and keep their forms (section
Views): ``gds/das_band_4k.gds``, ``gds/das_top_4k.gds`` with the copies as references to ``das_band_4k``,
``gds/das_top_4k_assembled.gds``, ``lef/das_band_4k.lef`` and ``lef/das_top_4k.lef``,
``lib/das_band_4k_slow.lib`` and ``lib/das_top_4k_slow.lib`` with their typical and fast corners,
``netlist/das_band_4k.v`` and ``netlist/das_top_4k.v``, ``spef/das_band_4k/CORNER.spef`` and
``spef/das_top_4k/CORNER.spef``, and ``sdc/das_band_4k_func.sdc``, ``sdc/das_top_4k_func.sdc`` and their
``_shift`` files. The constraints are release 2.0's, since the derivative keeps its ports and budgets,
with each level's own values resolved. ``make handoff`` writes them beside release 2.0's views, from the
databases of the derivative's own sign-off runs (``signoff/das_band_4k.toml`` and
``signoff/das_top_4k.toml``).

Outline
-------

The block is 4886.40 um wide and 975.24 um high (5.010:1, 4.765 mm2) in run ``release_13``. Its origin
is the lower left corner of the outline, at (0, 0), and the abstract has no ``ORIGIN`` offset. The block
is placed in orientation R0, with its pins facing east.

========================== ======================= =================================================
part                       x (um)                  content
========================== ======================= =================================================
west margin                0 to 43.20              ring and scan turn-back, ties of band 0's inputs
band 0 to band 3           43.20 + k x 996.00      one copy each, 976.80 x 967.68 um with its origin
                                                   at y = 3.78 um, and a channel of 19.2 um east of
                                                   each
top region                 4027.20 to 4881.60      the top's logic and its four SRAMs
east margin                4881.60 to 4886.40      signal pins
========================== ======================= =================================================

The registers that hold each band's accepted sets made the copies 6.72 um wider and 11.34 um higher than
in release 2.0, and the block 50.88 um wider than release 2.0's 4835.52 um.

The abstract closes Metal1 to TopMetal2 over the whole outline, one obstruction a layer. The chip must
place nothing inside the outline and route nothing across it, on any layer. The signal pins are reached
from the east, and the supply straps end at both short edges, where the chip's supply ring meets them.

Pins
----

All 97 signal pins stand on the east edge in one stack, from y = 365.40 um to 607.32 um, at a pitch of
2.52 um. Each pin is a rectangle 0.72 um deep and 0.2 um high. The layers alternate, starting with
Metal3 at the southmost pin (``adc_s0[0]``), so every second pin is on Metal5 and each layer has a pin
every 5.04 um. Within a bus the bits rise from south to north, bit 0 first. The stack is centred on the
block's height to the nearest 2.52 um.

================= ========= ==== =========================== ================ =============== ==============
bus               direction bits clock                       first pin y (um) last pin y (um) layer of bit 0
================= ========= ==== =========================== ================ =============== ==============
``adc_s0``        in        12   ``clk``                     365.40           393.12          Metal3
``adc_s1``        in        12   ``clk``                     395.64           423.36          Metal3
``launch_strobe`` out       4    ``clk``                     425.88           433.44          Metal3
``ring_in``       in        8    ``ring_clk``                435.96           453.60          Metal3
``ring_out``      out       8    ``ring_clk``                456.12           473.76          Metal3
``scan_in``       in        8    ``clk``, bit 7 ``ring_clk`` 476.28           493.92          Metal3
``clk``           in        1    clock                       496.44                           Metal3
``ring_clk``      in        1    clock                       498.96                           Metal5
``rst_n``         in        1    asynchronous                501.48                           Metal3
``ring_rst_n``    in        1    asynchronous                504.00                           Metal5
``scan_en``       in        1    static                      506.52                           Metal3
``scan_mode``     in        1    static                      509.04                           Metal5
``scan_out``      out       8    as ``scan_in``              511.56           529.20          Metal3
``out_valid``     out       1    ``clk``                     531.72                           Metal3
``out_band``      out       2    ``clk``                     534.24           536.76          Metal5
``out_bin``       out       11   ``clk``                     539.28           564.48          Metal5
``out_phase``     out       17   ``clk``                     567.00           607.32          Metal3
================= ========= ==== =========================== ================ =============== ==============

Clocks
------

``clk`` (125 MHz, 40 ns in scan shift) and ``ring_clk`` (25 MHz) enter at the east edge and are
asynchronous to each other. The chip must treat them so in its constraints. The top's tree drives its
own registers and SRAMs and band 3's clock pins. Each copy passes both clocks west to the next through a
chain of four inverters, so band k is clocked (3 - k) pass-throughs after band 3.

The table gives the clock arrival at the register clock pins of each level, counted from the block's
clock pin, in mode ``func``. Each register's arrival is taken midway between its early and late
arrival, as the port budgets count it. The figures come from the flat timing of run ``release_13``
(``make flat-timing``). The copies' own registers are spread over 0.230 ns (slow) and 0.092 ns (fast)
of arrival, the top's over 0.111 ns and 0.061 ns. The flat run's figures at the typical corner lie
between the two.

========== ======================== ============================ ============================
clock      registers                slow, 1.08 V, 125 C (ns):    fast, 1.32 V, -40 C (ns):
                                    mean (min to max)            mean (min to max)
========== ======================== ============================ ============================
clk        top, 2773 flops          1.761 (1.701 to 1.812)       0.723 (0.688 to 0.750)
clk        top, 4 SRAMs (8 ports)   1.726 (1.675 to 1.802)       0.701 (0.677 to 0.730)
clk        band 3, 3143 flops       1.582 (1.513 to 1.744)       0.664 (0.634 to 0.726)
clk        band 2                   1.865 (1.796 to 2.027)       0.786 (0.756 to 0.848)
clk        band 1                   2.153 (2.085 to 2.315)       0.911 (0.881 to 0.973)
clk        band 0                   2.441 (2.373 to 2.604)       1.036 (1.006 to 1.098)
ring_clk   top, 622 flops           0.997 (0.987 to 1.010)       0.407 (0.400 to 0.412)
ring_clk   band 3, 224 flops        0.900 (0.893 to 0.907)       0.389 (0.386 to 0.392)
ring_clk   band 2                   1.189 (1.182 to 1.196)       0.516 (0.513 to 0.519)
ring_clk   band 1                   1.481 (1.474 to 1.487)       0.644 (0.641 to 0.647)
ring_clk   band 0                   1.772 (1.765 to 1.779)       0.773 (0.770 to 0.776)
========== ======================== ============================ ============================

At the slow corner band 3's registers are clocked 0.179 ns before the top's, and band 0's 0.680 ns
after them. Each copy's own tree takes 1.132 to 1.161 ns (slow) and 0.490 to 0.501 ns (fast) of ``clk``
behind its clock pin, and 0.515 to 0.534 ns and 0.233 to 0.247 ns of ``ring_clk``.

The pass-through is the step in the late arrival from one copy's clock pin to its west neighbour's,
the copy's inverter chain with the wire across the channel:

=============================== =============== =============== =============== ===============
step                            ``clk`` slow    ``clk`` fast    ``ring_clk``    ``ring_clk``
                                                                slow            fast
=============================== =============== =============== =============== ===============
band 3 to band 2                0.328 ns        0.139 ns        0.325 ns        0.148 ns
band 2 to band 1                0.303 ns        0.131 ns        0.306 ns        0.135 ns
band 1 to band 0                0.303 ns        0.131 ns        0.306 ns        0.135 ns
=============================== =============== =============== =============== ===============

The partition's budgets allow 0.5 ns a copy at the slow corner.

The port registers are the registers that take the block's inputs or drive its outputs. All of them
stand in the top, except the first flops of the scan chains, which are band 0's, since ``scan_in``
crosses all four copies on their feedthrough lanes before it enters a chain.

======================================= ======== ================================ ================================
port registers                          count    slow: min to max (spread), ns    fast: min to max (spread), ns
======================================= ======== ================================ ================================
``adc_s0``, ``adc_s1`` capture          24       1.743 to 1.788 (0.045)           0.721 to 0.741 (0.020)
``out_*`` stream                        31       1.759 to 1.790 (0.031)           0.722 to 0.741 (0.019)
``launch_strobe``                       4        1.749 to 1.749 (0.001)           0.724 to 0.725 (0.001)
``scan_out``, chains 0 to 6             7        1.746 to 1.773 (0.027)           0.704 to 0.726 (0.022)
all of the top's on ``clk``             66       1.743 to 1.790 (0.047)           0.704 to 0.741 (0.037)
``ring_in``                             8        0.987 to 0.997 (0.010)           0.400 to 0.404 (0.004)
``ring_out``                            8        0.990 to 0.998 (0.008)           0.406 to 0.410 (0.003)
``scan_out``, chain 7                   1        0.998                            0.410
all of the top's on ``ring_clk``        17       0.987 to 0.998 (0.011)           0.400 to 0.410 (0.010)
``scan_in``, band 0, chains 0 to 6      7        2.416 to 2.438 (0.023)           1.020 to 1.036 (0.016)
``scan_in``, band 0, chain 7            1        1.774                            0.774
======================================= ======== ================================ ================================

Port timing
-----------

The block is closed against these external delays. Each counts from the mean clock arrival at the
block's registers, which the constraints take from the built tree. In the constraints of the hand-off
that arrival is the clock pin of one register near the mean, named with ``-reference_pin``.

================================ ========================= ==========================
ports                            functional mode           scan shift
================================ ========================= ==========================
``adc_s0``, ``adc_s1``           input 3.5 ns              input 10 ns
``out_*``                        output 3.9 ns             output 10 ns
``launch_strobe``                output 4.3 ns             output 10 ns
``ring_in``, ``ring_out``        16 ns on ``ring_clk``     16 ns on ``ring_clk``
``scan_in``, ``scan_out``        4.0 ns                    10 ns
================================ ========================= ==========================

In functional mode the scan ports take half the period (4.35 ns in the 115 MHz grade), and ``scan_in``
gets two cycles, because the chains' inputs cross all four copies before band 0 takes them and no scan
flop takes its scan input while ``scan_en`` is 0.

Every input is assumed to be driven by a ``sg13g2_buf_4``, and every output to see 15 fF, except
``launch_strobe``, which sees 60 fF (an output pad's input and its route).

The whole block can be timed flat with ``make flat-timing``. It links the top's final netlist with the
partition's netlist under ``u_band0`` to ``u_band3``, reads the top's parasitics and the partition's
once for each copy, and times both modes at the slow, typical and fast corners, one corner a session,
with the top's constraints. It reports every bus between the levels and the clock arrivals above, and
fails on negative slack or missing parasitics. To time the hand-off files instead of the build, give
their paths:

.. code-block:: sh

   make flat-timing TOP_NETLIST=$PWD/build/handoff/netlist/das_top.v \
       BAND_NETLIST=$PWD/build/handoff/netlist/das_band.v \
       TOP_PARASITICS=$PWD/build/handoff/spef/das_top BAND_PARASITICS=$PWD/build/handoff/spef/das_band

In run ``release_13`` the flat timing met setup by 0.026 ns and hold by 0.049 ns. The setup path lies
inside band 3's CORDIC (``u_cordic.work[1][31]`` to ``u_cordic.work[1][39]``, ``func`` at the slow
corner), the partition's own worst path, which its sign-off reads at 0.027 ns. The hold path lies
inside band 3, from the phase unit's ``u_phase.diff_bin[3]`` to an SRAM's address input at the fast
corner. The partition's own sign-off reads 0.046 ns of hold at its ``lch_e`` input against the port
budget, where the flat run times the real ``lch`` bus with 0.338 ns.

Hold at the outputs needs care, because the output budgets count from the mean clock arrival at the
block's registers. Flat, the copies' registers pull that mean later than the top's own registers, which
are all that the top's constraints see. The top's tree stage therefore repairs hold at every output
against a reference 0.2 ns later than its own mean. The first layout of release 1.1, built without that
margin, read 0.000 ns of hold at ``ring_out`` and ``scan_out[7]`` at the fast corner.

Power
-----

The block has one supply, ``VDD`` and ``VSS``, on TopMetal2 straps that carry power only and run the
whole length of the strip. Each net has 24 straps, 12 um wide at a pitch of 40 um, and the two nets
alternate every 20 um (``VSS`` centred at y = 13.78 + 40 n um, ``VDD`` at 33.78 + 40 n um). The straps
land on every copy's TopMetal1 straps, which are the partition's supply pins, and on the top's own grid.
Each strap is a pin over its last 10 um at both ends of the strip, at x = 0 to 10 um and x = 4876.40
to 4886.40 um (run ``release_13``).

Static drop
~~~~~~~~~~~

The static drop limit of 3% per rail is shared between the levels, since their drops add: 1.5% inside a
partition and 1.5% in the top's grid. The chip must feed every strap at both ends, as sign-off judged
the block. Release 2.0's block in release 2.3 (runs ``release_13`` and ``ir_glitch_8``):

=============================== ==================================== ====================================
feed                            top's grid, worst rail (limit 1.5%)  partition (limit 1.5%)
=============================== ==================================== ====================================
both ends of every strap        0.320% ``VDD``, 0.316% ``VSS``,      0.087% (``release_13``)
                                3.8 mV at band 2 (``release_13``)
east ends only                  1.002% ``VDD``, 1.011% ``VSS``,      as above
                                12.1 mV at band 0 (``ir_glitch_8``)
both ends, copies at 33.756 mW  0.405% ``VDD``, 0.400% ``VSS``       not run
(worst copy with delays)        (``ir_glitch_8``)
east ends only, copies at       1.272% ``VDD``, 1.284% ``VSS``,      not run
33.756 mW                       15.4 mV at band 0 (``ir_glitch_8``)
=============================== ==================================== ====================================

The east-end figures come from sign-off's own IR check (``--only ir``) on the top's final layout, equal
byte for byte to ``release_13``'s, from a copy of the top's configuration whose ``power.sources`` name the
middle of each of the 24 east pins of each net, with nothing else changed (``make probe-ir`` runs it
again). At sign-off's power the east feed stays inside the top's share by 0.49 points, but with glitch
power (below) by only 0.22 points, so the chip must feed both ends. With the east feed the drop in the top's grid is worst at
band 0, the copy farthest from it. In release 1.2's layouts at 115 MHz the same four figures were
0.292%, 0.928%, 0.389% and 1.243% (run ``ir_glitch_3``).

Power per copy
~~~~~~~~~~~~~~

Sign-off counts every copy at band 0's figure: 26.460 mW for the partition in its workload and 118.10
mW for the block in the top's (typical corner, run ``release_13``; release 1.3 at 115 MHz: 24.480 and
108.959 mW). Both are zero-delay estimates without glitch power. Sign-off's power check also counts each
register's clock pin about twice, because it adds the Liberty's default clock group to the one that
matches (runs ``clock_pins_1`` to ``clock_pins_5``). A copy's registers draw 8.8 mW in the project's power
session over the whole run without delays against 12.6 mW in sign-off's, so its figures, and the drops
above, carry that much margin.

Glitches add to that. Simulated with typical cell and wire delays at 8.000 ns over the whole workload run,
band 0 draws 8.868 mW more than without them, which puts a copy at about 35.33 mW. Bands 1 to 3 draw
8.87 to 9.05 mW more, and the top's own logic 0.57 mW more (run ``power_release_13``). The block then
needs about 154 mW (118.10 + 35.80 for the four copies + 0.57). The project's power session, which counts
each clock pin once, gives 138.39 mW for the block with delays over the whole run and 147.59 mW on the
steady window. Counted the same way as band 0, bands 1 to 3 come to 35.33 to 35.51 mW. With every copy
at 35.51 mW the top's grid drops 0.426% fed at both ends and 1.350% from the east end alone (``VSS``,
16.2 mV at band 0, run ``ir_glitch_8``). The partition's own drop was not run at that power.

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
GDS or DEF is not the one that its sign-off read. In run ``release_13`` it wrote 46 files, the 23 below
for release 2.0's block and the same 23 with the derivative's level names (section Long-range
derivative), with all four levels' sign-off verdicts in the manifest.

=================================================== ===============================================================
file                                                content and source
=================================================== ===============================================================
``gds/das_band.gds``                                the partition with the kit's cell and SRAM layouts, as sign-off
                                                    read it
``gds/das_top.gds``                                 the top with its own cells and SRAMs, and the four copies as
                                                    references to ``das_band``, which has no layout in this file
``gds/das_top_assembled.gds``                       the two files above read into one, with every cell holding its
                                                    layout (344 cells under ``das_top`` in ``release_13``).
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
