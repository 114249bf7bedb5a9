area_1: where the partition's cells go, and cheaper structures for the CIC, filter and mixer
============================================================================================

``das_band`` was synthesized from the release 1.0 RTL (commit d60b139, ``band_cordic.sv`` as of that
commit) with the committed synthesis script and settings, four threads, into a build folder of its own.
The netlist has the same cell counts as ``make build/das_band/synth.v`` gave at that commit: 24,181
cells with 4 SRAMs and 1,099 buffers and ties, so 23,078 logic cells as ``tests/count_cells.py`` counts
them, and 376,367 um2 of standard cells. The synthesis estimate misses the clock by 0.08 ns on the
result lane's port path, as in every run below. The rows ``area_1_*`` of ``runs.csv`` give that
estimate as WNS and the standard-cell area. The trials in them stand on the release 1.0 RTL, except
``area_1_head`` and ``area_1_head_candidates``, which stand on 873cdc9 (the folded CORDIC).

How the cells were split
------------------------

Cells per unit come from ``tests/count_cells.py`` (logic cells) and the script's ``cells.txt`` (area).
The kinds come from a walk over the mapped netlist (``tests/cell_kinds.py``) with these rules:

* every flip-flop is a register,
* a gate that reads a select signal (through buffers and inverters) is a multiplexer. The selects are
  the restart bits of the CIC stages and combs and its odd/even take bit, the filter's channel select and
  restart bit, the mixer's shot start and the phase unit's bank select,
* the gate that closes the hold loop of a register with a load enable (it reads the register's own
  output) is a multiplexer, together with the inverter behind it,
* any other gate takes the kind of the registers that its output reaches before the next flip-flop:
  the filter's ``partial`` registers make constant multipliers, the mixer's outputs general multipliers,
  its ``cos`` and ``msin`` registers the sine table, and the sums of the CIC, CORDIC, filter pre-adds
  and output, accumulator and counters adders. A gate that reaches several kinds takes the first of
  general multiplier, constant multiplier, table, adder, multiplexer and other,
* buffers and ties are left out, as ``count_cells.py`` leaves them out.

The multiplexer column is a lower bound. Where synthesis merged a load enable into the last gate of a
sum, the rule counts the gate as an adder. The CIC trial below removed 960 cells by taking the load
enables away, where the rule had found 459 load-enable gates in that unit. The constant multipliers
include the adder trees that sum their products, since the two are one tree in the netlist. The sine
table includes its quadrant mirroring and negation.

Logic cells by unit and kind (release 1.0):

============ ======= ======== ======== ========= ===== ====== ===== ======
unit         add and constant general  registers mux   tables other total
             sub     mult     mult
============ ======= ======== ======== ========= ===== ====== ===== ======
u_cic        3,906                     1,089     993          9     5,997
u_cordic     4,691                     579       52           1     5,323
u_comp_fir   790     2,490             882       849          1     5,012
u_nco_mix    266              2,016    247       32    1,514        4,075
u_ring                                 353       577          207   1,137
u_realign    287                       159       109          26    581
u_phase      48                        247       223          28    546
u_out        270                       37        4            1     312
u_in                                   69                           69
top glue                               4         1            21    26
total        10,258  2,490    2,016    3,666     2,840 1,514  294   23,078
============ ======= ======== ======== ========= ===== ====== ===== ======

Area of the same cells in um2 (buffers, ties and SRAMs left out):

============ ======= ======== ======== ========= ====== ====== ===== =======
unit         add and constant general  registers mux    tables other total
             sub     mult     mult
============ ======= ======== ======== ========= ====== ====== ===== =======
u_cic        39,595                    53,358    8,467         73    101,493
u_cordic     47,342                    28,381    469           9     76,201
u_comp_fir   7,643   24,396            43,212    8,117         31    83,398
u_nco_mix    2,470            19,437   12,102    240    13,299       47,548
u_ring                                 17,293    4,794         1,842 23,929
u_realign    2,499                     7,789     978           214   11,480
u_phase      417                       12,100    1,981         250   14,748
u_out        2,563                     1,878     44            5     4,490
u_in                                   3,380                         3,380
top glue                               196       18            140   354
total        102,530 24,396   19,437   179,689   25,107 13,299 2,564 367,021
============ ======= ======== ======== ========= ====== ====== ===== =======

``u_out`` holds the gates of the phase unit's two 16-bit subtractions and its bank select, because
synthesis optimizes across unit borders and moved them next to the result register. The clock gate of the
filter's line is under other. The four SRAMs add 318,880 um2 to ``u_phase``.

Within the three units that this record looks at, the rule splits the cells further by the registers
that the logic feeds:

========== ========================================== ===== ======================================
unit       part                                       cells of which
========== ========================================== ===== ======================================
u_cic      integrators, 5 stages x 2 channels x 2     3,133 2,203 adders, 305 restart and select
           sums of 27 bits                                  gates, 625 registers (85 of them the
                                                            skewed tags)
u_cic      combs, 5 per channel, with storage         2,721 1,703 subtractors, 604 selects and
                                                            load enables, 414 registers
u_cic      tags and control                           143
u_comp_fir delay line, 15 taps x 2 channels           1,060 504 restart zeroing gates, 555
                                                            registers, the clock gate
u_comp_fir channel select and pre-adds                1,040 271 select gates, 617 adders, 152
                                                            registers
u_comp_fir products of 8 coefficients and group sums  2,576 2,490 gates, 86 registers
u_comp_fir total, rounding and result registers       303
u_comp_fir tags and valid bits                         33
u_nco_mix  phase accumulator and table index          350
u_nco_mix  quarter-wave table, 4 reads a clock        1,562 1,514 gates, 48 registers
u_nco_mix  four 12 x 12 products                      2,064 2,016 gates, 48 registers
u_nco_mix  sample and tag pipeline                    99
========== ========================================== ===== ======================================

As a second view, the synthesis estimate lists the 40 largest operators that were built whole, with
their area as planned before mapping (``synth_estimate.txt`` of the run). They are assigned to units by
their widths, which no other unit shares:

======================================== ===== ================ ====================================
operator                                 count um2 each         unit
======================================== ===== ================ ====================================
sum of products, 33 bits                 2     10,148 and 5,559 u_comp_fir, group sums of 6 and 2
                                                                terms
12 x 12 product, radix-4 digits          4     4,693            u_nco_mix
add or subtract under a select, 48 bits  8     1,213 to 1,498   u_cordic, x and y of one iteration
sum of 2 rows, 35 bits                   1     1,758            u_comp_fir, total and rounding
sum of 2 rows, 31 bits                   1     1,366            u_nco_mix, phase accumulator
sum, 27 bits                             23    1,185 to 1,192   u_cic (7 more fall below the list)
sum, 22 bits                             1     2,607            not assigned
======================================== ===== ================ ====================================

The mixer's products agree with the netlist walk (18,773 against 19,437 um2). The filter's group sums
come to 15,707 um2 as planned against 24,396 um2 of mapped cells, because the path from the pre-add
registers to the group sums is the partition's longest internal path (0.055 ns of slack in the
estimate) and was sized up. The inner stages that synthesis writes for the equivalence check are flat
and carry no unit names, so they were not used for the split.

What the split says
-------------------

Most of the arithmetic runs at the full sample rate and cannot be folded. The CIC integrators add two
samples a clock in every stage (2,203 adder cells and 625 registers), the mixer reads the table four
times a clock and forms four products a clock (3,530 cells), and the integer result fixes the CIC at
27 bits in every stage, since pruning low bits would change the output. Only the units behind the
decimation have idle clocks: the CORDIC (4,691 adder cells, now folded), the filter's products (2,490
cells) and the CIC's combs. The filter's products already serve I and Q in turn, and a further fold
needs multipliers with a choice of coefficients, which cost more than the constant ones
(``fir_fold_trial.rst``). The combs take a sample once in 4 clocks, so in principle four 27-bit
subtractors could serve all ten. A restart sample can follow the last sample of the old grid by one or
two clocks, though, and while the shared subtractors still work on the old sample, the restart sample
must pass its value to five registers past them. Estimated, the operand and pass-through selects
(about 400 select bits) would cost 800 to 1,000 gates against about 730 cells for the six subtractors
that they save. It was not tried.

The cheaper structures lie in the selects. A register with a load enable costs about two gates a bit
(often an AND-OR-invert gate and an inverter), and 995 of the partition's 3,666 flip-flops have one.
Of these, 460 are in ``u_cic``, 328 in ``u_ring``, 81 in ``u_realign``, 54 in ``u_phase``, 40 in
``u_comp_fir``, 31 in ``u_cordic`` and 1 in ``u_out``. Putting the CIC's comb storage behind three
clock gates removed 960 cells, about 2.1 a bit. The same change in the ring node and the configuration
crossing would save about 700 cells by that rate, and in the realignment's configuration copy and
counters about 170, but these were not tried. The filter's restart zeroing is a second case. It clears
14 taps of both channels (504 gates), where a mask of valid taps can ride on the channel select that
every tap already has, which saved 446 cells.

The split shows no saving elsewhere. The mixer's table and products are already lean (the restructured
variants below came out larger), the registers (16% of the logic cells) are pipeline and storage
stages that the cycle timing needs, and the CIC's restart gates (305 in the integrators) implement the
zeroing of each stage's history, which the integer result after a switch requires.

CIC and mixer
-------------

Each trial replaced one RTL file (and ``das_band.sv`` where a port was added), was synthesized as
above, and was compared against the committed unit clock by clock in the simulator on random inputs.

============================================ ========== ====== ===== ========= ========== ============
trial                                        unit       unit   unit  partition standard   outputs
                                                        before after logic     cells um2
============================================ ========== ====== ===== ========= ========== ============
release 1.0, no trial                                                23,078    376,367
comb storage behind three clock gates        u_cic      5,997  5,037 22,231    367,325    identical
table read at the mirrored address           u_nco_mix  4,075  4,275 23,310    379,078    not run
sign taken into the product                  u_nco_mix  4,075  4,256 23,272    378,380    not run
both mixer changes                           u_nco_mix  4,075  4,136 23,321    377,499    not run
filter restart by a mask of valid taps       u_comp_fir 5,012  4,566 22,652    372,120    identical
mask, and the results behind clock gates     u_comp_fir 5,012  4,463 22,570    371,941    identical
CIC clock gates and filter mask with gates   both                    21,605    362,285    identical
============================================ ========== ====== ===== ========= ========== ============

Units that a trial does not touch move by up to about 60 cells from run to run (``u_cordic`` 5,301 to
5,365, ``u_cic`` 5,950 to 6,030), because synthesis optimizes across unit borders. Differences below
that are not a result.

Comb storage behind clock gates. The combs' delay registers, the two pair registers and the output
registers load only at an instant, and each bit's load enable took about two gates. The trial clocks
each of the three comb stages (loaded on ``take``, ``valid_a`` and ``valid_b``) through its own
``lib_clock_gate``, as the filter's line already is. The valid bits and the wait flag stay on the free
clock. ``band_cic`` gains a ``scan_en`` input for the gates' test enable, which ``das_band`` connects
as it does for the filter. The unit's area fell from 103,188 to 93,614 um2.

Mixer. The table read at the mirrored address (``NCO_TABLE[a ^ {8{~index[8]}}]`` for the cosine)
replaces two reads and a select by one read per output. Taking the sign into the product registers the
table's magnitude (11 bits, since the table holds 6 to 2047) and its sign, and forms x times minus m as
(not x) times m plus m. Both came out larger in cells, and together they saved 500 um2 of area but
added 61 cells, which is at the edge of the run-to-run spread. No structure was found that beats the
committed mixer.

Filter mask. A restart no longer clears the line. It clears a 14-bit mask of valid taps instead, which
shifts in ones as samples arrive, and the channel select passes a tap whose mask bit is 0 as zero. The
select gates absorb the mask, so the 504 zeroing gates go for 14 registers. With the two result
registers behind clock gates as well, the filter drops another 103 cells.

Checks
------

The comparison benches drive the committed unit and the trial side by side and compare every output
in every clock. The CIC bench draws full-scale mixer outputs with runs at the rails, takes on a grid of
4 pairs with a switch about every 300 pairs (new grid, odd or even sample, restart) and a core reset
every 50,000 clocks or so. A second CIC run draws takes at random, close pairs included. The filter
bench takes its instants and tags from the committed CIC, so their spacing is the real one, and draws
the samples at random over the 18-bit range:

.. code-block:: none

   CIC compare: 400000 cycles, 100008 instants, 1374 restarts, 520 close pairs, 0 mismatches
   CIC compare: 200000 cycles, 66666 instants, 721 restarts, 46909 close pairs, 0 mismatches
   FIR compare: 200000 cycles, 49985 samples, 955 restarts, 0 mismatches
   FIR spacing: 2: 191, 3: 230, 4: 49199, 5 or more: 365

The mixer trials were synthesized only. Their counts ruled them out, so they were not simulated.

Each bench was seen to fail on a bad trial. The CIC bench found comb 3 reading comb 4's delay (19,312
mismatches in 20,000 clocks), and the filter bench a fold trial with one tap moved (15,743 mismatches in
20,000 clocks, see ``fir_fold_trial.rst``). With the CIC and filter candidates in place, the testbench
of ``das_top`` passed all twelve runs of the bench list on the release 1.0 RTL, and on the RTL at
873cdc9 (the folded CORDIC). On that RTL it also passed the ``limits`` case of the working tree. The
clock-by-clock comparison of every copy's outputs against release 1.0 (``tests/compare_release``, run
with an output folder of its own) found every output equal on the ``workload``, ``switches`` and
``limits`` runs, and it found the comb fault above in the first run. At 873cdc9 the candidates bring the
partition from 21,757 to 20,181 logic cells (standard cells from 349,621 to 334,867 um2).

Not checked: timing beyond the synthesis estimate, equivalence, scan, placement of the new clock
gates, and sign-off of any trial. The comparison benches use the cells' behavioral clock gate, and the
mixer trials were not simulated.
