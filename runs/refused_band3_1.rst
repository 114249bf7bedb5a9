refused_band3_1: a bench run for band 3's running strobe rule
=============================================================

Cause
-----

The top refuses a switch that would launch band k while its running strobe is still high,
``STROBE_WIDTH < P + O_k(new) - O_k`` with the running set's width, P and O. The run ``refused`` refuses a
set for this rule alone in band 2 (shot 15) and band 1 (shot 16), but its 16 records are as many as the
bench reads, so band 3's rule was covered by model tests alone (``runs/refused_bit11.rst``). A check
that lost band 3's rule passed every bench run.

The new case
------------

``tests/gen_cases.py`` writes the run ``refused_band3`` (commit f5e3ed4). It starts from 8 bins, a shot
period of 400 clocks, offsets 300, 320 and 340 and strobes of 255 clocks, so band 3's strobe falls at
clock 195 of the next shot. Every later set keeps band 3's bin 0 at clock 371 by moving its range zero
twice as far as its launch, so it differs from the running set in band 3's values alone:

==== ========= =========== ===================================================================
shot OFFSET3   band 3's    model's verdict against the running set
               range zero
==== ========= =========== ===================================================================
0    340       0           accepted
1    190       300         refused, band 3's running strobe still high (5 clocks)
2    195       290         refused, the strobe falls in the launch clock
4    196       288         accepted, launch in the clock after the fall
==== ========= =========== ===================================================================

The generator's new check, ``check_band3_strobe``, stops unless all three of the later kinds are
there, and a refused set counts only when band 3's strobe rule is the model's one failure. The run is
in neither design file's bench list, since both are full at twelve. It is added to the extra runs of
the comparisons with release 1.3 (``tests/compare_release/runs.py``), which ``make unit-compare`` also
reads. Regenerating all cases changed nothing outside ``tests/cases/refused_band3``, and the model's 33
tests pass.

Runs
----

Every run used the simulator with the options of ``tools/tools.mk`` (eight threads) and a clock of 8.000
ns. Outputs are in ``build/bench_band3``, ``build/compare_release`` and ``build/unit_compare`` of the
working build.

================================================ ====================================================
run                                              result
================================================ ====================================================
bench, RTL, ``refused_band3``                    BENCH PASS, 3583 cycles
``make compare-release COMPARE_RUNS=...``        PASS, 3582 clocks, every output equal
``make unit-compare UNIT_RUNS=...``              PASS, 0 mismatches in every unit and copy
``make compare-release``, all 17 runs            17 PASS (commit be440bd)
``make unit-compare``, all 17 runs               17 PASS, and the random CIC run passes
RTL copy without band 3's strobe rule            ``refused_band3`` BENCH FAIL 723 errors,
                                                 ``refused`` BENCH PASS
RTL copy that takes a launch in the falling      ``refused_band3`` BENCH FAIL 395 errors,
clock for band 3                                 ``refused`` BENCH PASS
RTL copy that refuses band 3's launch in the     ``refused_band3`` BENCH FAIL 812 errors,
clock after the fall                             ``refused`` BENCH PASS
the case with its take at shot 3                 BENCH FAIL 408 errors on the RTL
================================================ ====================================================

.. code-block:: none

   INFO refused_band3: commit accepted as expected at cycle 872
   INFO refused_band3: commit refused as expected at cycle 1412
   INFO refused_band3: commit refused as expected at cycle 1812
   INFO refused_band3: commit accepted as expected at cycle 2212
   INFO refused_band3: words 56/56/56/56, 0 stream mismatches, 0 launch errors, 0 ring errors, 3583 cycles
   BENCH PASS
   compare-release refused_band3: PASS, 3582 clocks, every output of das_top and of the four copies equal (bench: BENCH PASS on the reference, BENCH PASS under test)

The three RTL copies change only ``strobe_ok`` in ``rtl/das_top/top_front.sv`` and were never committed:
the verdict drops ``strobe_ok[3]``, or band 3's comparison becomes ``<=``, or it gains one clock. Each
fails at the commit that it judges wrongly (``REFUSED = 0, expected 1`` at shot 1 or 2, ``REFUSED = 1,
expected 0`` at shot 4), and its launches and stream then follow the wrong set. The comparison with
release 1.3 on the copy without the rule fails too:

.. code-block:: none

   compare-release refused: PASS, 9982 clocks, every output of das_top and of the four copies equal (bench: BENCH PASS on the reference, BENCH PASS under test)
   compare-release refused_band3: FAIL, the bench does not end in BENCH PASS under test, outputs differ in 887 of 3582 clocks (bench: BENCH PASS on the reference, BENCH FAIL 723 errors under test)

The take is at shot 4 because of the ring's timing. With the take at shot 3, the commit after the
refusal at cycle 1812 and the set's two writes ended at cycle 2177, after shot 3's launch at 1929, and
the set took force a shot late (288 launch errors).

The generator's check failed on three bad inputs, each run from a scratch script on a changed copy of
the case: the set of shot 1 with band 3's range zero at 270, so that its bin 0 also comes 5 clocks after
band 2's ("no set for band 3's running strobe that is still high"); the take at offset 197 ("... that is
taken"); and the model's check with band 3's strobe rule filtered out ("... that is still high or
falling").

Final netlists
--------------

After the merge, ``make compare-release-netlist COMPARE_RUNS=refused_band3`` ran on the working build's
final netlists of commit f80d99f, whose layouts equal those of the release run ``release_9``:

.. code-block:: none

   compare-release refused_band3: PASS, 3582 clocks, every output of das_top and of the four copies equal but scan_e, scan_out (bench: BENCH PASS on the reference, BENCH PASS under test)

Not run
-------

Gate simulation of either level's own netlist, and sign-off's bench, coverage and mutant runs, which
take only the design files' lists, did not run the case. No RTL, constraint or layout changed.
