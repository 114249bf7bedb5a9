Integration notes
=================

``das_top`` is delivered as one hard block: a strip about five times as long as it is high, with four
copies of the hardened partition ``das_band`` in a row, band 0 farthest west, and the top's own logic
and SRAMs at the east end. Every signal pin is on the east edge, facing the converter interface and the
packet engine. This note gives what the chip needs around the block. The ports, the ring protocol and
the behaviour of each reset are in *DAS demodulator core interface*, and the buses between the levels
in *DAS demodulator core bus plan*.

The figures below come from the release run of release 1.1 (``release_3``, commit b719090): ``make
signoff SIGNOFF_FLAGS=--release`` and ``make handoff`` from a clean checkout. The timing figures are from
its flat run (``make flat-timing`` on the final netlists and the parasitics that sign-off extracted),
the drop figures from its sign-off of both levels and from IR runs of the top with another feed or power
(runs ``ir_east_2`` and ``ir_glitch_1``). The power per copy, glitch power and density come from the runs
that the sections below name.

Outline
-------

The block is 4885.44 um wide and 975.24 um high (5.009:1, 4.764 mm2). Its origin is the lower left
corner of the outline, at (0, 0), and the abstract has no ``ORIGIN`` offset. The block is placed in
orientation R0, with its pins facing east.

========================== ======================= =================================================
part                       x (um)                  content
========================== ======================= =================================================
west margin                0 to 43.20              ring and scan turn-back, ties of band 0's inputs
band 0 to band 3           43.20 + k x 994.56      one copy each, 975.36 x 967.68 um, with a channel
                                                   of 19.2 um east of each
top region                 4021.44 to 4880.64      the top's logic and its four SRAMs
east margin                4880.64 to 4885.44      signal pins
========================== ======================= =================================================

The abstract closes Metal1 to TopMetal2 over the whole outline, one obstruction a layer. The chip must
place nothing inside the outline and route nothing across it, on any layer. The signal pins are reached
from the east, and the supply straps end at both short edges, where the chip's supply ring meets them.

Pins
----

All 97 signal pins stand on the east edge in one stack, from y = 365.40 um to 607.32 um, at a pitch of
2.52 um. Each pin is a rectangle 0.72 um deep and 0.2 um high. The layers alternate, starting with
Metal3 at the southmost pin (``adc_s0[0]``), so every second pin is on Metal5 and each layer has a pin
every 5.04 um. Within a bus the bits rise from south to north, bit 0 first.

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

``clk`` (115 MHz, 40 ns in scan shift) and ``ring_clk`` (25 MHz) enter at the east edge and are
asynchronous to each other. The chip must treat them so in its constraints. The top's tree drives its
own registers and SRAMs and band 3's clock pins. Each copy passes both clocks west to the next through a
chain of four inverters, so band k is clocked (3 - k) pass-throughs after band 3.

The table gives the clock arrival at the register clock pins of each level, counted from the block's
clock pin, in mode ``func``. Each register's arrival is taken midway between its early and late
arrival, as the port budgets count it. The copies' own registers are spread over 0.121 ns (slow) and
0.085 ns (fast) of arrival, the top's over 0.082 ns and 0.028 ns. The flat run's figures at the typical
corner lie between the two.

========== ======================== ============================ ============================
clock      registers                slow, 1.08 V, 125 C (ns):    fast, 1.32 V, -40 C (ns):
                                    mean (min to max)            mean (min to max)
========== ======================== ============================ ============================
clk        top, 2632 flops          1.397 (1.353 to 1.435)       0.548 (0.533 to 0.560)
clk        top, 4 SRAMs (8 ports)   1.348 (1.324 to 1.373)       0.526 (0.521 to 0.532)
clk        band 3, 3169 flops       1.243 (1.185 to 1.306)       0.538 (0.513 to 0.598)
clk        band 2                   1.507 (1.449 to 1.570)       0.655 (0.630 to 0.714)
clk        band 1                   1.774 (1.716 to 1.837)       0.773 (0.748 to 0.833)
clk        band 0                   2.041 (1.983 to 2.104)       0.892 (0.866 to 0.951)
ring_clk   top, 487 flops           0.864 (0.842 to 0.878)       0.342 (0.327 to 0.354)
ring_clk   band 3, 219 flops        0.821 (0.814 to 0.827)       0.360 (0.356 to 0.365)
ring_clk   band 2                   1.102 (1.095 to 1.109)       0.485 (0.481 to 0.490)
ring_clk   band 1                   1.384 (1.377 to 1.391)       0.611 (0.607 to 0.616)
ring_clk   band 0                   1.667 (1.659 to 1.673)       0.737 (0.732 to 0.741)
========== ======================== ============================ ============================

At the slow corner band 3's registers are clocked 0.15 ns before the top's, and band 0's 0.64 ns after
them. Each copy's own tree takes 0.91 to 0.93 ns (slow) and 0.41 to 0.42 ns (fast) of ``clk`` behind its
clock pin, and 0.45 to 0.46 ns and 0.21 to 0.22 ns of ``ring_clk``.

The pass-through is the step in the late arrival from one copy's clock pin to its west neighbour's,
the copy's inverter chain with the wire across the channel:

=============================== =============== =============== =============== ===============
step                            ``clk`` slow    ``clk`` fast    ``ring_clk``    ``ring_clk``
                                                                slow            fast
=============================== =============== =============== =============== ===============
band 3 to band 2                0.300 ns        0.136 ns        0.307 ns        0.140 ns
band 2 to band 1                0.280 ns        0.124 ns        0.296 ns        0.132 ns
band 1 to band 0                0.280 ns        0.124 ns        0.296 ns        0.132 ns
=============================== =============== =============== =============== ===============

The partition's budgets allow 0.5 ns a copy at the slow corner.

The port registers are the registers that take the block's inputs or drive its outputs. All of them
stand in the top, except the first flops of the scan chains, which are band 0's, since ``scan_in``
crosses all four copies on their feedthrough lanes before it enters a chain.

======================================= ======== ================================ ================================
port registers                          count    slow: min to max (spread), ns    fast: min to max (spread), ns
======================================= ======== ================================ ================================
``adc_s0``, ``adc_s1`` capture          24       1.385 to 1.404 (0.019)           0.546 to 0.553 (0.007)
``out_*`` stream                        31       1.393 to 1.415 (0.023)           0.544 to 0.553 (0.009)
``launch_strobe``                       4        1.395 to 1.397 (0.003)           0.545 to 0.546 (0.001)
``scan_out``, chains 0 to 6             7        1.380 to 1.393 (0.012)           0.542 to 0.547 (0.005)
all of the top's on ``clk``             66       1.380 to 1.415 (0.035)           0.542 to 0.553 (0.011)
``ring_in``, ``ring_out``               16       0.843 to 0.867 (0.024)           0.328 to 0.349 (0.021)
all of the top's on ``ring_clk``        17       0.843 to 0.867 (0.024)           0.328 to 0.349 (0.021)
``scan_in``, band 0, chains 0 to 6      7        2.009 to 2.039 (0.031)           0.883 to 0.904 (0.021)
======================================= ======== ================================ ================================

Port timing
-----------

The block was closed against these external delays. Each counts from the mean clock arrival at the
block's registers, which the constraints take from the built tree. In the constraints of the hand-off
that arrival is the clock pin of one register near the mean, named with ``-reference_pin``.

================================ ========================= ==========================
ports                            functional mode           scan shift
================================ ========================= ==========================
``adc_s0``, ``adc_s1``           input 3.5 ns              input 10 ns
``out_*``                        output 3.9 ns             output 10 ns
``launch_strobe``                output 4.3 ns             output 10 ns
``ring_in``, ``ring_out``        16 ns on ``ring_clk``     16 ns on ``ring_clk``
``scan_in``, ``scan_out``        4.35 ns                   10 ns
================================ ========================= ==========================

In functional mode ``scan_in`` gets two cycles, because the chains' inputs cross all four copies
before band 0 takes them and no scan flop takes its scan input while ``scan_en`` is 0.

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

In the release run the flat timing met setup by 0.080 ns (inside a copy's CORDIC, ``func`` at the
slow corner) and hold by 0.063 ns (inside a copy, from its reference input register to an SRAM's data
input, at the fast corner). Both equal the partition's own sign-off figures.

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
Each strap is a pin over its last 10 um at both ends of the strip, at x = 0 to 10 um and x = 4875.44
to 4885.44 um.

The static drop limit of 3% per rail is shared between the levels, since their drops add: 1.5% inside a
partition and 1.5% in the top's grid. The chip must feed every strap at both ends, as sign-off judged
the block:

=============================== ==================================== ====================================
feed                            top's grid, worst rail (limit 1.5%)  partition (limit 1.5%)
=============================== ==================================== ====================================
both ends of every strap        0.361% ``VDD``, 0.355% ``VSS``,      0.079% ``VDD``, 0.111% ``VSS``
                                4.3 mV at band 2 (``release_3``)     (``release_3``)
east ends only                  1.122% ``VDD``, 1.130% ``VSS``,      as above
                                13.6 mV at band 0 (``ir_east_2``)
both ends, copies at 38.97 mW   0.474% ``VDD``, 0.466% ``VSS``       not run
(glitch power estimate)         (``ir_glitch_1``)
east ends only, copies at       1.480% ``VDD``, 1.491% ``VSS``,      not run
38.97 mW                        17.9 mV at band 0 (``ir_glitch_1``)
=============================== ==================================== ====================================

The east-end figure was measured with sign-off's own IR check (``--only ir``) on the top's final layout,
the same to the byte as the release run's, from a copy of the top's configuration whose
``power.sources`` name the middle of each of the 24 east pins of each net, with nothing else changed
(``make probe-ir`` runs it again). It
stays inside the top's share by 0.37 points at sign-off's power, but glitch power (below) takes that
margin, so the chip must feed both ends. Each copy draws 29.3 mW in the partition's workload and
the block 141.1 mW in the top's (typical corner), and with the east feed the drop in the top's grid is
worst at band 0, the copy farthest from it.

Sign-off counts every copy at band 0's figure. Measured with each copy's own activity in the same
workload (run ``power_copies_1``), the copies draw 29.29, 29.41, 29.48 and 29.43 mW (bands 0 to 3), and
the block 141.5 mW. Both are zero-delay estimates without glitch power.

Glitches add to that. Simulated with typical cell and wire delays, a copy draws 9.7 mW more than without
them (run ``glitch_power_1``), so about 39 mW, and the top's own logic 0.6 mW more (run
``glitch_power_2``). The block then needs about 180 mW. With every copy at 38.97 mW, sign-off's IR check
reads 0.474% in the top's grid fed at both ends and 1.491% fed from the east end alone (run
``ir_glitch_1``), which leaves the east feed no margin. The chip must feed both ends of the strip.

Fill and density
----------------

The block carries no metal or active fill. Its abstract closes every layer that it uses over its whole
area, so the chip's fill must run on the merged GDS, where it sees the real shapes, to fill inside the
block. Measured with the kit's density rules (run ``density_1``), a copy of the partition reads 36.1%
Activ and 19.7% GatPoly, which pass, and 34.1% Metal1, 19.1% Metal2, 23.4% Metal3, 19.6% Metal4, 18.8%
Metal5, 5.8% TopMetal1 and 0% TopMetal2, each under its global minimum (35% on Metal1 to Metal5, 25% on
the top metals). Metal2 to Metal5 also fall under the 25% minimum in some 800 x 800 um windows (lowest
15.0%). TopMetal2 over the copies holds only the top's power straps. The top's own region and the
assembled block were not measured. Timing was signed off without fill, so the coupling of fill to the
routed nets is not in the figures.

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
copy clocks part of its registers through six clock gates (the CIC's comb storage and the compensation
filter's delay line and results), and ``scan_en`` holds every gate open, so shift reaches those
registers on every clock.

======= ============ ========== ============ ===========
chain   clock        each copy  top          whole chain
======= ============ ========== ============ ===========
0       ``clk``      453        376          2188
1       ``clk``      453        376          2188
2       ``clk``      453        377          2189
3       ``clk``      453        375          2187
4       ``clk``      452        376          2184
5       ``clk``      453        376          2188
6       ``clk``      452        376          2184
7       ``ring_clk`` 219        487          1363
======= ============ ========== ============ ===========

A full load therefore takes 2189 shift cycles. The lengths come from the floorplan check and the scan
shift simulation (``make scan-shift``) of the release run, which shifted a 96-bit pattern through
every chain of the final netlists.

Views
-----

``make handoff`` writes the views into ``build/handoff/`` from the databases of the last sign-off run,
and lists every file in ``MANIFEST`` with a checksum, its source and the commit. It stops if a level's
GDS or DEF is not the one that its sign-off read. In the release run it wrote the 23 files below, with
both levels' sign-off verdicts in the manifest.

=================================================== ===============================================================
file                                                content and source
=================================================== ===============================================================
``gds/das_band.gds``                                the partition with the kit's cell and SRAM layouts, as sign-off
                                                    read it
``gds/das_top.gds``                                 the top with its own cells and SRAMs, and the four copies as
                                                    references to ``das_band``, which has no layout in this file
``gds/das_top_assembled.gds``                       the two files above read into one, with every cell holding its
                                                    layout (344 cells under ``das_top`` in ``release_3``).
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
                                                    was not measured again in release 1.1.
=================================================== ===============================================================
