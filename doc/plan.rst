DAS demodulator core specification
==================================

The core turns the sample stream of a fiber-optic distributed acoustic sensing (DAS) interrogator into an
unwrapped optical phase for every range bin of the fiber. The interrogator launches four staggered pulses
per shot, each on its own frequency band. Each band is demodulated in its own copy of one hardened
partition (``das_band``), and the top (``das_top``) joins the four results into one stream in which every
bin carries a phase that stays continuous from band to band.

The block runs at 125 MHz (``clk``, 8.000 ns) in IHP SG13G2 and takes two 12-bit ADC samples per clock
(250 MS/s). Release 1.3 is the same block at 115 MHz (section Speed grades). Each band decimates by 8,
which gives one bin per 4 clocks per band. With four bands the output stream carries one bin per clock.
The block covers 2,048 range bins a band. A derivative of it covers 4,096 (``das_top_4k`` with
``das_band_4k``) and is built from the same sources (section Products). The customer's requirements
stand above this document, and the names here follow the architecture plan.

.. contents::
   :local:
   :depth: 1

Structure
---------

.. code-block:: text

   west                                                                        east
   +------+--------+---+--------+---+--------+---+--------+---+------------+------+
   | turn | band 0 |   | band 1 |   | band 2 |   | band 3 |   |   top      | pins |
   | back | u_band0|   | u_band1|   | u_band2|   | u_band3|   |  logic and |      |
   |      |        |   |        |   |        |   |        |   |  U store   |      |
   +------+--------+---+--------+---+--------+---+--------+---+------------+------+
            <------------ smp, lch, ref, ringft, scanft, clocks (westward)
            ------------> res, ring, scan (eastward)

Every copy is identical. Westward buses leave the top on lanes, and every copy takes lane 0 and shifts
the other lanes down by one on its west side. Eastward result lanes work the other way: a copy drives lane
0 and shifts what comes from the west up by one. No copy knows its index. At band 3's east edge, top lane
``m`` belongs to band ``3 - m``.

``das_band`` units, in data order:

============= ==============================
unit          function
============= ==============================
band_in       east-edge input registers for
              the sample bus, the band's
              launch lane and reference
              lane, and the alignment delay
band_nco_mix  phase accumulator, sine and
              cosine lookup, four real-by-
              complex products
band_cic      fifth-order CIC decimator, R =
              8, two samples in per clock
band_comp_fir symmetric compensation FIR
              with ``COMP_TAPS`` taps at the
              decimated rate
band_cordic   vectoring CORDIC, I/Q to a
              16-bit phase
band_phase    SRAM schedule, previous-shot
              and reference phase, ``dphi``
              and ``xphi``, flags
band_realign  shot timing, decimation phase,
              bin numbering, shot
              announcement
band_out      result register and result
              lane rotation
band_ring     ring node, configuration
              registers and their crossing
              into ``clk``
============= ==============================

``das_top`` units:

========== ==============================
unit       function
========== ==============================
top_front  ADC capture register, sample
           launch register, launch strobe
           generator and the
           configuration check
top_merge  result lane registers at the
           west edge and per-lane bin
           counters
top_loop   cross-band phase continuity
           loop, U store, offset
           estimators, reference lanes
top_stream interleaving of the four lanes
           into one stream, output
           registers
top_ring   ring entry and exit registers,
           the top's ring node, the band
           shadows and their copies at
           each band's commit
========== ==============================

Size
~~~~

Cells are counted as the sign-off command counts logic cells: every standard cell of the synthesized
netlist except buffers and ties, with SRAMs and copies aside. The first synthesis came to 23,483 logic
cells in the partition and 11,311 in the top, against the estimates of 17,000 and 13,000. Release 1.0
has 23,078 and 14,088. Release 1.1 brings the partition to 20,181 and leaves the top as it was. Release
1.2 puts the register banks that load on few clocks behind clock gates, which replace their load-enable
multiplexers, and gives the CIC a binomial first stage that halves its integrators. Most of the gated
banks are in the top, which falls from 14,088 to 11,713 logic cells, while the partition moves from
20,181 to 19,979. Release 2.0, synthesized and laid out anew at 8.000 ns, has 20,114 and 11,687 (run
``release_9``):

================================= ============== ============= ============= =============
figure                            estimate       release 1.1   release 1.2   release 2.0
================================= ============== ============= ============= =============
partition, logic cells            17,000         20,181        19,979        20,114
top's own logic, logic cells      13,000         14,088        11,713        11,687
unique logic cells                30,000         34,269        31,692        31,801
placed cells, whole block         81,000         119,514       115,550       118,921
================================= ============== ============= ============= =============

Placed cells are the components of the final DEF without fill cells and SRAMs. They include scan, the
clock tree, repair buffers, ties and diodes, and from release 2.0 the spare clusters and their ties. A
copy places 25,323 cells and the top 18,222 in release 1.1 (run ``release_3``), 25,051 and 15,346 in
release 1.2 (run ``release_5``), and 25,798 and 15,729 in release 2.0 (run ``release_9``), of which 580
and 400 are spares and their ties.

Release 1.1 folds the CORDIC to the bin rate. It then puts the CIC's comb storage behind three clock
gates in place of a load enable on every bit, and restarts the compensation filter by a mask of valid
taps instead of zeroing its delay line, with the filter's result registers behind clock gates too. The
partition's logic cells per unit in release 1.0, at the first synthesis after the fold (commit 873cdc9),
in release 1.1 and in release 1.2, with all cells of releases 1.1 and 1.2 beside them:

============= ======= ======= ======= =========== ======= ===========
unit          1.0     CORDIC  1.1     1.1, all    1.2     1.2, all
                      folded          cells               cells
============= ======= ======= ======= =========== ======= ===========
band_cic      5,997   6,067   5,101   5,135       5,009   5,040
band_comp_fir 5,012   5,073   4,466   4,547       4,542   4,606
band_nco_mix  4,075   4,094   4,069   4,355       4,094   4,351
band_cordic   5,323   3,864   3,862   3,961       3,993   4,080
band_ring     1,137   1,147   1,146   1,254       914     975
band_realign  581     558     581     595         453     469
band_phase    546     544     539     629         562     652
band_out      312     314     322     326         309     319
band_in       69      69      69      69          69      69
glue, resets  26      27      26      266         34      279
total         23,078  21,757  20,181  21,137      19,979  20,840
============= ======= ======= ======= =========== ======= ===========

In release 1.2 the units whose banks went behind clock gates lose their load-enable multiplexers, most
visibly ``band_ring`` (232 fewer logic cells) and ``band_realign`` (128 fewer), while ``band_cordic``
grows by 131 with its sign look-ahead. ``band_cic`` loses 92: its binomial first stage adds six-term
sums of 12-bit samples, and the integrators keep one adder and one register of 27 bits where they had
two (150 fewer registers). The 1.2 columns are release run ``release_5``'s synthesis
(``tests/count_cells.py``).

Synthesis optimizes across unit borders, so a unit that a change does not touch moves by up to about 100
cells from one synthesis to the next (the filter by 73 and the CORDIC by 94 with the CIC's change).

The partition still misses its estimate with the shortest compensation filter (15 taps). The CORDIC now
computes only bins, and what remains runs at the sample rate or holds storage. The mixer reads its table
four times and forms four products in every clock, and the CIC forms a six-term sum and five 27-bit
integrator sums in every clock. The combs, the filter's delay line and the pipeline registers hold what
the integer result and the cycle timing need. The filter already shares each constant multiplier between
I and Q, and a trial that folded it onto four multipliers came out larger (run records ``fir_fold_trial``
and ``area_1``). The four data path units take 17,500 logic cells in release 1.1 and 17,600 in
release 1.2, 87% and 88% of the partition.

The top was under its estimate in the first synthesis. The loop's own-step correction and the stagger
weights then added about 2,800 logic cells, 800 in ``top_front`` and 1,900 in ``top_loop``. Release 1.2
takes 2,375 out again, most of them load-enable multiplexers that the clock gates replace: 1,156 in
``top_front``, 740 in ``top_ring`` and 225 in ``top_stream``.

============= ======= ======= ======= ======= =====================================================
unit          1.1     1.1     1.2     1.2     reason
              cells   logic   cells   logic
============= ======= ======= ======= ======= =====================================================
top_front     6,296   6,057   5,014   4,901   configuration check in three stages over the four
                                              bands' bin timing and the running set, the stagger
                                              weights' divider, and the launch generator
top_loop      4,399   4,214   4,140   3,998   four lanes with prefetch and write registers, the U
                                              update and the offset estimators with the W[k] x
                                              dphi correction
top_ring      3,106   2,843   2,239   2,103   the top's registers, the band shadows and the commit
                                              crossing
top_stream    580     524     320     299     interleaving and output registers
top_merge     311     311     256     256     lane registers and bin counters
others        199     139     201     156     reset synchronizers and port logic
total         14,891  14,088  12,170  11,713
============= ======= ======= ======= ======= =====================================================

The derivative's first synthesis has 275 more cells in the partition than release 2.0's and 41 fewer
in the top, counted alike from the synthesis report (21,143 against 20,868 and 12,120 against 12,161,
run ``start_4k_1``). Most of the partition's are in the CORDIC, whose tag pipeline carries one more bin
bit, and the rest in the wider counters and tags of the realignment, the phase unit, the ring node and
the filters. The top's wider bins add 127 cells to the loop, the merge, the ring node and the stream, and
its front end came out 168 cells smaller. Logic cells as sign-off counts them come with the derivative's
sign-off.

Products
--------

Release 2.0 covers 2,048 range bins a band. The derivative covers 4,096, with deeper memories in a longer
strip of the same 5:1 shape. The function, the clocks, every latency in clocks and every budget are
release 2.0's, and only the bin count, the widths that follow from it, the memories, the start-up clears
and the outline differ:

============================== ====================================== ======================================
item                           release 2.0                            derivative
============================== ====================================== ======================================
levels                         ``das_top``, ``das_band``              ``das_top_4k``, ``das_band_4k``, with
                                                                      the copies named ``u_band0`` to
                                                                      ``u_band3`` as in release 2.0
range bins a band, N           2,048                                  4,096
fiber covered at 3.27 m a bin  about 6.7 km                           about 13.4 km
band store, four SRAMs a copy  ``sram_1p_512x32``                     ``sram_1p_1024x32``
                               (RM_IHPSG13_1P_512x32_c2_bm_bist,      (RM_IHPSG13_1P_1024x32_c2_bm_bist,
                               416.64 x 191.34 um)                    416.64 x 336.46 um)
U store, four SRAMs in the top ``sram_2p_512x16``                     ``sram_2p_1024x16``
                               (RM_IHPSG13_2P_512x16_c2_bm_bist,      (RM_IHPSG13_2P_1024x16_c2_bm_bist,
                               402.61 x 219.77 um)                    402.61 x 385.37 um)
bin number, ``BIN_W`` bits     11, bank ``b[10:9]``, word ``b[8:0]``  12, bank ``b[11:10]``, word ``b[9:0]``
``out_bin``, stream word       11 bits, 30 bits                       12 bits, 31 bits
``N_BINS`` and ``N_BINS_k``    12 bits, 1 to 2,048, reset 2,048       13 bits, 1 to 4,096, reset 4,096
``SHOT_PERIOD`` reset          2,064 (P = 8,256 clocks, 66.05 us)     4,112 (P = 16,448 clocks, 131.58 us)
last bin at the reset values   sample 16,439 of 16,512                sample 32,823 of 32,896
start-up clears, wait W        512 cycles, 528 cycles                 1,024 cycles, 1,040 cycles
first launch after ``rst_n``   edge 532 at the earliest               edge 1,044 at the earliest
partition die                  976.80 x 967.68 um, 0.945 mm2 (goal    1094.40 x 1096.20 um, 1.200 mm2 (goal
                               1.13 mm2)                              1.22 mm2)
strip                          4886.40 x 975.24 um, 5.010:1, 4.765    5505.60 x 1103.76 um, 4.988:1, 6.077
                               mm2 (goal 5.56 mm2)                    mm2 (goal 6.10 mm2)
power of the worst copy        33.76 mW on the steady window with     at most 36.5 mW on the steady window
                               delays (target 35.93 mW)               with delays
power of the block             147.45 mW on the steady window with    at most 160.0 mW on the steady window
                               delays (target 156.31 mW)              with delays
============================== ====================================== ======================================

The same table stands in *DAS demodulator core interface*, section Products, and the two are kept
equal. The first launch is counted in rising edges of ``clk`` after ``rst_n`` rises, for a set that the
core takes again during the wait (section Start-up). Release 2.0's power is measured (run
``power_2000``), and the derivative's figures are the targets derived below.

Each unit has one source. The bin width ``BIN_W`` is a parameter of every unit that holds a bin number or
an address, and ``das_pkg::bin_types #(BIN_W)`` sizes the types that carry a bin: the pair and
decimation tags and the band configuration. Bin b lies in bank ``b[BIN_W-1:BIN_W-2]`` at word
``b[BIN_W-3:0]`` of the band store and of the U store, so each bank holds N / 4 words. Each level sets
its own ``BIN_W``, so ``das_band_4k`` and ``das_top_4k`` are modules of their own, and the top
instantiates its copies with no parameter override. Clocks, modes, resets, port names, lanes and their
widths, ``COMP_TAPS`` = 15 and the eight scan chains are release 2.0's. The lanes carry no bin number, so
no partition port changes width, and both products are laid out and signed off against the same
constraints, port budgets, layers and grid.

Every rule of this specification holds for both products with the N and ``BIN_W`` of the table: the
configuration check with ``N_BINS`` up to N, the 12-clock distance, the last-bin rule, the flags, the
band SRAM schedule, the U store's slots, the stream's timing against the strobes and both latencies.
Beyond the widths, reset values and start-up times of the table, the products differ only in the first
launch after a release of ``rst_n`` (section Start-up). Given the same sets, their outputs are therefore
equal in every clock once each run is split at every release of ``rst_n`` and each part is aligned at its
first rise of ``launch_strobe[0]``, with ``out_bin`` zero-extended and the reset values that the ring
reads back taken from the table, with two exceptions that follow from the start-up. The top's slot
counter runs from the core's reset, so when the two first launches lie a distance apart that is not a
multiple of 4, a stream word leaves in the first slot of its lane under each product's own slot phase, up
to 3 clocks from the other product's word and within the stream's window against the strobes. The top's
STATUS bits for the clears and for a running set change at each product's own start-up times. A run that
relies on the reset set runs N bins a band, so it can only be checked against the model of its own
product.

Power targets
~~~~~~~~~~~~~

The derivative makes the same accesses as release 2.0, but an access of a 1,024-word macro takes about
38% more energy than one of a 512-word macro at the typical corner (single-port read 48.3 against 36.0
pJ, write 58.9 against 42.3 pJ, two-port read 26.5 against 19.6 pJ, write 32.9 against 23.5 pJ).
Release 2.0's SRAMs draw about 3.0 mW in a copy and 4.6 mW in the top at 125 MHz. That is release 1.1's
2.756 and 4.264 mW at 115 MHz on the steady window with delays (run ``power_breakdown_1``) scaled by
125/115, since the accesses have not changed since. The derivative's should therefore draw about 4.1 and
6.4 mW. The logic may draw at most 5% more than in release 2.0,
which on the steady window with delays gives

.. math::

   P_{copy} = (33.82 - 3.0) \times 1.05 + 4.1 = 36.46 \text{ mW}

.. math::

   P_{block} = (147.17 - 4 \times 3.0 - 4.6) \times 1.05 + 4 \times 4.1 + 6.4 = 159.90 \text{ mW}

and the targets of 36.5 mW for the worst copy and 160.0 mW for the block. The derivative's power record
gives the SRAM group on its own line against its prediction, since a miss there means the access energy
and not the logic.

Interfaces
----------

The ports of both levels, the lane formats, the ring's frames and registers, the output stream and
the behaviour of each reset alone are specified in *DAS demodulator core interface*. That document
also gives the outcome wherever two requests can meet on one address or resource.

Clocks, resets and modes
------------------------

======== ======== =========== ==============================
clock    period   modes       notes
======== ======== =========== ==============================
clk      8.000 ns func        core, 125 MHz at slow, 1.08 V,
                              125 C
clk      40 ns    shift       scan shift at 25 MHz
ring_clk 40 ns    func, shift ring, asynchronous to ``clk``
======== ======== =========== ==============================

Mode ``func`` holds ``scan_en`` and ``scan_mode`` at 0, and mode ``shift`` holds both at 1.

``clk`` and ``ring_clk`` enter the top at the east edge. The top's tree drives its own registers, its
SRAMs and band 3's clock pin, and is balanced to band 3's internal latency. Each copy passes both clocks
west through a dedicated buffer chain with delay d (at most 0.5 ns at the slow corner), so band k's clock
arrives (3 - k) d after band 3's. The ring and scan hops between copies run east, against the clock, so d
adds to their hold slack. Westward data starts in the top and crosses at least one copy. The eastward
result crossing loses up to 3 d of setup, and its budget carries that.

Each level synchronizes each reset in each domain with a ``lib_reset_sync`` (two stages, asserted
asynchronously, released on the second rising edge). In ``shift`` the synchronizers are bypassed by
``scan_mode``. The raw resets pass west through every copy beside the clocks.

Speed grades
~~~~~~~~~~~~

The block comes in two speed grades that differ only in the core clock and the converter they serve.
Release 1.3 (commit 7e987ec) is the 115 MHz grade and release 2.0 the 125 MHz grade. The function and
every count in clocks and samples are the same in both, so the registers and the firmware's sequences
carry over. What a count means in time and in fiber changes with the sample rate f_s.

A range bin is 8 samples, and the light travels the fiber out and back in that time, so a bin spans

.. math::

   \Delta z = \frac{8 \, c}{2 \, n_g \, f_s}

with c = 299,792,458 m/s and the fiber's group index n_g, taken as 1.468 (standard single-mode fiber near
1550 nm). At 230 MS/s a bin lasts 34.78 ns and spans 3.55 m, at 250 MS/s 32.00 ns and 3.27 m. A fiber
with another index scales both by 1.468 / n_g. The NCO word advances the phase by F per sample (section
Mixer), so an offset of f hertz takes F = f 2^32 / f_s, rounded to an integer. The word for a given
offset is therefore 230/250 = 0.92 times the 115 MHz grade's.

=================================== =========================== ===========================
figure                              115 MHz grade (release 1.3) 125 MHz grade (release 2.0)
=================================== =========================== ===========================
core clock at the slow corner       115 MHz, 8.695 ns           125 MHz, 8.000 ns
sample rate                         230 MS/s                    250 MS/s
one sample                          4.348 ns, 0.444 m of fiber  4.000 ns, 0.408 m of fiber
range bin (8 samples)               3.55 m                      3.27 m
fiber covered by 2,048 bins         about 7.3 km                about 6.7 km
NCO word per hertz of offset        2^32 / 230e6 = 18.674       2^32 / 250e6 = 17.180
NCO word for a 20 MHz offset        373,475,417                 343,597,384
shot at the reset ``SHOT_PERIOD``   8,256 clocks, 71.79 us      8,256 clocks, 66.05 us
range zero                          calibrated against the      calibrated again against
                                    230 MS/s converter          the 250 MS/s converter
=================================== =========================== ===========================

``RANGE_ZERO`` counts samples from the launch mark, and the converter's own pipeline latency lies inside
those samples. Range zero must therefore be calibrated again against the new converter. Neither release
1.3's value nor that value scaled by 250/230 places the bins right, and a firmware that kept 1.3's
constants would put every bin about 8% off in distance.

Clock gates
~~~~~~~~~~~

A register bank of 8 bits or more that loads on fewer than half the clocks of normal operation sits
behind ``lib_clock_gate``, the library's latch-based gate. Its enable is the bank's own load condition,
taken from registers or a short decode of them, and ``scan_en`` holds every gate open in ``shift``, so
each chain clocks every flop. In the partition these are the configuration captures of the ring crossing
and of the realignment, the realignment's wait and bin counters, the phase unit's clear counter,
reference registers and read data (one gate a bank), the CIC's comb storage, the filter's delay line,
pre-adds, products, results and tag stages, and the CORDIC's tag stages and phase register. In the top
they are the front end's configuration check, staged and active sets and strobe counters, the weight
divider, the merge's bin counters, the loop's per-lane prefetch, read, write and estimator registers,
the stream's buffers and the ring's commit captures. The CIC's integrators, the mixer, the CORDIC's work
registers and the port registers load in every clock and stay ungated.

A bank whose value matters only with a valid beat loads only with it. A tag stage, for example, loads
only when the stage before it holds a valid instant, since a tag changes only with its instant. The
ports show the same value in every clock as release 1.1.

Gates whose registers have a reset other than zero are also held open while the core reset is asserted.
The registers are cleared asynchronously either way, but a simulation whose reset is low from time 0
sees no reset edge, and only a clock edge then applies the reset to a register behind a closed gate.

The tree builder balances the gated branches with the free ones. Every gate's enable is timed at the
slow corner and has more than 3 ns of slack in both levels (``final_gates_slow.txt`` of each layout).

Data path arithmetic
--------------------

All arithmetic is two's complement. ``>>>`` is an arithmetic shift right, which rounds toward minus
infinity. Wrapping to n bits means reducing modulo 2^n. The Python model in ``model/`` follows this
section bit for bit, and the generated tables come from the same script (``model/gen_tables.py``).

Sample numbering
~~~~~~~~~~~~~~~~

Sample 0 of a band's shot is ``adc_s0`` of the pair captured at the first rising edge of ``clk`` after
that band's ``launch_strobe`` bit rises, and sample 1 is ``adc_s1`` of the same pair. Sample t of the shot
is the t-th sample after it. The band sees the same pair in its input register in the same cycle as its
launch mark.

Mixer
~~~~~

The phase accumulator holds 32 bits. Sample t of a shot is mixed at phase ``theta(t) = t * F`` wrapped to
32 bits, where ``F`` is the band's NCO frequency word, so the accumulator restarts at 0 with every launch
mark. The lookup takes ``idx = theta[31:22]``, quadrant ``q = idx[9:8]`` and ``a = idx[7:0]`` from a
quarter-wave table of 256 entries:

.. math::

   T[a] = \lfloor 2047 \sin(2\pi (a + 0.5) / 1024) + 0.5 \rfloor

= ========= ==============================
q sin       cos
= ========= ==============================
0 T[a]      T[255-a]
1 T[255-a]  -T[a]
2 -T[a]     -T[255-a]
3 -T[255-a] T[a]
= ========= ==============================

For a sample ``x`` (12 bits) the mixer gives ``I = (x * cos) >>> 11`` and ``Q = (x * (-sin)) >>> 11``, each
12 bits.

CIC decimator
~~~~~~~~~~~~~

The response is that of five integrators at the sample rate and five combs (differential delay 1) at the
decimated rate, 27 bits wide and wrapping: ``((1 - z^-8) / (1 - z^-1))^5``. The CIC output is the fifth
comb's output ``>>> 9``, 18 bits. The gain is 8^5 = 2^15, so a full-scale 12-bit input comes out at about
2^17.

Since release 1.2 the response is split as ``(1 + z^-1)^5`` times ``((1 - z^-8) / (1 - z^-2))^5``. A first
stage forms the binomial sum (taps 1, 5, 10, 10, 5, 1, 17 bits) of the sample stream at one sample of each
pair, the one of the decimation grid's parity, from the pair and the last two and a half pairs. Five
integrators then add that one sample a clock, 27 bits wide and wrapping, and the five combs take their
differences over four pairs (eight samples). In modular arithmetic this gives the same word at every
instant as integrators that take both samples of a pair, with half their registers and adders. The
parity changes only at a restart, where the first stage's earlier samples count as zero. The combs' input
is held at zero between decimation instants, so that the first two combs, whose storage loads only at an
instant, do not follow the integrators in every clock.

Decimation instants fall on samples t with ``t = R + 7 + G + 8m``, where R is the band's range zero in
samples, ``G = 4 * (COMP_TAPS - 1)`` is the compensation filter's group delay in samples and m is an
integer. Shot periods are multiples of 4 clocks, so the instants stay on the same grid from shot to
shot.

Compensation FIR
~~~~~~~~~~~~~~~~

The FIR works on the decimated stream ``c[d]`` with ``COMP_TAPS`` symmetric 16-bit coefficients ``h[i]``
(``COMP_TAPS`` odd, 15 to 31, set to 15):

.. math::

   y[d] = \left( \sum_{i=0}^{N-1} h[i] \, c[d-i] + 2^{14} \right) \gg 15

The result is 20 bits. The coefficients are a least-squares fit of a zero-phase response, on a grid of
1/4096 cycle per output sample, to the inverse of the CIC's response from 0 to 0.125 and to zero from
0.25 to 0.5. The fit is unweighted, on the grid points from 0 to 0.125 and from 0.25 to 0.5 with both
ends included, against the CIC's response normalised to 1 at DC, (sin(pi f) / (8 sin(pi f / 8)))^5 with f
in cycles per output sample. The coefficients are scaled by 2^15 and rounded half up, and the centre tap is
adjusted so that they add up to exactly 2^15. With 15 taps, h[0] to h[7] are 493, 671, -496, -2295,
-1754, 3176, 10058 and 13062, and h[14 - i] = h[i]. The stopband term keeps the fit well posed, since the passband alone leaves
coefficients far beyond 2^16 in absolute sum. Their absolute sum stays below 2^16, so the output never overflows.
``model/gen_tables.py`` computes them and writes the package ``rtl/das_band/band_tables_pkg.sv``.

The filter serves I in the clock after the delay line moves and Q in the next, through one pipeline: the
pre-adds of symmetric taps, then partial sums of at most four constant products each (two groups of
four at 15 taps, one clock), then their total with the rounding constant. Since release 2.0 the groups
take four products each instead of six and two, so that both partial sums fit one clock at 8.000 ns. The
clocks from a decimated sample to its result are those of release 1.3.

Restart
~~~~~~~

A switch mark (below) restarts the filter chain. The integrators, combs and FIR delay line then behave as
if every sample before sample 0 of that shot had been 0. Between switch marks the chain runs without a
break across shots, so the history of an early bin reaches into the previous shot, mixed at that shot's
accumulator phase.

CORDIC
~~~~~~

The CORDIC turns the FIR outputs (I, Q) into a phase in turns (2^-16 turn per LSB):

1. If I < 0, take ``x = -I``, ``y = -Q``, ``z = 32768``, else ``x = I``, ``y = Q``, ``z = 0``.
   Then ``x`` and ``y`` are shifted left by 2 into 26-bit registers.
2. For i = 0 to 15: if ``y >= 0``, then ``x' = x + (y >>> i)``, ``y' = y - (x >>> i)``,
   ``z' = z + A[i]``, else ``x' = x - (y >>> i)``, ``y' = y + (x >>> i)``, ``z' = z - A[i]``, with
   ``A[i] = floor(65536 atan(2^-i) / (2 pi) + 0.5)`` and z wrapped to 16 bits.
3. The phase is the final z.

The magnitude (the final x) is not used.

The unit runs this arithmetic for bins only. A bin is folded and takes iteration 0 in the clock in which
it is captured. Iteration 0 then gives ``x = |I| + |Q|`` and ``y = |Q| - |I|`` (negated when the folded
``y`` is negative), which the unit forms directly from the input's signs. Two units then take alternate bins, and each runs two iterations a clock on its own
registers, 1 and 2 first and 13 and 14 last. The second iteration of a clock needs the sign of the
first one's ``y``, which is the last bit of that sum to settle. The unit finds it from the registered
operands instead, as ``y[23] ^ s[23] ^ c``, where ``s`` is the shifted ``x`` and ``c`` is the carry into
bit 23, a comparison of the low 23 bits of ``s`` with those of ``y`` (inverted when ``y`` is negative)
in a tree beside the first adders. The second adders then switch direction only once. Iteration 15 is
not built, since A[15] rounds to 0. The
phase register is written 8 clocks after the bin came. A unit computes only from the operands that it
captured with its bin, so a restart, or a later instant that comes while it works, changes nothing in
flight.

Every decimation instant, bin or not, passes through the unit on a chain of valid and tag registers, one
stage a clock, and leaves 8 clocks after it came. The phase unit needs the instants between bins,
because it takes the shot announcement from the instant before bin 0 and the enable change from the
first instant after a restart. The phase output is defined only with the valid beat of a bin, and with
any other beat it holds an older value.

Bins
~~~~

Bin b of a shot, for b from 0 to n_bins - 1, is the CORDIC phase of the FIR output at the decimation
instant ``t = R + 7 + G + 8b``. The band drops every later instant of the shot. With the CIC's delay of
17.5 samples, bin b is centred on sample R + 8b - 10.5, which the range-zero calibration absorbs.

Instant spacing
~~~~~~~~~~~~~~~

The folded CORDIC depends on two bounds, which hold in every configuration that the top accepts. The
filter passes each instant on after the same number of clocks, so the spacing that leaves the CIC is the
spacing that reaches the CORDIC.

Bins come at least 4 clocks apart, across a switch mark too. Between switch marks every instant lies on
one grid of 8 samples, which is 4 clocks. At a switch mark the old shot's last bin falls before the new
launch, by the last-bin rule of the configuration check. The new shot's bin 0 is sample R + 7 + G of its
shot, so it comes at least (7 + G) / 2 clocks after the launch. With 15 taps, G = 4 (COMP_TAPS - 1) = 56
samples, so bin 0 comes 63 samples, at least 31 clocks, after the launch. The CORDIC asserts this bound
in simulation.

Decimation instants come at least 2 clocks apart. At a switch mark the new grid can start one sample
after the old grid's last instant, in the next clock. The CIC then holds the second of the two instants
for one clock in its output register, because the filter takes a sample at most every other clock. The
held instant is the new grid's first and never a bin, since bin 0 follows more than 30 clocks later.

A shared unit that took every instant would therefore have to serve one in at most 2 clocks. A slower
one would make the instants after a close pair late, and one that needed 4 clocks would never catch up,
because the instants that follow keep coming every 4 clocks.

Band phase store
~~~~~~~~~~~~~~~~

Each band holds four single-port SRAMs of N / 4 words of 32 bits (section Products). Bin b lives in bank
``b[BIN_W-1:BIN_W-2]`` at word ``b[BIN_W-3:0]``, so bin 1,000, for example, is word 488 of bank 1 with
2,048 bins and word 1,000 of bank 0 with 4,096. A word holds the previous shot's phase in bits 31:16 and
the reference phase in bits 15:0. For bin b with phase ``phi`` the band reads the word, computes

* ``dphi = phi - prev`` wrapped to 16 bits, and
* ``xphi = phi - ref`` wrapped to 16 bits,

and writes ``phi`` into bits 31:16. A reference beat writes its phase into bits 15:0 of its bin.

Flags
~~~~~

A band's first shot after a switch mark is its switch shot.

* ``dok`` is 0 in the switch shot and in the shot after it, and 1 in every later shot. The shot after the
  switch shot reads its previous phases from the switch shot, whose first bins the restarted filters still
  distort (bins 0 to 10 with R = 0 and 15 taps), so its ``dphi`` is not trusted either.
* ``xok`` is 1 when a reference beat with ``first`` = 1 reached the band after its previous bin 0 was read
  and before this shot's bin 0 is read. It holds for the whole shot.

A result is live when ``dok`` and ``xok`` are both 1. Because each band's bin 0 follows its upstream
band's bin 0 by at least 12 clocks, and the next bin 0 of the same band follows by a whole shot period,
exactly one upstream shot falls in the window. A band whose upstream neighbour is disabled, or gave no live
result for bin 0, therefore shows ``xok`` = 0 (see the last step of the loop).

Continuity loop
~~~~~~~~~~~~~~~

The top keeps an unwrapped phase ``U(b)`` (16 bits) for every bin and an offset estimate ``off[k]`` for
every band, held as a 24-bit accumulator ``acc[k]`` with ``off[k] = acc[k][23:8]``. Band 0 is the phase
reference, so ``acc[0]`` stays 0. For each result of band k at bin b, in the order in which results reach
the top:

1. ``e = xphi - off[k]`` wrapped to 16 bits and read as signed.
2. ``U(b) = U(b) + e`` wrapped to 16 bits.
3. If ``k`` is not 0, the result is live and ``dphi`` read as signed lies in -16383 to 16383 (below a
   quarter turn), then ``acc[k] = acc[k] + s`` wrapped to 24 bits, with the learning step
   ``s = e - ((W[k] * dphi) >>> 8)`` wrapped to 16 bits and sign-extended.
4. The stream word carries band k, bin b and ``out_phase = {live, U(b)}``.
5. A reference beat for bin b with phase ``U(b)`` goes to band (k + 1) mod 4. On bin 0 it carries
   ``first`` = 1 when the result is live, and always when it goes to band 0.

Every band's reference store therefore holds for each bin the value of ``U(b)`` that the band read it
against, so ``xphi = phi - U(b)`` and the update leaves ``U(b) = phi - off[k]``. When the estimates have
settled, ``off[k]`` is band k's mean phase offset from band 0, and U runs on as one phase sampled four times
per shot. U is updated by every result, live or not, since the reference store and U stay equal bin for
bin. The flags decide only the offset estimate, the ``live`` bit and the ``first`` bit of the reference.

Step 5 keeps a broken chain from looking live. With band 1 disabled, band 2 gets no reference with
``first`` = 1, so it is not live and passes none on to band 3. Band 0 stays live and right, since its U is
its own phase. With band 3 disabled, band 0 gets no reference and no band is live. In both cases no offset
estimate moves.

Results reach the top in the order band 0, 1, 2, 3 for every bin within one shot cycle, and band 0 of the
next cycle follows band 3, so the model processes them shot cycle by shot cycle, band by band, bin by bin.
The offset accumulators and U are cleared by ``rst_n`` and kept across switch marks.

Own-step correction
~~~~~~~~~~~~~~~~~~~

Band k's cross-band step holds its offset from band k-1 plus the advance of the fiber's phase between the
two bands' bin 0. Over many shots that advance averages out only when the phase does not drift. A steady
drift (temperature moving the whole fiber slowly) leaves the same advance in every step, and an estimate
that learned it would make U step once per shot cycle instead of following the drift. The band's own step
``dphi`` spans exactly one shot period and holds no offset, so ``W[k] * dphi / 256`` estimates the advance
and step 3 learns the step without it.

``W[k]`` (k = 1 to 3) is band k-1's bin 0 to band k's bin 0 in 256ths of the shot period,

.. math::

   W_k = \min\left(255, \left\lfloor 256 \, (B_k - B_{k-1}) / P \right\rfloor\right)

taken from the accepted set. A legal set always gives 255 or less, since the other three distances take at
least 36 clocks of the period. Band k takes its new ``W[k]`` with its own switch shot. Since ``dok`` is 0 in
the switch shot and the next, every learning step uses the value of the set that its shot runs on. With the
reset values every distance is 12 clocks and every ``W[k]`` is 0, and the correction vanishes.

The correction holds for a drift of less than a quarter turn per shot period. Results whose own step is a
quarter turn or more are left out of the estimate, so between a quarter and half a turn per period the
estimates hold still. From half a turn on, the own step aliases and the correction is wrong. For a steady
drift of d LSB per period, each band's arithmetic leaves at most ``|d| / 256 + 1`` LSB (``W[k]`` rounds down
by less than one 256th, and the shift rounds toward minus infinity), and these add from band 1 to band k.
On top of that, the demodulated phases vary from bin to bin and from shot to shot, by a few hundred LSB
for the bench's tones in the first bins of a shot, and the estimate averages them over about 256 results.

The bench's drift run (a drift of 0.05 turn per period, 3,277 LSB, with W = 64, 76 and 51) checks against
the model that every settled estimate lies within 256 LSB (1/256 turn) of the estimate that the same tones
give on a static fiber. Without the correction band k's estimate would be off by the sum of the advances from
band 0 to band k, 819, 1,802 and 2,457 LSB there. A steady ramp of 0.6 turn per period, whose own step
reads -0.4 turn, holds every estimate still. The shots in which the rate changes can move the estimates,
because a band's own step then spans only part of the change, stays below a quarter turn and is learned.
A fiber at rest that starts to move at 0.3 or 0.6 turn per period, with W = 64, 76 and 51, moves the
estimates by about 1,100 to 1,600 LSB, as the specified arithmetic gives, and they then hold still.

Shot timing and configuration
-----------------------------

Launch generator
~~~~~~~~~~~~~~~~

The top's launch generator runs a shot counter over ``P = 4 * SHOT_PERIOD`` clocks. Band 0 launches at
count 0 and band k at count ``OFFSET[k]`` (k = 1 to 3). A launch raises ``launch_strobe[k]`` for
``STROBE_WIDTH`` clocks and sends a mark on band k's launch lane. The mark is a single-cycle pulse, or a
two-cycle pulse for a switch mark. It reaches the band's input register in the same cycle as the sample
pair that was captured at the first edge after the strobe rose.

The first launch of each band after the generator starts, and after each accepted configuration, is a
switch mark. The generator starts when ``RUN`` is 1, a configuration has been accepted and the start-up
clears are done. When ``RUN`` goes to 0, the current shot period ends and no further shot starts. The
shots of that period still run their bins and strobes into the next one, so the counter runs on through
one more period of the stopped set, without launches, and the running rules of the configuration check
hold until it ends.

Bin timing
~~~~~~~~~~

Band k's bin 0 leaves the band a fixed pipeline delay after decimation instant ``R + 7 + G``. In clocks
from the start of the shot counter this is

.. math::

   B_k = O_k + \lfloor (R_k + 7 + G) / 2 \rfloor + D

with ``O_0 = 0``, ``O_k = OFFSET[k]`` and D the same for every band. Bin b follows at ``B_k + 4b``.

Configuration check
~~~~~~~~~~~~~~~~~~~

The top checks the whole set at each commit. It sees the band registers through shadows that it keeps by
watching the ring frames that pass its node, and it judges each band's ``RANGE_ZERO`` and ``N_BINS`` as
that band last committed them: the top node copies a band's shadows when a COMMIT to the band passes it,
and a commit carries the copies that changed since the last one to the core, which keeps them. A band
register written without a COMMIT to its band is therefore neither checked nor run. A set is accepted
when all of these hold:

* every band has committed since the last ring reset (the request after a release of ``rst_n`` counts
  for every band), since the ring reset clears the top node's copies while the bands keep what they took,
* ``N_BINS`` is equal in the four bands and lies in 1 to N (section Products),
* every band's last bin falls before its next launch, ``R_k + 7 + G + 8 (N_BINS - 1) < 2P`` in samples,
  which also bounds range zero,
* every ``OFFSET[k]`` is below P,
* the distance between successive bands' bin 0 is at least 12 clocks, ``B_{k+1} - B_k >= 12`` for k = 0
  to 2, and across the wrap ``B_0 + P - B_3 >= 12``,
* ``STROBE_WIDTH`` lies in 1 to 255 and is below P,
* while shots are running, the new band 0's bin 0 follows the running band 3's by at least 12 clocks
  across the switch, ``B_0(new) + P(running) - B_3(running) >= 12``,
* while shots are running, every band's last running bin falls before its first new launch,
  ``R_k + 7 + G + 8 (N_BINS - 1) < 2 (P + O_k(new) - O_k)`` with R, N_BINS, P and O of the running set,
* while shots are running, every band's running strobe has fallen before its first new launch,
  ``STROBE_WIDTH < P + O_k(new) - O_k`` with the running set's width, P and O.

The last three rules also hold through the period after a stop (section Launch generator), with the set
that launched the last shots as the running set. A set that starts later in that period starts later
than these rules assume, so its launches stay clear of the last shots too, and once the period has ended
no bin or strobe of them is left.

A refused set sets ``REFUSED`` in the top's status, and the old configuration keeps running unchanged in
the top and in every band. An accepted set clears ``REFUSED`` and takes effect at the first shot start that
comes at least 64 clocks after the acceptance, with a switch mark to every band. Counted from the
``ring_clk`` edge that follows byte 6 of the COMMIT at the top node, the verdict comes about 9 clocks later,
and a set accepted while no shot runs and the clears are done starts 65 clocks after it is taken. A set
accepted while an earlier accepted set still waits for its shot start replaces it, and the earlier set
never runs.

Bands hold a committed configuration as pending. At each accepted set the top sends every band an accept,
and the band copies its pending set for its next switch mark. A band whose switch mark to the running set
has not yet come, because the top switched at a shot start and the band launches at its offset, gets a late
accept instead, and its copy waits until that mark has applied the set before. A band therefore applies at
each switch mark the band values of the set that the top accepted for that mark, and never runs a set that
the top refused. At a switch mark a band takes its NCO word, range zero, bin count and enable from the copy,
restarts the filter chain and sets its decimation phase from the mark.

The last-bin rule keeps a shot's bins clear of the next launch, so a switch never cuts a shot short. The
reset values pass the check in both products (section Products gives where the last bin falls with 15
taps). The check's sums are carried at widths that cannot wrap with 4,096 bins.

The 12-clock distance guarantees that a band's reference write for bin b lands in the next band's SRAM
before that band reads bin b, and that the top has written U(b) back before the next lane prefetches it.

Start-up
~~~~~~~~

SRAM contents are undefined at power-up, and an asynchronous ``rst_n`` can cut a write inside the macro's
hold window. After every release of ``rst_n`` each band clears its four SRAMs in parallel and the top
clears its U store through port B, one word a cycle, N / 4 cycles each. Meanwhile the result lanes are
idle and the launch generator waits. The top starts no shot until W = N / 4 + 16 cycles after its own
reset release (528 cycles with 2,048 bins, 1,040 with 4,096), which covers the bands' clears with margin
for a one-cycle difference in their reset release.

No ring node requests while its core is in reset. The core comes out of reset not ready, and becomes
ready once the node's ring side has seen it in reset with no request left standing, so a request made
before or during the reset is dropped whole. Each node then requests the ring's configuration once by
itself, as if a commit had been written, with the registers as they stand a few ``ring_clk`` cycles after
the release. The core therefore picks up what the host programmed before and during the reset, with or
without a COMMIT. The nodes request at about the same ``ring_clk`` edge, but a write passes band k's node
4 - k cycles before the top's, so the host writes no band register from the release until the top's busy
bit reads 0. The first set that a band takes after the release also becomes its set for the next
switch mark by itself, since the top's accept can reach the band before its own take.

The first launch after a release of ``rst_n`` therefore comes at the later of two clocks, the end of the
wait and the start of the accepted set. Counted in rising edges of ``clk`` after ``rst_n`` rises,
``launch_strobe[0]`` rises at edge W + 4 at the earliest: two edges in the reset synchronizer, W edges of
the wait, one at which the set is applied and one at which the strobe register loads. That is edge 532
with 2,048 bins and edge 1,044 with 4,096. A set that the core has taken again from the ring at least 64
clocks before the wait ends, such as one written before the reset, launches exactly there. A set that is
accepted later starts as any set does while no shot runs, at least 64 clocks after its acceptance
(section Configuration check), and its first launch follows its start.

The shift between the two products is therefore not one number. After a reset in mid-stream both take
the set again within their wait, and the derivative launches 512 clocks after release 2.0. In a run whose
first set is accepted late the shift is smaller or none: a set that starts at edge 870 launches there in
release 2.0 and at edge 1,044 in the derivative, and a set that starts after edge 1,044 launches at the
same edge in both.

Lanes and stores
----------------

Band SRAM schedule
~~~~~~~~~~~~~~~~~~

The band runs a fixed schedule in every 4-clock frame of its bin grid. Slot 0 reads bin b, and slot 2
writes bin b's new phase into bits 31:16 by bit mask. A reference beat writes bits 15:0 of its bin in slot
1 or 3, and one that arrives in slot 0 or 2 waits one cycle in a one-entry register. At most one reference
arrives per 4 clocks, so the register never overflows. When a read and a reference write of the same bin
fall in one frame, the read returns the old reference. The 12-clock rule keeps this case out of a legal
configuration.

U store
~~~~~~~

The top holds U in four two-port SRAMs of N / 4 words of 16 bits, bank ``b[BIN_W-1:BIN_W-2]``, word
``b[BIN_W-3:0]``, read on port A and written on port B. A free-running 2-bit slot counter gives lane m
one read slot and one write slot in every 4 clocks. A lane knows its bin sequence from the announcement:
bin 0 comes 6 clocks after it and every later bin 4 clocks after the one before. It reads U(b) in its
slot among the 4 edges that end 2 edges before bin b's beat reaches the lane register, so the value waits
in a per-lane prefetch register. Updated values wait in a per-lane write register until the lane's write
slot, and a prefetch of a bin with a write waiting in any lane takes the waiting value. The lane's bin
counter restarts at bin 0's beat, not at the announcement.

Latencies
---------

Latencies are counted in ``clk`` edges.

================ ====================================================================== ====== ==============================
path             edges                                                                  total  requirement
================ ====================================================================== ====== ==============================
sample broadcast top capture register (0), top launch register (1), input register of   2      at most 4
                 every copy (2)
reference loop   SRAM read in band k (0), read-data register (1), result register (2),  6 to 8 at most 10
                 top lane register (3), top update and reference register (4), input
                 register of band k+1 (5), SRAM write (6, or 7 after a slot wait, or 8
                 where band k+1's first instant of a shot restarts its slot count
                 during the wait)
================ ====================================================================== ====== ==============================

Feedthroughs inside a copy hold repeaters only. Registers stand only at the ends of a bus, so every
copy sees the same latency.

Live words only
---------------

CONTROL bit 1 of the top, ``LIVE_ONLY``, keeps stream words whose result is not live out of the stream
(*DAS demodulator core interface*, section Live words only). It is a top register like ``RUN`` and takes
the same way. The ring node keeps it beside ``RUN`` and reads it back at CONTROL bit 1. It is the top bit
of the commit register (194 bits, 198 in the derivative, whose four bin counts are one bit wider), so the
capture and the pending set carry it through the crossing with the rest of the set. The front end keeps
it in its staged set, loaded at a take, and in its active set, loaded at the apply, both behind the sets'
own clock gates. The stream gates each word's valid with the active
bit:

.. code-block:: systemverilog

   assign word_valid = (buffer_full[slot] | update_valid[slot]) & (word_live | ~live_only);

The output registers give 0 on every output when ``word_valid`` is 0, so a dropped word leaves nothing
behind, and a live word leaves in the same clock whatever the bit. The loop, the references, the lanes and
the strobes never see the bit. Six registers hold it:

====================== ============ ========== ====================================================
register               clock        reset      loads
====================== ============ ========== ====================================================
``live_only``          ``ring_clk`` 0          a write of CONTROL in the top's ring node
``commit[193]``        ``ring_clk`` 0          the node's request, at a write of COMMIT or after a core reset
``capture[193]``       ``clk``      none       the core's capture, like the rest of the capture
``pending[193]``       ``clk``      0          a capture that passes the hold test
``staged_live_only``   ``clk``      0          a take of the pending set by the configuration check
``live_only``          ``clk``      0          the apply, with the rest of the active set
====================== ============ ========== ====================================================

In the derivative the commit, capture and pending bit is bit 197.

Floorplan
---------

The die is a 5:1 strip, set by the package cavity, of 4886.40 x 975.24 um (5.010:1) for release 2.0's
block in release 2.3 (run ``release_13``). From west to east it holds a margin of 38.4 um for the ring and
scan turn-back and band 0's result ties, the four copies with channels of 19.2 um between them, a channel
of 19.2 um, the top's region of 854.4 um and all pins on the east edge, inside a margin of 4.8 um across and one row along.
Channels hold no cells. All copies sit in orientation R0, so every west in-lane faces its neighbour's
east out-lane at the same height. The floorplan check holds the placed top to 5:1 within 0.5%.

Utilization
~~~~~~~~~~~

Utilization is the flow's core utilization: the cell area of the netlist that enters the floorplan, as
synthesis left it, over the area of the free rows. Both levels are sized to 56%. The spare clusters,
the scan flop swap, the clock tree, repair and the diodes at the input pins add cells after that, so the
rows fill further. The spares are counted with these and not in the 56%, and the floorplan check does the
same, showing them beside it (section Spare cells):

======== ================ ================ ======== ========
level    core utilization with scan flops  placed   routed
======== ================ ================ ======== ========
das_band 56.4%            64.6%            69.9%    73.4%
das_top  56.3%            67.1%            72.8%    75.2%
======== ================ ================ ======== ========

The figures come from the floorplan, placement and final stages' logs (``Core utilization``, ``Placed:
cells`` and ``Final: cells``) of release 2.0's block in the release run of release 2.3
(``release_13``). The placed and routed figures include the spares. The top's region is rounded up to
ten sites (4.8 um), and rows narrower than 30 um that the SRAMs' halos leave east of them are removed,
so its figure comes out near 56% from either side.

Partition
~~~~~~~~~

The partition's core follows from its cells at the utilization target:

.. math::

   A_{core} = \frac{A_{cells}}{0.56} + 2 \, (2 w_{SRAM} + 2 h_x)(h_{SRAM} + h_y)

with the SRAM's 416.64 x 191.34 um (416.64 x 336.46 um in the derivative) and halos of 4.8 um across and
3.78 um along the rows. Its shape comes from the strip. With a core of ``n`` rows of 3.78 um, the core is
``A_core / (3.78 n)`` wide, rounded up to a site, and the die adds a margin of 4.8 um across and one row
along. The strip is then

.. math::

   W_{strip} = 2 m_x + w + 4 \, (W + c) + W_t, \qquad H_{strip} = H + 2 m

where ``W`` and ``H`` are the partition's die, ``m_x`` = 4.8 um and ``m`` = 3.78 um the top's margins, ``w``
= 38.4 um the west margin, ``c`` = 19.2 um the channel and ``W_t`` the top's region. The partition takes
the row count ``n`` that brings ``W_strip / H_strip`` nearest 5. One row more or less moves the ratio by
about 0.035, so the row grid alone leaves at most about 0.4% of error, inside the check's 0.5%.

At the synthesis of release 2.3 the cells take 335,711 um2 and the SRAMs with their halos 328,925 um2.
With 254 rows the core is 960.12 um high and 967.20 um wide, the die 976.80 x 967.68 um (0.945 mm2), and
with the top's region of 854.40 um the strip comes to 4886.40 x 975.24 um, 5.010:1 (run ``release_13``).
Release 2.0's die was 970.08 x 956.34 um (0.928 mm2) before the accepted-set registers came in.
Release 1.2's die was one site narrower, 969.60 x 956.34 um (0.927 mm2), release 1.1's 975.36 x 967.68
um (0.944 mm2) and release 1.0's 1020.96 x 997.92 um (1.019 mm2). The partition's floorplan reads the
top's netlist for that, so a change of the top's logic can move the partition's outline by a row.

Two SRAMs sit along the north edge in R0 with their pins facing south, and two along the south edge in MX
with their pins facing north, flush with the west and outer core edges. ``band_phase`` is placed between
the rows at the SRAM pins, and the data path units fill the east part. Every port sits in one stack at
mid height on both edges, alternating between Metal3 and Metal5 every 0.84 um, and every west pin takes
the height and layer of its east partner. The feedthrough corridor runs along that stack between the
SRAM rows and never over them, with two repeater stations (12 um wide, at a third and two thirds of the
SRAM span) kept free of cells until the clock tree. Signals route on Metal1 to Metal5. The grid has
Metal1 rails, Metal5 straps over the SRAMs' Metal4 supply pins and TopMetal1 straps, which are the
partition's supply pins.

Top
~~~

The top's four two-port SRAMs sit in north (R0) and south (MX) rows of two at the west side of its
region, with their pins facing the logic between them. The region holds the top's own cells at 56% and
its two SRAM rows with their halos over the copies' height, and is never narrower than two SRAMs side by
side (814.8 um with halos). In release 2.3 its 257,895 um2 of cells and the SRAM rows give
852.4 um over the copies' height of 967.68 um, which rounds up to 854.40 um (run ``release_13``). The two
SRAM rows (219.77 um high) leave 528.14 um between them for the logic, and the top's 97 signal pins
stand from y = 365.40 to 607.32 um on the east edge, within that band. The top routes signals up to
TopMetal1, and TopMetal2 carries only the supply straps, which land on every copy's TopMetal1 straps.

Derivative
~~~~~~~~~~

The derivative is laid out by the same scripts, which take each level's memories from the make rules,
and its outline follows from the same equations. In release 2.3 the partition's cells take 340,028 um2
and its SRAMs with their halos 573,563 um2. With 288 rows the core is 1088.64 um high and 1084.80 um
wide, and the die 1094.40 x 1096.20 um (1.200 mm2, goal 1.22 mm2). The top's 258,944 um2 of cells and its
SRAM rows give a region of 1003.20 um over the copies' height, and the strip comes to 5505.60 x 1103.76
um, 4.988:1 and 6.077 mm2 (goal 6.10 mm2). The floorplans put the core utilization at 56.9% in the
partition and 55.0% in the top (run ``release_13``).

Each copy keeps release 2.0's strips: two SRAMs side by side along the north edge in R0 and two along
the south edge in MX, with their pins facing the logic between them. The 336.46 um macros leave
415.72 um between the rows, against 577.44 um in release 2.0. That is still room for the pin stack
(about 237 um, *DAS demodulator core bus plan*, section Pins and layers), the feedthrough corridor at its
height and ``band_phase`` at the SRAM pins, but the data path units and the buses now share a narrower
band. In the top the two-port rows (385.37 um high) leave 325.46 um between them, and the top's 98 signal
pins stand within it, from y = 428.40 to 672.84 um.

Columns of macros do not fit. Four 336.46 um macros stacked take 1,345.84 um,
more than the copy's height of 1,096.20 um, and a 2 x 2 block at the west end is what the strips already
are, with the logic band between its rows. The strips also keep the corridor at the pin stack's height
clear of macros, so the feedthroughs still cross the copy in a straight line on Metal3 and Metal5 with
their two repeater stations, and every bank's read-data register still sits at its macro's pins, which
the read timing below relies on.

Spare cells
~~~~~~~~~~~

Both levels carry spare cells, so that a late change can be made in metal and vias alone. They sit in
clusters of fourteen cells, each with its inputs tied:

============================== ====== ================================================
cell                           count  use in a change
============================== ====== ================================================
``sg13g2_sdfrbp_1``            2      a new register bit, with reset and scan
``sg13g2_mux2_1``              2      a load enable for each flip-flop of the cluster
``sg13g2_nand2_1``             2      decoding and gating
``sg13g2_nor2_1``              2      decoding and gating
``sg13g2_inv_1``               2      polarity
``sg13g2_a21oi_1``             1      an AND term merged into an existing OR
``sg13g2_o21ai_1``             1      an OR term merged into an existing AND
``sg13g2_xor2_1``              1      a parity or compare bit
``sg13g2_buf_2``               1      a repeater or a hold delay on a new net
============================== ====== ================================================

The cluster has two multiplexers rather than one, because a new register bit usually needs a load enable
and both flip-flops of a cluster should be usable without taking a second cluster. The flip-flop is the
scan flop with both outputs, so a change can take either polarity without an inverter.

Every logic cell should lie within 150 um (Manhattan) of a whole cluster, each of its fourteen cells
included, so that a new gate or register never needs a long wire. The floorplan stage places the
clusters as fixed cells on a grid before any standard cell is placed (``flow/common/spare.tcl``, sourced at
the end of each level's floorplan). Placement then works around them, so the dense corners get their
spares like any other part of the rows.

A cluster and its six ties (33 inputs held low share five tie-low cells, the two resets one tie-high
cell) take 79.2 um of row. They are packed into one block of two to eight rows. Five rows give the
smallest radius r, the distance from the block's centre to the farthest cell centre: each flip-flop
takes a row of its own, the block is 18.24 x 18.90 um and r = 14.76 um. Four rows (20.16 x 15.12 um)
come to 14.79 um and three rows (27.36 x 11.34 um) to 16.74 um. On a checkerboard grid of pitch ``p``
(points ``p`` apart in x and y, every other one taken) every point of the plane lies within ``p`` of a
grid point, Manhattan. A block sits on the rows within half a row and half a site (2.1 um) of its point,
so every row point is within ``p + r + 2.1`` um of its whole cluster. The script allows a full row
(3.78 um) for that and for 1 um of its own sampling of the rows:

.. math::

   p = \lfloor 150 - r - 3.78 \rfloor = 131 \text{ um}

A grid point serves a square of ``2 p^2`` = 34,322 um2 turned by 45 degrees. The grid starts half a pitch
inside the core's south-east corner, where the rows are densest, and a point counts if a row lies
within a pitch of it. The count therefore follows from the area that the rows span:

======== ======================= =========== ========= ============= ====== ===== ================
level    area the rows span      area / 2p^2 points    clusters      spares ties  spares over
                                                                                  logic cells
======== ======================= =========== ========= ============= ====== ===== ================
das_band core, 960.48 x 948.78   26.6        31        29            406    174   2.0% of 20,114
das_top  region, 830.40 x 956.34 23.1        23        20            280    120   2.4% of 11,687
======== ======================= =========== ========= ============= ====== ===== ================

The figures are those of release 2.0's floorplans (run ``release_9``). Points on the edges of the area
add a few more than the quotient. Logic cells are counted as sign-off counts them, at synthesis.

Keep-outs are handled through the rows. SRAM halos hold no rows, and the channels and the partition's
two repeater stations are placement blockages, so a block is only placed where all of its rows are free
over its whole width. A grid point that falls on an SRAM or a blockage takes the nearest place where a
block fits, in whichever shape brings the whole cluster nearest. Points are filled nearest first, and a
point whose block would bring no row point within reach that the blocks before it left out stays empty
(two points in the partition and three in the top in run ``release_9``). The script then samples the
middle line of every row every 2 um, on which every logic cell's centre lies, and gives any point still
beyond 149 um a cluster of its own. The current outlines need none. In the top only the rows of the
region that holds the top's logic count, because the west margin keeps nothing but the ties of band 0's
unused inputs.

The largest reach is measured by ``make spare-reach`` (``tests/spare_reach.py``) on the final DEFs, at
143.8 um in the partition and 145.7 um in the top in run ``release_9``.

Spares are named ``spare_cNN_KIND`` (``spare_c07_flop1``, ``spare_c07_mux0``), from south-west to
north-east, their ties ``spare_cNN_tieK`` and the tie nets ``spare_cNN_constantK``. Every input is tied by
a tie cell of at most eight loads: D, SCD, SCE, CLK and every gate input low, RESET_B high. Outputs are
open. The spare gates are marked do-not-touch, and the flip-flops are not, because a kept flip-flop
stops the clock tree builder. An unused spare flip-flop is off the clock tree and off the chains: the
stitch stage leaves it out, and the floorplan check and the scan shift run skip it (prefix, and its
clock on a tie net) and count a used one like any register.

The spares are not part of the utilization figure, since the outline is sized before they are placed
(section Utilization). They add 1.5 points in the partition and 1.4 in the top (run ``release_9``), 299
um2 a cluster with its ties.

Clocking
~~~~~~~~

Each copy passes ``clk``, ``ring_clk``, ``rst_n`` and ``ring_rst_n`` west through a chain of four
inverters placed at the pin's height, kept apart from the copy's own tree. At the slow corner the chain
and the channel delay the clocks by d = 0.303 to 0.328 ns a copy, within the 0.5 ns budget, so band 0's
registers are clocked 0.859 ns after band 3's. The copy's own tree takes 1.132 to 1.161 ns of ``clk`` at
the slow corner behind the copy's clock pin (flat timing of run ``release_13``). *Integration notes*
gives the arrivals at every level. In the derivative the copy's registers are clocked later behind its
clock pin, because its SRAMs must be clocked ahead of them (section SRAM read timing).

SRAM read timing
~~~~~~~~~~~~~~~~

Each bank's read data are captured in a register at the macro's pins in the clock after the read, and the
bank is selected after that register, in the band and in the top alike. At the slow corner and the
smallest load, the kit's views give a clock to output of 6.38 ns for the single-port 512x32 macro and
6.36 ns for the two-port 512x16, and release 2.0 closes its reads with the SRAMs clocked together with
the registers. The derivative's 1,024-word macros take 7.25 and 7.21 ns, about 7.61 and 7.57 ns with the
5% late derate. Of the 8.000 ns period less 0.26 ns of setup uncertainty, that leaves about 0.13 ns for
the wire and the register's setup when the macro and the register are clocked together, too little for a
routed path.

The derivative therefore clocks its SRAMs early. A level's lead L is the mean clock arrival at its
registers less the arrival at its SRAM clock pins, at the slow corner. The read gains L, and the input
side of the macro (address, data, enables and mask) loses it, which those paths can afford because they
start at registers with little logic before the pins. L is the routed read deficit of the starting
record, in which no lead was set, plus a margin of 0.4 ns, rounded up to 0.05 ns. The margin covers the
capture registers' own arrival, up to 0.2 ns after the registers' mean in both levels, and the
difference between the flow's extraction and sign-off's. The slack on the input side is then checked
against L:

=========== ============= ====== ====== ================= =================
level       read slack    margin lead L input side        input side
            without lead  (ns)   (ns)   without lead (ns) less L (ns)
            (ns)
=========== ============= ====== ====== ================= =================
das_band_4k -0.318        0.4    0.75   3.93 to 4.02      3.18 to 3.27
das_top_4k  -0.205        0.4    0.65   2.98 to 3.25      2.33 to 2.60
=========== ============= ====== ====== ================= =================

The slack figures come from the starting record's routed layouts at the slow corner (run ``start_4k_1``).
Every input path keeps more than 2.3 ns with the lead, so the lead costs no path there. Hold at the
macros' inputs gains from it. Hold at the capture registers is covered by the read itself, since the
macros' clock to output at the fast corner is at least 2.65 ns, several times any lead. Release 2.0's
levels have no lead.

The tree stage builds the lead, and each level's L is set in ``flow/common/macro_clock.tcl``. The stage
takes the SRAM clock pins off the clock net before the tree is built. Once the tree stands, it gives them
a branch of their own from the clock's root: a repeater every 300 um on the way to the pins' centroid, a
trunk buffer there and a leaf buffer beside each pin. It then measures the lead on placement parasitics
and matches it to L within 0.05 ns. Where the pins come early by more than L, delay goes ahead of the
branch, a delay cell while they are more than 0.6 ns early and buffers after that. Where the branch from
the root cannot give the whole lead, buffers go ahead of the registers' tree instead, so that every
register branch is made later. Once matched, the branch's cells are kept from repair. The partition
needed one buffer ahead of its registers' tree. Its branch gave 0.167 ns of lead, and the buffer moved
the registers' mean arrival from 1.089 to 1.626 ns behind the copy's clock pin, with the macros at 0.836
ns, for a lead of 0.789 ns. Routed, its reads met by +0.307 to +0.369 ns and its inputs kept 3.13 to 3.30
ns (run ``lead_1``).

In the top the branch starts at the clock port, ahead of the top's own tree, so its pins come early and
the branch takes the delay. The lead counts from the mean of the top's own registers, which the tree
balances against band 3's registers through the copy's timing view. That view gives the copy's insertion
delay, so the later register tree of the derivative's copy moves the top's balance with it.

A two-cycle read stays a fallback and has not been taken. It would give a read two clocks instead of
one, and it works in the band only: in the top, with the reset offsets, the four lanes read bank 0 on
port A in every clock while b lies in 9 to 1,023, so bank 0 is never idle after a read. In the band it
needs an idle macro in the clock after every read, with no write either, since the datasheet does not
promise that a write leaves the outputs alone. A same-bank reference write would then move from slot 1
to slot 3, and the reference loop two cycles longer: at most 9 cycles after a plain slot wait, and 10,
the requirement's limit, where a shot's first instant restarts the slot count during the wait. That would change
the derivative's band SRAM schedule, and this specification and the interface document would state the
new schedule, with a multicycle path and its proof or a bench assertion. It is meant only for a routed
layout in which the lead falls short. So far it has not, and the schedule of section Band SRAM schedule
holds for both products.

Timing exceptions
~~~~~~~~~~~~~~~~~

In functional mode ``scan_en`` is held at 0, so every scan flop's multiplexer passes its functional
input and the scan data input never reaches a state element. The kit's scan flop still checks setup on
its scan data input whatever the enable. The top therefore gives the chains' inputs two cycles in
functional mode and the partition bounds them by their shift budget. These paths are false by the cell's
function, and the exceptions only relax them. The equivalence check of the placed partition (``make
equiv``) proves it: with ``scan_en`` held at 0 the netlist, whose chains start at ``scan_w``, equals the
RTL, in which ``scan_w`` drives nothing, so no chain input reaches a register in functional mode.
