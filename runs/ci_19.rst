ci_19: CI with the run registers' new frames
============================================

``.ci/run`` ran in a clean clone of commit aae76e9 with an empty home folder and an empty build folder,
with two targets side by side at the pinned eight threads each. It passed in 1,184 seconds (19.7
minutes): bench, coverage and mutants at all four levels, whose bench lists carry ``registers`` with its
cut write to ``N_BINS`` and its writes with no idle byte between them (``runs/ring_frames_1.rst``), the
bench runs that no design file lists on the RTL of both products (``make bench-extra``), early sign-off on
each partition's placed layout and each top's netlist, both partitions' flow through placement with their
equivalence and floorplan checks, and the units' comparison with release 2.0's on all nineteen bench runs.

.. code-block:: none

   PASS  bench        16 of 16 items passed (each of the four levels)
   bench-extra das_top power_up: PASS
   bench-extra das_top_4k power_up: PASS
   unit-compare registers: PASS, mismatches: band_nco_mix 0 in 4 copies (111864 changes), ...
   rc 0 after 1184 s

The time is 7.5 minutes longer than ``ci_18``'s with the same targets. The tops' mutant runs took 628
and 647 seconds; ``ci_18``'s record gives no time per check, so where the difference arose was not found.
