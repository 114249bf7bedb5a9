ci_16: CI with the derivative's levels at the pinned thread count
==================================================================

``.ci/run`` ran in a clean clone of commit 7733f9e with an empty home folder and an empty build folder,
on an otherwise idle machine of 15 cores, so each of its two targets at a time ran at the eight threads
that ``tools/tools.mk`` pins (``make -k -j 2 --output-sync=target check``). It exited 0 after 954 s
(15.9 minutes), against the 20 minutes that the issue allows and the 11 minutes that ``ci_15`` had
estimated from ``ci_12``'s figures.

.. code-block:: none

   PASS  design, bench, coverage, mutants      das_band, das_band_4k, das_top, das_top_4k
   SIGNOFF PARTIAL (early, as CI runs it)      each partition on its placed DEF, each top on its netlist
   eqcheck Verdict: EQUIVALENT                 both partitions' placed netlists against their RTL
   FLOORPLAN PASS                              das_band, das_band_4k
   unit-compare                                PASS on all seventeen bench runs and the CIC's random run

The mutant runs set the time: 215 s for ``das_band``, 243 s for ``das_band_4k`` and 489 s for one of the
top levels, as the log gives them. The estimate of ``ci_15`` took ``ci_12``'s 10.6 minutes for release
2.0's levels alone and left out that two targets at eight threads each share 15 cores here; the figure of
this run is measured, not estimated.
