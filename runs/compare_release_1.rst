compare_release_1: bin timing at its limits, and the clock-by-clock comparison with release 1.0
===============================================================================================

Release 1.1 folds ``band_cordic`` to the bin rate, and every output of the partition must stay exactly
as in release 1.0, clock by clock. The bench alone cannot show that. It checks the stream words and the
launches, but not the clock at which a result leaves a copy, and none of its cases placed bins and
decimation instants at the spacing limits that the folded unit must serve. The case ``limits`` came in
through the case generator, with a comparison of every copy's outputs with release 1.0's RTL (``make
compare-release``). The bench stays at twelve runs per design file, so ``limits`` takes the place of
``min_stagger`` in ``das_band``'s list, and ``das_top``'s list is unchanged.

The limits case
---------------

``limits`` runs seven sets on a shot period of 460 clocks (the table is in the cases' README). At shots 3
and 6 every band's last running bin falls one sample before its first new launch. At shot 6 the four
decimation grids move by 1, 3, -3 and -1 samples. Band 1 runs at range zero 1 and is moved one clock
later by ``OFFSET1`` at shots 12 and 15, which takes its bin 0 from 14 to 12 clocks before band 2's. That
is the case in which the design review showed a shared unit falling behind for good. At shot 18 band 1
moves once more and band 2 moves one clock later by its range zero, which leaves band 2 at 12 clocks from
both neighbours. Each of these moves restarts the band's first instant in the pair right after the old
grid's last one. The generator reads every limit off the model's shot timing and printed:

.. code-block:: none

   limits: shots 3/6: last running bins 1 sample before the new launch in bands 0 to 3
   limits: shot 6: grids move by 1/3/-3/-1 samples, first instants 1/2/3/4 pairs after the old grid's last
   limits: shots 12/15: band 1 one clock later each, bin-0 distance to band 2 from 14 to 12 clocks
   limits: shot 18: bands 1 and 2 one clock later, by offset and by range zero, bin-0 distances 15/12/12 clocks

Each check stopped the generator on a copy with one set changed:

.. code-block:: none

   103 bins in the first two sets:         limits: no switch at which every band's last bin falls one sample before its new launch
   band 3 at range zero 38 at shot 6:      limits: no switch that moves the four grids by 1, 3, 5 and 7 samples
   band 1 at range zero 3, offsets 1 less: limits: no two one-clock offset moves of band 1 in a row that end at a bin-0 distance of 12 clocks to band 2
   band 2 moved by its offset at shot 18:  limits: no one-clock range zero move of band 2 at the minimum distance on both sides

``python3 tests/gen_cases.py`` rewrote every other case byte for byte (no difference in ``git diff``).
``limits`` passed on the simulator with release 1.0's RTL (commit 89a0e14) and with the folded CORDIC
(commit 873cdc9), 2224 words in each band, no stream, launch or ring error, 10,981 clocks.
``signoff run signoff/das_band.toml --only design,bench`` passed with the new list on 873cdc9 (16 of 16
items, 26 s, 2.24 s of simulation over the twelve runs).

Comparison with release 1.0
---------------------------

``tests/compare_release/run.sh`` takes release 1.0's RTL from commit d60b139 with ``git archive`` and runs
the locked bench under a probe top (``compare_probe.sv``), once on that RTL and once on the RTL under
test. The probe writes every output port of ``u_band0`` to ``u_band3`` 1 ns after each falling edge of
``clk``. The runs are ``workload``, ``switches`` and ``limits``. A run fails on any difference, a
different length, a simulator error, a missing bench verdict or an empty output file. On the working tree
at 873cdc9 (5.8 s):

.. code-block:: none

   compare-release workload: PASS, 5356 clocks, every output of the four copies equal (bench: BENCH PASS on the release, BENCH PASS under test)
   compare-release switches: PASS, 18248 clocks, every output of the four copies equal (bench: BENCH PASS on the release, BENCH PASS under test)
   compare-release limits: PASS, 10980 clocks, every output of the four copies equal (bench: BENCH PASS on the release, BENCH PASS under test)

The same three lines came from release 1.0's own RTL taken from 89a0e14 (``COMPARE_RTL``), which shows
that two simulations of equal RTL give equal files. ``make compare-release LATE_CORDIC=1`` copies the RTL
under test into ``build/compare_release/bad/``, renames its ``band_cordic`` and wraps it in one register
stage on every output. It failed every run (5.5 s, exit 2):

.. code-block:: none

   compare-release workload: FAIL, outputs differ in 4442 of 5356 clocks (bench: BENCH PASS on the release, BENCH PASS under test)
       first differences (release -> under test):
         clock 912 copy 0: res_e 000000000000000000000000000600000000 -> 000000000000000000000000000000000000
   compare-release switches: FAIL, outputs differ in 16330 of 18248 clocks (bench: BENCH PASS on the release, BENCH PASS under test)
       first differences (release -> under test):
         clock 748 copy 0: res_e 000000000000000000000000000600000000 -> 000000000000000000000000000000000000
   compare-release limits: FAIL, outputs differ in 9825 of 10980 clocks, and the run takes 10984 clocks against the release's 10980 (bench: BENCH PASS on the release, BENCH PASS under test)
       first differences (release -> under test):
         clock 859 copy 0: res_e 000000000000000000000000000600000000 -> 000000000000000000000000000000000000

The first difference in each run is the shot announcement on the result lane, one clock late. Note that
the bench passes all three runs on the late copy, because every copy slips by the same clock and the
words still arrive in order, so only the comparison sees it. A broken source file under test gave
``simulator error on the RTL under test`` in every run and exit 2.

Which run gave way
------------------

The twelve runs were judged on release 1.0's RTL with ``signoff run signoff/das_band.toml --only
lock,design,bench,coverage,mutants`` (28 of 30 mutants caught, 17 of 20 in control logic, lines 621 of 621,
branches 222 of 222), then ran each judged mutant of that draw against every run, ``limits`` included,
with sign-off's mutated bench, and read each run's coverage data for the points in ``das_band``'s RTL:

=========== =============== ============= =============== ============== ==============
run         mutants caught  caught by it  caught by at    coverage       covered by
            (of 50)         alone         most 3 runs     points (288)   it alone
=========== =============== ============= =============== ============== ==============
workload    34              0             0               281            0
rst         37              0             3               283            0
ring_rst    37              0             3               282            0
min_stagger 29              0             0               277            0
refused     35              0             1               281            0
bins1000    36              1             2               279            0
bins2048    34              0             1               275            1
period8624  35              1             1               280            0
switches    37              2             4               283            0
drift       34              0             0               279            0
disabled    36              0             2               281            0
registers   10              0             5               278            0
limits      36              (new)         (new)           280            0
=========== =============== ============= =============== ============== ==============

``min_stagger`` catches the fewest mutants of the stream runs, each of them also caught by at least nine
other runs, and none of its coverage points is rare. ``limits`` catches all 29 and 7 more, among them the
decimation-sample mutant that only ``period8624`` caught before. ``workload`` and ``drift`` also add
nothing of their own, but ``workload`` gives the throughput figure and the power activity, and ``drift``
covers two more points. ``min_stagger`` left ``das_band``'s list. It stays in ``das_top``'s
list and in the latency bench, which runs it on its own:

=============================== ================== ================== ==================
figure                          1.0 RTL, 12 runs   1.0 RTL, limits    873cdc9, limits
                                of 1.0             for min_stagger    for min_stagger
=============================== ================== ================== ==================
mutants caught, all draw        28 of 30           28 of 30           27 of 30
mutants caught, control draw    17 of 20           17 of 20           17 of 20
lines covered                   621 of 621         621 of 621         643 of 643
branches covered                222 of 222         222 of 222         236 of 236
simulation time of all runs     2.14 s             2.11 s             1.70 s
=============================== ================== ================== ==================

On 873cdc9 the draw changes with the CORDIC's source. Its new survivor (``u_cordic.fold_q[20]`` stuck at 0)
is caught by none of the thirteen runs, ``min_stagger`` included, so the swap costs nothing there either.

Not run
-------

Gate simulation of the netlists with ``limits``, the comparison on netlists (the probe reads RTL ports),
and ``das_top``'s bench, whose list did not change. The comparison covers three runs of the bench, not
all twelve. Both sides draw the same random samples before the first launch only because they run the
same bench with the same simulator and seed, which the equal files of equal RTL confirm.

Runs
----

=========================== ============================== ==========================================================
run (``runs.csv``)          RTL                            command
=========================== ============================== ==========================================================
das_band_bench_3            release 1.0 (89a0e14)          ``signoff run -j 4 signoff/das_band.toml --only
                                                           lock,design,bench,coverage,mutants``, the twelve runs of 1.0
das_band_bench_4            release 1.0 (89a0e14)          the same with ``limits`` for ``min_stagger``
das_band_bench_5            folded CORDIC (873cdc9)        the same with ``limits`` for ``min_stagger``
das_band_bench_6            working tree at 873cdc9        ``signoff run -j 4 signoff/das_band.toml --only
                                                           design,bench``
compare_release_1           working tree at 873cdc9        ``make compare-release``
compare_release_1_late      that RTL with the CORDIC one   ``make compare-release LATE_CORDIC=1``
                            clock late
=========================== ============================== ==========================================================

The first three ran in copies of the tree made with ``git archive``, with this change's case, generator
and design file added, because the working tree's CORDIC was being changed at the time.
