ci_18: CI at release 2.3
========================

``.ci/run`` ran in a clean clone of commit 6f5478b with an empty home folder and an empty build folder,
with two targets side by side at the pinned eight threads each. It passed in 731 seconds (12.2 minutes):
bench, coverage and mutants at all four levels, the bench runs that no design file lists on the RTL of
both products (``make bench-extra``, ``power_up`` among them), early sign-off on each partition's placed
layout and each top's netlist, both partitions' flow through placement with their equivalence and
floorplan checks, and the units' comparison with release 2.0's on all nineteen bench runs.

.. code-block:: none

   bench-extra das_top power_up: PASS
   bench-extra das_top_4k power_up: PASS
   unit-compare power_up: PASS, mismatches: band_nco_mix 0 in 4 copies (81988 changes), ...
   unit-compare: PASS
   rc 0 after 731 s
