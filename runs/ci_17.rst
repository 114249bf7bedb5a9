ci_17: CI at release 2.2
========================

``.ci/run`` ran in a clean clone of commit b6d20fb with an empty home folder and an empty build folder,
with two targets side by side at the pinned eight threads each. It passed in 789 seconds (13.2 minutes):
bench, coverage and mutants at all four levels, early sign-off on each partition's placed layout and each
top's netlist, both partitions' flow through placement with their equivalence and floorplan checks, and
the units' comparison with release 2.0's on all eighteen bench runs, ``commit_paths`` included.

.. code-block:: none

   unit-compare commit_paths: PASS, mismatches: band_nco_mix 0 in 4 copies (163024 changes), ...
   FLOORPLAN PASS
   rc 0 after 789 s
