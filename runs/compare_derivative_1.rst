compare_derivative_1: both products against release 2.0's RTL
===============================================================

The bin width is now a parameter of every unit that holds a bin, and the 4,096-bin derivative
(``das_top_4k`` with ``das_band_4k``) shares those units with release 2.0's levels. Two things must
hold. Release 2.0's levels must still show every output of release 2.0's RTL (commit c4dfe21) in every
clock, and the derivative must show release 2.0's outputs wherever the specification does not say that
the products differ. Every run below is at commit 8460861, which holds the bench and cases of both
products, simulated at 8.000 ns with 6 threads.

Release 2.0's levels
--------------------

``make compare-release`` and ``make unit-compare`` now take release 2.0's RTL from git at c4dfe21 as it
stands. Release 1.3's comparison stays available with ``COMPARE_RELEASE=6aad8a1
COMPARE_PATCH=7e987ec:eco/rtl.patch``. The release's units name the old package types (``dec_tag_t`` and
so on), so the shadow generator rewrites them as ``bin_types#(11)::...`` in the release's copy. It then
accepts a unit under test that has gained ``BIN_W``, and its shadow stops at elaboration if it is bound
to a unit whose ``BIN_W`` is not 11. The late CORDIC's wrapper takes ``BIN_W`` as well.

================================= ========================================= ========= ==============
run                               under test                                runs      result
================================= ========================================= ========= ==============
``compare_release_5``             RTL                                       17        17 pass, 108 s
``compare_release_5_netlist``     final netlists of run ``release_9``       17        17 pass, 147 s
``unit_compare_3``                RTL, five units in four copies, and the   17 and    all pass, 73 s
                                  CIC on 400,000 random clocks              random
================================= ========================================= ========= ==============

.. code-block:: none

   compare-release: /work/wt-compare4k/rtl against release c4dfe21
   compare-release drift: PASS, 56826 clocks, every output of das_top and of the four copies equal (bench: BENCH PASS on the reference, BENCH PASS under test)
   unit-compare random band_cic: PASS, cic compare: 400000 clocks, 99977 instants (50331 odd, 122 in consecutive pairs), 1959 restarts, 2 resets, 0 mismatches

The release layouts' netlists (``das_top/final.v`` and ``das_band/final.v`` of ``release_9``, SHA-256
prefixes dd02489fcdb248f1 and cd7c280ea6a1c6a7) still name the modules and ports that the comparison
reads, so they were passed as ``NETLIST``, with each copy's ``scan_e`` and the top's ``scan_out`` left
out. Release 2.0's levels built from the present sources were not laid out in this run, so ``make
compare-release-netlist`` waits for the next layouts of both levels.

Every bad copy still applies and fails (``compare_release_5_bad``, ``build/compare_release_bad/NAME``, 112
to 146 s each), on the same runs as against release 1.3 (``runs/compare_release_4.rst``) with
``refused_band3`` added:

=================== ====== ======================================================
bad copy            failed runs that pass
=================== ====== ======================================================
``LATE_GATE``       17     none
``LATE_CORDIC``     16     ``registers``
``INVERTED_LIVE``   3      all but ``live_refused``, ``live_only``, ``live_rst``
``UNGATED_LIVE``    2      all but ``live_refused``, ``live_only``
``UNCHECKED_LIVE``  1      all but ``live_refused``
=================== ====== ======================================================

``make unit-compare UNIT=band_phase BAD=1`` failed all seventeen runs.

The derivative against release 2.0
----------------------------------

``make compare-derivative`` runs release 2.0's RTL (from git) on each case of ``tests/cases`` and the
derivative's RTL on the case of the same name in ``tests/cases_4k``, with the same bench built with
``DAS_4K``. ``tests/compare_derivative/cases.py`` first requires the two cases to hold the same stimulus,
records and flow words, so that only the magic word, the watchdog and the expected words differ. A probe
(``tests/compare_derivative/probe.sv``) writes every output of the top and of the four copies once a
``clk`` cycle and the ring's outputs once a ``ring_clk`` cycle, with the bench's pins beside them.

Each run is split at every release of ``rst_n``, counted at the first rising edge of ``clk`` that sees
it high (a pulse shorter than a clock counts too). Each part is aligned at its first rise of
``launch_strobe[0]``, and that rise is checked against the start-up rule (*DAS demodulator core:
architecture plan*, section 14.2). With S the set's start, release 2.0 rises at max(S, 528) + 3 clocks
after the release and the derivative at max(S, 1040) + 3, two clocks fewer in scan mode, which bypasses
the reset synchronizer. Release 2.0's launch gives S when it comes later than its wait, so the
derivative must rise at the later of release 2.0's rise and 1,043.

The core outputs are then compared in every clock of the part:

* Before the launch, the derivative holds what release 2.0 shows until its own launch. The sample lane
  ``smp_w`` is left out there and in the first 2 clocks after the launch, since it carries the random
  pairs that the bench drives before a launch.
* From the launch every output is compared, up to the next assertion of ``rst_n`` in either run or the
  first clock in which the bench's pins differ. While ``rst_n`` is asserted the outputs are compared again,
  aligned at the assertion.
* The stream is predicted, not copied. The top's slot counter runs from the core's reset, so its phase
  against the launch moves with the launch. In the first part of most runs the two launches lie 170 to
  490 clocks apart, which is not a multiple of 4, so a word leaves up to 3 clocks away from release
  2.0's. The specification leaves the slot phase open (interface document, section Output stream). Each of
  release 2.0's words is tied to its result beat on copy 3's ``res_e`` (it is ready 3 clocks after the
  beat) and checked to leave in the first slot of its lane. The derivative's word must then be in the
  first slot of the lane under its own slot phase. In the last 3 clocks before a reset the stream is left
  out, because a word that waits there leaves in one product and is cut in the other.

The ring runs on its own clock, and the host's frames after a launch come at other ``ring_clk`` phases in
the two runs, so the ring is compared frame by frame. Both runs must send the same frames and ring
resets. On every byte output (``ringft_w``, each copy's ``ring_e`` and ``ring_out``) byte n of each frame
must be equal at that output's own delay, and every other cycle must be idle. ``ring_clk_w`` and
``ring_rst_n_w`` are compared cycle by cycle from each host event to the next. Three kinds of read-back
are predicted:

============================= =================================== =====================================
read                          release 2.0                         derivative
============================= =================================== =====================================
``N_BINS`` not written since  2048                                4096
the ring reset (and the top's
shadows)
``N_BINS`` written            value & 0xFFF                       value & 0x1FFF
``SHOT_PERIOD`` not written   2064                                4112
top STATUS bits 1 and 2       clears done from 530 clocks after   clears done from 1,042 clocks after
                              the release, running from the clock the release, running from the clock
                              before the launch                   before the launch
============================= =================================== =====================================

A STATUS bit read within 40 to 160 ns of its change on the core side may show either value, since it
crosses two ring edges of synchronizer. The same prediction is checked on release 2.0's own reads. The
band STATUS reads are required equal and were.

``bins2048`` holds release 2.0's reset value of ``N_BINS`` in its sets, so release 2.0's bench leaves the
register unwritten while the derivative's writes it, and the products' ring traffic differs. That run is
checked against the model alone, by the derivative's bench on its own case, and the comparison's output
names it.

Run ``compare_derivative_1`` (``build/compare_derivative``, 167 s) passed all seventeen runs:

.. code-block:: none

   compare-derivative workload: PASS, 1 part, first launch 873/1043 clocks after the release (release 2.0/derivative), 5590 clocks and 10058 ring values compared, 4106 stream words retimed, 3 read-backs predicted (1 STATUS bits near a change taken either way), every output equal as predicted (bench: BENCH PASS on the reference, BENCH PASS under test)
   compare-derivative bins2048: PASS, bins2048 relies on the reset set (record 0 band 0 N_BINS 2048, record 0 band 1 N_BINS 2048, ...), checked against the model alone (bench: BENCH PASS under test)

============= ===== ============================= ====== =========== =========== ========== ======
run           parts first launch (2.0/derivative) clocks ring values words moved read-backs either
============= ===== ============================= ====== =========== =========== ========== ======
workload      1     873/1043                      5590   10058       4106        3          1
rst           3     713/1043, 531/1043, 531/1043  7522   11565       456         3          1
ring_rst      1     833/1043                      20491  45678       8192        13         1
limits        1     833/1043                      11252  22074       8896        3          1
refused       1     713/1043                      10310  24158       2080        3          1
bins1000      1     553/1043                      21294  35674       20007       2          1
period8624    1     833/1043                      18978  31355       768         3          1
switches      1     713/1043                      18628  39541       14130       3          1
live_refused  1     753/1043                      10452  19595       2496        3          1
disabled      1     713/1043                      31594  52158       8594        3          1
registers     2     21523/21523, 529/1041         27096  82120       0           51         2
drift         1     673/1043                      57194  91991       17938       3          1
live_only     1     753/1043                      11782  24936       2861        4          1
live_rst      2     713/1043, 531/1043            5203   9299        100         3          1
min_stagger   1     593/1043                      3050   5105        161         2          1
refused_band3 1     713/1043                      3910   7996        224         3          1
============= ===== ============================= ====== =========== =========== ========== ======

``bins2048`` was checked by the derivative's bench alone and passed. The last column counts the STATUS
bits read within the synchronizer's window of a change, where either value is taken.

After a reset in mid-stream both products wait for their clears, and the shift is 512 clocks, so no word
moves. In the first part the shift is 170 to 490 clocks, and in ``registers`` the first set is taken at
clock 21,523 in both, so there is none. The last 35 clocks of ``registers`` are left out because the
bench clears ``scan_mode`` at a ring edge, which falls in another clock of each run.

The bad copy ``EARLY_LAUNCH=1`` ends the start-up wait one cycle early in a copy of ``rtl/``, so that a
launch that waits for the clears comes a clock early (run ``compare_derivative_1_early``,
``build/compare_derivative_early``, 175 s). Sixteen runs failed on the rule with every aligned output
equal, and the derivative's bench failed them too. ``bins2048``, checked by the bench alone, passed,
since its first set is taken after the wait:

.. code-block:: none

   compare-derivative workload: FAIL, a bench does not end in BENCH PASS, 1 part, first launch 873/1042 clocks after the release (release 2.0/derivative), 5590 clocks and 10058 ring values compared, 4106 stream words retimed, 3 read-backs predicted (1 STATUS bits near a change taken either way): 1 rule failures, outputs differ in 0 (bench: BENCH PASS on the reference, BENCH FAIL 1 errors under test)
         part 0: the derivative launches 1042 clocks after the release, expected 1043 (release 2.0 873)

The netlist form was run on the derivative's final netlists that stood in ``/var/cache/iowa-das/build`` at
the time, copied first (``das_top_4k/final.v`` and ``das_band_4k/final.v``, SHA-256 prefixes
03e13efc061120a5 and adbae48b65748285, run ``compare_derivative_1_netlist``,
``build/compare_derivative_layouts/netlist``, 205 s). All seventeen runs passed with ``scan_e`` and
``scan_out`` left out. Which commit those layouts were built from was not checked.

For the specification
---------------------

The architecture plan (section 14.2) says that every output is equal after the alignment, apart from the bin's width
and the reset values that the ring reads back. Two more differences follow from the rules that the
specification already has, and the comparison predicts them. The stream's words leave at the
derivative's own slot phase, anywhere in their window of T + 35 to T + 38. The top's STATUS shows clears
done and running at the derivative's own start-up, so a read between the two products' launches differs.

Not run or not checked
----------------------

- ``make compare-release-netlist`` and ``make compare-derivative-netlist`` on layouts built from this
  commit, and a bad netlist in either netlist form.
- Runs of the derivative that release 2.0 has no case for (``bins4096``) are not in the comparison. They
  are checked against the model by the derivative's bench.
- The stream's retiming and the STATUS prediction rest on two figures read off release 2.0's RTL (a word
  is ready 3 clocks after its beat leaves copy 3, and the status crosses two ring edges). Both are checked
  on release 2.0's own outputs in every run, but no bad copy that moves only a word within its slot
  window was tried.
