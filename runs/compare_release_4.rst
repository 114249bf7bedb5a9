compare_release_4: release 2.0's RTL against release 1.3, at both levels' ports and unit by unit
==================================================================================================

Every RTL change of release 2.0 must leave every output of both levels as release 1.3 has it, in every
clock of every bench run. Release 1.3's RTL is not a commit of its own. It is release 1.2's ``rtl/`` at
6aad8a1 with ``eco/rtl.patch`` as it stood at 7e987ec, so ``tests/compare_release/reference.sh`` builds it
from git for both comparisons. At the start of release 2.0 the RTL on main equals it file for file.

The release comparison
----------------------

``make compare-release`` no longer predicts the differences of the LIVE_ONLY change. Both sides run the
same bench and cases and must agree exactly. The runs are both design files' bench lists, read from the
design files, with ``min_stagger``, ``period8624`` and the new ``live_refused``, which makes sixteen. A run
now also fails when the bench under test does not end in BENCH PASS, even if every output is equal.

In run ``compare_release_4``, on the RTL at 9c9d817 simulated at 8.000 ns (``build/compare_release``, 94 s):

.. code-block:: none

   compare-release: /work/wt-verify/rtl against release 6aad8a1 with 7e987ec:eco/rtl.patch
   compare-release drift: PASS, 56826 clocks, every output of das_top and of the four copies equal (bench: BENCH PASS on the reference, BENCH PASS under test)
   compare-release live_refused: PASS, 10162 clocks, every output of das_top and of the four copies equal (bench: BENCH PASS on the reference, BENCH PASS under test)

All sixteen runs pass. The same sixteen, with the scripts of 887f528, passed before the scripts moved into
``reference.sh`` and ``runs.py``. With those scripts each bad copy was run once on all sixteen runs, each
in its own folder (run ``compare_release_4_bad``, ``build/compare_release_NAME``):

================== ================================================== ====== ===================================
bad copy           change                                             failed runs that pass
================== ================================================== ====== ===================================
``LATE_GATE``      every clock gate's enable one clock late           16     none
``LATE_CORDIC``    band_cordic's outputs one clock late               15     ``registers`` (no bin streams)
``INVERTED_LIVE``  the LIVE_ONLY gate drops the live words            3      all but ``live_only``,
                                                                             ``live_rst``, ``live_refused``
``UNGATED_LIVE``   the active LIVE_ONLY bit on the ungated clock      2      all but ``live_only``,
                                                                             ``live_refused``
``UNCHECKED_LIVE`` LIVE_ONLY kept from every set that crosses,        1      all but ``live_refused``
                   refused or not, in force from the next shot end
================== ================================================== ====== ===================================

.. code-block:: none

   compare-release live_refused: FAIL, the bench does not end in BENCH PASS under test, outputs differ in 512 of 10162 clocks (bench: BENCH PASS on the reference, BENCH FAIL 257 errors under test)
         clock 2693 top: out_valid 1 -> 0, out_phase 0f743 -> 00000, out_band 3 -> 0

That is ``UNCHECKED_LIVE``: band 3's words of live = 0 vanish from shot 3 on, the shot after the first
refused set that carries LIVE_ONLY. The bench-verdict rule was seen to fail alone on a copy of the tree
with one expected word of ``min_stagger`` altered. There every output was equal and both benches failed.

``LATE_CORDIC`` had not compiled since ae8c772, when ``band_cordic`` gained ``scan_en`` and the copy's
wrapper did not. That copy failed every run on a simulator error rather than on a difference. The wrapper
now has the port, and its failures are real differences (for example ``res_e`` of copy 0 at clock 845 of
``live_refused``). Fourteen of its fifteen failing runs pass the bench.

The netlist form was tried on release 1.3's own final netlists from the release run ``release_8``
(``das_top_eco/final.v``, SHA-256 prefix ba630988fa4c9aca, and ``das_band/final.v``, 2dff3276d2c542f1),
passed as ``NETLIST`` to ``make compare-release`` (run ``compare_release_4_netlist``,
``build/compare_release_r13``, 119 s). All sixteen runs
passed with ``scan_e`` and ``scan_out`` left out:

.. code-block:: none

   compare-release drift: PASS, 56826 clocks, every output of das_top and of the four copies equal but scan_e, scan_out (bench: BENCH PASS on the reference, BENCH PASS under test)

The refused LIVE_ONLY run
-------------------------

The locked bench runs ``live_refused`` from its case as a plain run. It takes the set of ``live_only`` with
band 2 disabled, so band 3's words are never live, and commits three refused sets that would set
LIVE_ONLY, an accepted one that sets it, a refused one that would clear it and an accepted clear
(``tests/cases/README.rst``). ``python3 tests/gen_cases.py`` rewrote every case, and ``git status`` showed
only the new folder. The generator's check of the run printed:

.. code-block:: none

   live_refused: record at shot 2 is refused for: bin 0 of band 1 only 11 clocks after band 0
   live_refused: LIVE_ONLY 1 refused at shot 2: 384 words of live = 0 in shots 3 to 8, all sent
   live_refused: LIVE_ONLY 0 refused at shot 11: 128 words of live = 0 in shots 12 to 13, all dropped

In the RTL the bit is staged with the rest of the set, and only at a take. ``UNCHECKED_LIVE`` stands for
a restructure that takes LIVE_ONLY, which the check does not judge, around the check. Of the sixteen
runs only this one catches it.

Whether ``das_band``'s list could carry the run
-----------------------------------------------

``das_top``'s list is full at twelve runs. ``make bench-das_band`` (run ``das_band_bench_8``, ``build/signoff/das_band-bench``, at
add04cd) caught 27 of 30 drawn mutants and 16 of 20 in control logic, with 100% of lines and 276 of 277
branches. Its ``mutants.csv`` names one catching run per mutant: workload 33, rst 3, bins1000 3,
switches 2, limits 1, registers 1, and none for ``ring_rst``, ``refused``, ``bins2048``, ``period8624``,
``drift`` or ``disabled``. A copy of the tree at 887f528 whose ``das_band`` list had ``live_refused`` in
place of ``drift`` (run ``das_band_bench_9``, ``signoff run --only design,bench,coverage,mutants``,
``build/signoff/das_band-trial_drift``)
gave the same figures:

==================== ==================== =====================================
figure               list as committed    ``live_refused`` in place of ``drift``
==================== ==================== =====================================
bench                16 of 16, 28 s       16 of 16, 25 s
lines, branches      100%, 276 of 277     100%, 276 of 277
mutants, all         27 of 30             27 of 30
mutants, control     16 of 20             16 of 20
survivors            2, 6, 12, 91, 94,    the same
                     96, 104
rtl_simulation_s     3.653                2.896
==================== ==================== =====================================

The catching run moved between sessions (``live_refused`` was named for one mutant that ``registers``
caught before), so the column names only one run that catches each mutant. ``drift`` stays in
``das_top``'s list and in both comparisons, so CI would still run it.

The unit comparison
-------------------

``make unit-compare`` binds release 1.3's copy of ``band_nco_mix``, ``band_cic``, ``band_comp_fir``,
``band_cordic`` and ``band_phase``, renamed ``NAME_release``, beside each of the unit's four instances in
the full design (``tests/unit_compare/shadow.py``). The copy takes the instance's own inputs, and every
output is compared at every falling clock edge on the sixteen bench runs. The CIC also runs 400,000
clocks of random legal tags and samples against release 1.3's unit. In run ``unit_compare_2`` at 9c9d817
(``build/unit_compare``, 62 s) every run passed:

.. code-block:: none

   unit-compare workload: PASS, mismatches: band_nco_mix 0 in 4 copies (21600 changes), band_cic 0 in 4 copies (10784 changes), band_comp_fir 0 in 4 copies (16160 changes), band_cordic 0 in 4 copies (10760 changes), band_phase 0 in 4 copies (8264 changes)
   unit-compare random band_cic: PASS, cic compare: 400000 clocks, 99977 instants (50331 odd, 122 in consecutive pairs), 1959 restarts, 2 resets, 0 mismatches

``make unit-compare UNIT=NAME BAD=1`` delays every output of the unit by one clock. In run ``unit_compare_2_bad``,
for each of the five units all sixteen runs failed, and the random run failed for the CIC (199,936 mismatches). The folders
are kept in ``build/unit_compare_bad/NAME``:

.. code-block:: none

   unit-compare workload: FAIL, mismatches: band_phase 8264 in 4 copies (8264 changes)
       UNIT MISMATCH das_top_tb.dut.u_band3.u_phase.u_shadow clock 529: result 000000000/000000000 enable_load 0/0 clear_done 0/1

On these late copies the bench itself failed only ``live_only``. The other fifteen runs passed, so a
clock slip inside a band shows in the unit comparison and the release comparison, not in the bench.
A unit list with a name outside the five, or a release unit whose ports differ, stops the script.

Not run or not checked
----------------------

- ``make compare-release-netlist`` on release 2.0's netlists, which do not exist yet, and a bad netlist
  in netlist mode.
- Random stimulus for any unit but the CIC.
- Coverage and mutants of ``das_top``'s bench with ``live_refused``, which its design file does not list.
