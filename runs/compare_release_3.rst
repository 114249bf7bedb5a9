compare_release_3: release 1.2 against release 1.1, clock by clock
==================================================================

Release 1.2 must show every port of both levels exactly as release 1.1 does. ``make compare-release``
(``tests/compare_release``) now takes release 1.1's RTL from commit b719090 and simulates the locked
bench on it and on the design under test, writing every output of the four copies and every output of
``das_top`` (stream, launch strobes, ring and scan outputs) once a clock. It runs all thirteen runs that
the two levels' bench lists name, since a gate can break a different state in each: ``workload``,
``switches``, ``limits``, ``rst``, ``ring_rst``, ``registers``, ``refused``, ``min_stagger``,
``bins1000``, ``bins2048``, ``period8624``, ``drift`` and ``disabled``. A crash, a missing bench
verdict, an empty or unparsed file, a clock out of order or a port list that differs from the RTL's
output ports fails a run.

On release 1.2's RTL (commit 3b906e2, two threads):

.. code-block:: none

   compare-release workload: PASS, 5356 clocks, every output of das_top and of the four copies equal (bench: BENCH PASS on the release, BENCH PASS under test)
   compare-release drift: PASS, 56776 clocks, every output of das_top and of the four copies equal (bench: BENCH PASS on the release, BENCH PASS under test)

and the same line for the other eleven runs. ``make compare-release-netlist``, an own check of ``make
signoff``, puts both levels' final netlists under test and leaves out each copy's ``scan_e`` and the
top's ``scan_out``, which carry the chains' ends where the RTL ties them low. In the sign-off run at the
release layouts (``signoff_r12_2``) all thirteen passed:

.. code-block:: none

   compare-release workload: PASS, 5356 clocks, every output of das_top and of the four copies equal but scan_e, scan_out (bench: BENCH PASS on the release, BENCH PASS under test)

The bad input is a clock gate whose enable comes one clock late (``LATE_GATE=1``): the script copies the
RTL under test and passes every ``lib_clock_gate`` enable through one register first. On release 1.2's
RTL every run fails, most with the stream stopped:

.. code-block:: none

   compare-release workload: FAIL, outputs differ in 4537 of 5356 clocks, and the run takes 20158 clocks against the release's 5356 (bench: BENCH PASS on the release, BENCH FAIL 1 errors under test)
   compare-release registers: FAIL, outputs differ in 4812 of 17370 clocks, and the run takes 30000 clocks against the release's 17370 (bench: BENCH PASS on the release, BENCH FAIL 3 errors under test)

On the RTL of commit b5dd213, whose function is release 1.1's, ``LATE_CORDIC=1`` (the CORDIC one clock
late) failed 12 of 13 runs with the bench passing, as in run ``compare_release_1``, and ``LATE_GATE=1``
failed 12 of 13 (``registers``, which streams no bin, passed: that RTL had no gate outside the data
path). The same runs on release 1.1's final netlists passed. The comparison script was also fed hand-edited output files (one changed top
port, an empty file, an unparsed or short line, a missing top line, a late header, an unknown ignored
port), each with the expected verdict.

What was not run: a bad netlist in netlist mode.
