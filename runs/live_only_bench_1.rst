live_only_bench_1: release 1.3's change in the model, cases, bench and release comparison
=========================================================================================

Release 1.3 adds CONTROL bit 1 of the top, ``LIVE_ONLY``. The frozen model, cases and bench stay as they
are, and the change comes as three patches in ``eco/`` beside ``eco/rtl.patch``, which make applies to
the copy in ``build/eco/src``:

- ``model.patch``: the set carries ``live_only``, the ring model's CONTROL is 2 bits wide, and
  ``run_epoch`` leaves out every word of live = 0 that leaves while the bit is in force. A word leaves 35
  to 38 clocks after its bin time (measured on the RTL with ``+dump`` in run ``rst``: 35 clocks plus the
  slot wait), and the model stops on a word of live = 0 whose slot wait spans a change of the bit. Two
  model tests were added, so 33 pass.
- ``cases.patch``: the generator and the files it writes. Record word 7 is the top's CONTROL, two new
  record kinds stand for a commit cut by ``ring_rst_n`` and for a set written without a commit before
  ``rst_n``, and two header words give the start of a second section of words for the epochs after a
  reset and a fixed end of the stream. Every case of the frozen design comes out byte for byte as it was.
- ``tb.patch``: the CONTROL image is 2 bits wide, so run ``registers`` now reads bit 1 back, and the
  runs ``live_only`` and ``live_rst`` are added. ``+cases=DIR`` points the bench at the copy's cases,
  since sign-off runs every bench from the project's root.

``designs/das_top_eco.json`` lists twelve runs, so it takes the two new runs in place of two others.
It first left out ``bins2048`` and ``period8624``, but sign-off's mutant draw of ``das_top_eco`` then
kept two survivors that only ``bins2048`` catches (a read enable of band 2's last SRAM bank and the
top's U store bank selects by bin bits 10 and 9), so ``min_stagger`` leaves the list in its place. The cases'
README in the copy gives the reason, and both runs stay in ``das_top``'s list and in the comparison.

The comparison with release 1.2
-------------------------------

A plain comparison fails on a correct ECO, because ``registers`` writes CONTROL with bit 1 set. It
would also be unfair on the new runs, whose bench used to wait for a number of stream words: on release
1.2, which sends more words, it would move on earlier and drive other inputs. The new runs therefore
wait a fixed number of clocks (header word 24), and on both RTLs they take the same number of cycles
(11438 and 4303).

``COMPARE_CHANGE=live_only`` makes ``tests/compare_release/compare.py`` predict the change from release
1.2's outputs before it compares. The probe also writes the bench's ``rst_n``, ``ring_rst_n`` and a
count of ring clock edges. From these alone the script decodes every frame that leaves ``ring_out``,
keeps the written bit of the top's CONTROL (0 after ``ring_rst_n``), and finds each set's first launch
as the rise of ``launch_strobe[0]`` whose band-0 lane mark on copy 1's ``lch_w`` lasts two clocks. At
that launch the bit takes the value of the last commit since the previous one, or of the ring at a
release of ``rst_n``. ``rst_n`` takes it out of force. While it is in force, every word of live = 0 is
predicted as all-zero outputs, and every read-back of CONTROL gets bit 1 from the written value. A
commit cut by ``ring_rst_n`` after the last whole commit must carry the same bit, or the script stops.
``make compare-release-eco`` runs it with the copy's bench and cases on both sides, and
``make compare-release-eco-netlist`` (an own check of the ECO) does the same on the final netlists. The
script copies the bench, cases and design under test first, because make replaces ``build/eco/src``
whenever a source changes.

Results
-------

Sign-off's bench on the copy (``make bench-das_top_eco``, 4 threads):

.. code-block:: none

   PASS  bench        16 of 16 items passed, 30 s
   figures: rtl_simulation_s 4.004

The comparison, every port of both levels in every clock, at commit 925a2f1 with these patches:

============================================= ======== ===================================================
design under test                             runs     result
============================================= ======== ===================================================
release 1.2's RTL (prediction checked alone)  15       12 pass; ``registers`` differs in 28 clocks
                                                       (``ring_out``), ``live_only`` in 1184 and
                                                       ``live_rst`` in 512, on the predicted ports alone
the copy's RTL                                15       15 pass
the ECO's final netlists                      15       15 pass, ``scan_e`` and ``scan_out`` left out
copy with the word-valid gate inverted        3        ``live_only`` and ``live_rst`` fail
copy with the active ``live_only`` on ``clk`` 3        ``live_only`` fails
============================================= ======== ===================================================

.. code-block:: none

   compare-release live_only: PASS, 11437 clocks, every output of das_top and of the four copies as predicted: 1171 words of live = 0 removed while LIVE_ONLY was in force (from 2 launches) and 1709 kept, 3 of 13 read-backs of CONTROL with bit 1 set, nearest word of live = 0 0 clocks from a launch that changes the bit (bench: BENCH FAIL 3651 errors on the release, BENCH PASS under test)
   compare-release live_rst: PASS, 4302 clocks, every output of das_top and of the four copies as predicted: 512 words of live = 0 removed while LIVE_ONLY was in force (from 1 launch) and 512 kept, 1 of 5 read-backs of CONTROL with bit 1 set, nearest word of live = 0 86 clocks from a launch that changes the bit (bench: BENCH FAIL 614 errors on the release, BENCH PASS under test)
   compare-release registers: PASS, 17407 clocks, every output of das_top and of the four copies as predicted: 0 words of live = 0 removed while LIVE_ONLY was in force (from 0 launches) and 0 kept, 6 of 9 read-backs of CONTROL with bit 1 set (bench: BENCH FAIL 6 errors on the release, BENCH PASS under test)

The other twelve runs predict no change and pass with every output equal. The netlists were
``build/das_top_eco/final.v`` (SHA-256 prefix 5c858d93ff71d1c4) and ``build/das_band/final.v``
(2dff3276d2c542f1). The word of live = 0 at 0 clocks leaves in the very clock of a launch that changes
the bit, so ``live_only`` checks the first judged word exactly.

The two bad copies are made inside the script (``INVERTED_LIVE=1``, ``UNGATED_LIVE=1``):

.. code-block:: none

   compare-release live_only: FAIL, outputs differ in 1920 of 11437 clocks (bench: BENCH FAIL 3651 errors on the release, BENCH FAIL 2901 errors under test)
         clock 2002 top: out_valid 0 -> 1, out_phase 00000 -> 04090
   compare-release live_only: FAIL, outputs differ in 459 of 11437 clocks (bench: BENCH FAIL 3651 errors on the release, BENCH FAIL 1905 errors under test)
         clock 1402 top: out_valid 1 -> 0, out_phase 0cdfe -> 00000

The second is a word of shot 1 that the bad copy drops once the commit for shot 2 is taken, a shot too
early. ``live_rst`` passes with that copy, since its only commit comes before the first launch. The
copy's own bench fails on both bad copies as well. The frozen comparison (``make compare-release``) was
run again on ``rst`` and ``min_stagger`` (both pass) and with ``LATE_GATE=1`` (fails).

What failed on the way
----------------------

The first sign-off bench failed both new runs (``tests/cases/live_only/case.hex is missing``), because
the bench read the project's own cases. ``+cases`` fixed it. The first ``make compare-release-eco`` lost
its last six runs (``getcwd: cannot access parent directories``) when a change in ``tests/`` made make
replace ``build/eco/src`` under the running simulations. The script now works on its own copies.

Not run or not checked
----------------------

- Coverage, mutants and gate-level simulation of ``das_top_eco`` with the new run list.
- A refused set that carries ``LIVE_ONLY``. The comparison would take the refused commit's bit if it
  were the last one before a launch, and then fail.
- A hand-made input for the script's stop on an unpredictable bit.
