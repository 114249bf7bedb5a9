refused_bit11: the bench run refused kills the top's strobe-check survivor
===========================================================================

Cause
-----

The top's mutant draw of release 1.2 (run ``release_5``) left mutant 32 alive: bit 33 of
``u_front.check_offset_1x`` stuck at 1, a register output, bit 11 of one of the array's four 22-bit
words. The README read it as band 1's word. The draw's reader lays the unpacked array out with word 0 at
the top, so bits 22 to 43 are word 2: in the release run's mutant netlist that register loads
``set_offset[2]`` (``OFFSET2``), and its bit 11 reaches only ``strobe_ok[2]``. The mutant is band 2's.

``strobe_ok[k]`` refuses a switch when band k's running strobe would still be high at its first new
launch: width + old offset - period, at most 254 clocks, is not below the new offset. A set that this
rule refuses therefore has a new offset below 255, whose bit 11 is clear, and the mutant reads it as
2048 more. It takes every such set of band 2, whatever the running offset. The run ``refused`` refused a
set for a running strobe alone only for band 1 (shot 16), so the mutant passed every bench run.

The new case
------------

``tests/gen_cases.py`` adds one refused set to ``refused`` at shot 15 (commit 43026ef). It is committed
against the set of shot 14 (shot period 400 clocks, strobes of 255 clocks, offsets 300, 320 and 340):

======== ================ ==========================================================================
band     new offset       running strobe, in the new shot's clocks
======== ================ ==========================================================================
1        160              falls at 300 + 255 - 400 = 155, five clocks before the new launch
2        175              falls at 320 + 255 - 400 = 175, the clock of the new launch: refused
3        340              falls at 195
======== ================ ==========================================================================

The model refuses it for band 2's running strobe alone, and the top's check must too. A check without
band 2's rule takes it and switches at shot 16. The generator now stops unless bands 1 and 2 each have a
set refused for that rule alone, and a model test pins the rule's boundary for bands 2 and 3 (175
refused, 176 accepted; band 3 at 195). Regenerating all cases changed only
``tests/cases/refused/case.hex`` (16 records, as many as the bench reads). The expected stream words do
not change, since a refused set adds no segment.

Runs
----

All outputs are under ``/var/cache/iowa-das/h1``, each run with four cores.

================================================= ===================================================
run                                               result
================================================= ===================================================
``signoff/das_top.toml --only bench``             PASS, 16 of 16 items, 30 s; ``refused`` reads
                                                  REFUSED at the shot-15 commit (cycle 6938)
``signoff/das_band.toml --only bench``            PASS, 16 of 16 items, 29 s
mutant copy, the old cases (commit 0de1a1f)       every run passes: the mutant survives
mutant copy, the new cases                        ``refused`` fails (BENCH FAIL, 810 errors), the other
                                                  eleven runs pass
band 1's word stuck instead, the old cases        ``refused`` fails at the shot-16 commit (520 errors)
``signoff/das_top.toml --only mutants``           PASS, 28 of 30 caught, control 17 of 20, 678 s
================================================= ===================================================

The mutant copy is the RTL tree with ``strobe_ok[2]`` reading ``check_offset_1x[2] | 2048``, run with
copies of ``signoff/das_top.toml`` and ``designs/das_top.json`` that name it (neither committed). Its
``refused`` run stops at the shot-15 commit with ``REFUSED = 0, expected 1``, and its launches and
stream then follow the new set from shot 16. The copy with band 1's word stuck shows that the survivor
was never band 1's: the old set of shot 16 already catches that one.

The top's draw holds the same 57 mutants as in ``release_5``, 50 of them counted:

=========================== =============================== ===============================
figure                      ``release_5``                   this run
=========================== =============================== ===============================
all modules                 27 of 30 (1 equivalent, 4 set   28 of 30 (the same)
                            aside)
control logic               17 of 20 (2 set aside)          17 of 20 (the same)
survivors, all modules      0, 7, 32                        0, 7
survivors, control          96, 105, 111                    96, 105, 111
=========================== =============================== ===============================

Mutant 32 is caught by ``refused``. The other survivors are the README's: band 0's previous-phase mask
bit, band 2's first comb delay without its reset, the staged weights' take, the filter's ``fir_valid``
without its reset and the CORDIC's phase gate held open.

Not run
-------

The partition's mutant run, gate simulation, coverage, the comparison with release 1.1 (whose bench
runs now include the new set) and CI were not run. No RTL changed, so sign-off's other checks are not
touched. Band 3's strobe rule is covered by the model test alone: ``refused`` holds the bench's
maximum of 16 records, and a set that failed both band 2's and band 3's rule would kill neither
band's mutant.
