confirm_1: the release flow again after the commits that followed release 1.1
==============================================================================

The commits after the release commit b719090 change no RTL, constraint or layout script, but they
change the Makefile: synthesis and layout stages now depend on content stamps of their sources, and
the own checks of ``make signoff`` include the comparison with release 1.0 on the final netlists. This
run repeats the release run at commit 191dadb to show that the flow still builds the same layouts and
passes. It is not a new release.

As for ``release_3``: a clean clone beside the locked limits, ``build/`` a link to an empty folder, an
empty home folder, then ``make signoff SIGNOFF_FLAGS=--release`` (22 minutes 11 seconds on eight threads,
exit 0) and ``make handoff`` (28 seconds, exit 0).

``make equiv-top`` proved the routed top equal to its RTL, with the copies and SRAMs as boxes; the
equivalence checker's verdict line is in ``tools/logs/equivalence_verdicts.txt``.

.. code-block:: text

   SIGNOFF PASS das_band: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS das_top: 31 passed; not applicable: frozen, rebuilt, faults
   FLOORPLAN PASS
   FLOORPLAN PASS
   das_band: SCAN PASS: 8 chains, 3388 flops, 565 shifts
   das_top: SCAN PASS: 8 chains, 16671 flops, 2301 shifts
   xprop rst: XPROP PASS: 6095 cycles checked (BENCH PASS)
   xprop ring_rst: XPROP PASS: 20211 cycles checked (BENCH PASS)
   FLAT func slow: PASS, setup 0.080 ns, hold 0.221 ns
   FLAT func typ: PASS, setup 3.324 ns, hold 0.130 ns
   FLAT func fast: PASS, setup 3.648 ns, hold 0.063 ns
   FLAT shift slow: PASS, setup 22.609 ns, hold 0.221 ns
   FLAT shift typ: PASS, setup 23.053 ns, hold 0.130 ns
   FLAT shift fast: PASS, setup 23.290 ns, hold 0.063 ns
   rtl min_stagger: LATENCY PASS      rtl bins1000: LATENCY PASS
   netlist min_stagger: LATENCY PASS  netlist bins1000: LATENCY PASS
   compare-release workload: PASS, 5356 clocks, every output of the four copies equal but scan_e
   compare-release switches: PASS, 18248 clocks, every output of the four copies equal but scan_e
   compare-release limits: PASS, 10980 clocks, every output of the four copies equal but scan_e
   build/handoff: 23 files; das_band: SIGNOFF PASS das_top: SIGNOFF PASS

Both levels' GDS came out the same to the byte as in the release run (SHA-256 ``99d56dd1d66c1463`` and
``b1c39ebbbea39cbd``), and sign-off's figures are those of ``release_3``: setup +0.081 and +1.119 ns,
hold +0.063 and +0.071 ns, power 29.288 and 141.05 mW. The mutant runs left the same survivors.

Content stamps
--------------

In the working build folder, whose layouts are the release's, touching every RTL file, constraint,
layout script and ``tools/tools.mk`` and then running ``make layout-das_band layout-das_top`` rebuilt
nothing. A blank line appended to ``flow/common/gds.py`` rebuilt the partition's GDS (5 s), restoring the
file rebuilt it once more, and a third call did nothing; the GDS and then the top's, which reads it,
came out as before (MD5 ``2fbfbddc29ea348b`` and ``e632d074d47d7598``).

CI
--

``.ci/run`` (``make -k check``) then ran from a clean clone of commit b1ee5a5 with an empty home folder
and an empty build folder, and passed in 8 minutes 58 seconds (run ``ci_3``).
It passed again from a clean clone of 9cf89e0, after the probes and the glitch power estimate were
added, in 8 minutes 58 seconds (run ``ci_4``).
