bench_drift_1: bench runs for the own-step correction
=====================================================

The continuity loop now learns each offset estimate from the cross-band step less
``W[k] * dphi / 256``, keeps ``dok`` at 0 for two shots after a switch and sends ``first`` to bands 1 to 3
only from a live result (RTL at commit 26ebab7). Every bench case was written again from the model, and
two runs were added for the correction, ``drift`` and ``disabled`` (commits 619c9ab, a48265a and 71a43a6). The
bench stays at twelve runs because the strobe-switch run was folded into ``refused``. Its four sets
(strobe width 255, the lower offset refused, width 100, then the lower offset accepted) now follow the
refused run's last set from shot 14 on, with the same checks. Band 0's range zero is 24 in the two sets
with offsets 300, 320 and 340, since with 0 the first of them would come 1 clock after band 3 at the wrap
and be refused for that. The refusal at shot 16 still fails the strobe rule alone.

Drift and ramp
--------------

The drift run uses the wide staggers of the specification (shot period 800 clocks, offsets 200, 440 and
600, 64 bins, W = 64, 76 and 51). Each band gets one tone on its NCO word, restarted at each of its
launches, and all tones share a phase that turns 0.05 turn per period for 60 shots (3 turns) and then
0.6 turn per period for 10 shots. The case carries its own stimulus of 20 drift periods and 5 ramp
periods (20,000 pairs), which the bench loops section by section. The generator runs the model three
times and stops unless every estimate from shot 40 to shot 60 lies within 256 LSB of the static fiber's
at the same shot, and unless the estimate without the correction lies farther away than that. It printed
these estimates at the end of the drift (bin 0 of shot 60, LSB of 2^-16 turn):

==== ===== =========== ========================= ===========================
band W[k]  static      with the correction       without the correction
==== ===== =========== ========================= ===========================
1    64    19,593      19,655 (62 off)           20,474 (881 off)
2    76    35,955      36,003 (48 off)           37,794 (1,839 off)
3    51    52,254      52,395 (141 off)          54,846 (2,592 off)
==== ===== =========== ========================= ===========================

The ramp must leave every estimate still from shot 61 on, and the model holds them at 20,218, 36,003
and 52,395. Shot 60 is the first shot of the ramp, but its own step still reaches back into the drift,
and band 1's estimate moves 563 LSB during it.

The disabled run keeps the same set on a static fiber. Band 1 is disabled in shots 0 to 5, all bands run
in shots 6 to 25, band 3 is disabled in shots 26 to 31 and band 1 again from shot 32. The generator checks
that no band behind the gap is live, that band 0 is live with U equal to its own phase while band 1 is
disabled, and that no estimate moves. The estimates stay at 0 in the first part and hold at 19,378,
34,585 and 47,691 in the last two.

Reading the mutants showed two gaps in the older cases: every range zero was even, and no bin count lay
between 1025 and 2047. Bands 1 and 3 of ``period8624`` now have range zeros of 31 and 71, ``bins1000``
goes on with 1500 bins from shot 2, and ``refused`` gains a set with band 2 ahead of band 1, whose
stagger weight saturates in the divider.

Checks seen to fail
-------------------

Each generator check stopped on a copy of the model with one rule broken:

.. code-block:: none

   correction off:        drift: band 1's estimate at shot 40 is 20473, the static fiber's 19592, 256 LSB or more apart
   every own step learned: drift: band 1's estimate moves in the ramp: [20823, 24201, 26825, ...]
   first from any result: disabled: band 3 is live in shots 0 to 5 behind disabled band 1

The bench ran on copies of the RTL with one change each, outside the repository. All twelve runs pass on
the RTL as committed.

=================================== ========================= ==============================================
RTL                                 runs that fail            first mismatch (band, word, bin, expected,
                                                              seen)
=================================== ========================= ==============================================
before the change (commit f93072e)  all but ``registers``     drift: 0, 64, 0, 0x00b42, 0x10b42
``W[k]`` held at 0                  9 of 12, ``drift`` too    drift: 1, 129, 1, 0x15f2c, 0x15f29
quarter-turn rule left out          8 of 12, ``drift`` too    drift: 1, 3866 (shot 60), 26, 0x13744, 0x1372f
``first`` from every result         ``disabled`` only         3, 128, 0, 0x0c464, 0x1c464
decimation on the later sample      ``period8624`` only       1, 0, 0, 0x01796, 0x0380a
last bin number's bit 10 at 0       ``bins1000`` only         0, 2476, bin 476 expected and bin 0 seen
mask bit 16 at 0, all bands (1)     ``drift``, ``disabled``,  drift: 1, 155, 27, 0x163b9, 0x163b8
                                    ``workload``
=================================== ========================= ==============================================

(1) The previous-phase mask bit of every band's bank 0 held at 0, from an all-ones start of the
memories, in the three runs named. The unaltered RTL passes them from the same start.

Sign-off
--------

Both levels ran ``signoff run ... --only lock,design,bench,coverage,mutants -j 4`` at commit 71a43a6:

.. code-block:: none

   das_band  PASS  bench     16 of 16 items passed (through das_top_tb, all four copies)
             PASS  mutants   28 of 30 caught (1 proved equivalent), control 17 of 20
   das_top   PASS  bench     16 of 16 items passed
             PASS  coverage  lines 1072 of 1072, branches 414 of 415; not top_loop.sv:221 (cond_then)
             PASS  mutants   29 of 30 caught (2 proved equivalent), control 17 of 20 (2 proved equivalent)

The first pair of runs was made at commit a48265a, before the three cases of the last commit:

================================= ============= ============= ============= =============
figure                            das_band,     das_band,     das_top,      das_top,
                                  a48265a       71a43a6       a48265a       71a43a6
================================= ============= ============= ============= =============
bench runs passing                12 of 12      12 of 12      12 of 12      12 of 12
simulation time of all runs (s)   1.82          1.71          1.80          1.45
branches covered                  222 of 222    222 of 222    413 of 415    414 of 415
mutants caught, all draw          26 of 30      28 of 30      29 of 30      29 of 30
mutants caught, control draw      17 of 20      17 of 20      17 of 20      17 of 20
================================= ============= ============= ============= =============

The two partition mutants that the new cases catch are the decimation sample (``period8624``) and bit 10
of the last bin number (``bins1000``). Every remaining survivor changes nothing that a port shows in a
legal configuration. The previous-phase mask mutant is drawn in band 0, whose own step the loop never
uses, and it writes only zeros, because every CORDIC phase is even (z starts at 0 or half a turn and the
sixteen angles add up to 18,182). The README's weaknesses list every survivor with its reason.

Not run here: gate simulation of the netlists, which were not rebuilt for the new RTL, the latency
bench on the flat netlist, and every physical check.
