ci_13 to ci_15: CI with the derivative's levels
===============================================

``make check`` now covers both products: bench, coverage and mutants of all four levels, early sign-off
of all four (each partition on its placed DEF, each top on its netlist), both partitions' flow through
placement with their equivalence to the RTL and their floorplan check, and the units' comparison with
release 2.0. Run ``ci_12`` took 10.6 minutes for release 2.0's levels alone, and the four levels' bench
and mutant runs one after another would take about 20 minutes, so ``.ci/run`` now runs two targets side
by side (``make -k -j 2 --output-sync=target check``), each at the thread count that ``tools/tools.mk``
pins.

Each run below started ``.ci/run`` in a clean clone with an empty home folder and an empty build folder,
on a machine that other work shared. The runs were held to six threads in all by ``MAKEFLAGS``, so none
ran at CI's own eight threads a target.

======== ============================ ========================= ======== ===============================
run      sources                      make                      minutes  result
======== ============================ ========================= ======== ===============================
ci_13    commit 204c1e1 with the      -j 1, 6 threads           26.8     all pass but ``unit-compare``,
         testbench commits up to                                         which stopped on the units' bin
         a21a88e                                                         width before its fix; load 15
                                                                         to 24
ci_14    the same, with the new       -j 2, 3 threads a target  23.9     the same; load 12 to 30
         ``.ci/run``
ci_15    commit 1173738               -j 2, 3 threads a target  24.0     every target passes; load about
                                                                         5
======== ============================ ========================= ======== ===============================

In ``ci_15`` the top levels' bench and mutant runs set the time, 13.3 minutes for ``das_top`` and 14.0
for ``das_top_4k`` at three threads. The derivative's levels take 5 to 7% longer than release 2.0's
(``das_band_4k`` 5.1 against 4.8 minutes), and the rest of ``make check`` (synthesis of all four levels,
both partitions through placement, early sign-off, both equivalence proofs, both floorplan checks and
the units' comparison) took about 2.5 minutes.

At CI's eight threads a target, ``ci_12``'s figures (2.0 minutes for ``das_band``, 6.3 for ``das_top``)
with the derivative's 5 to 7% more give about 11 minutes for ``.ci/run`` as it stands: ``das_band``,
``das_band_4k`` and ``das_top_4k`` one after another beside ``das_top`` and the rest. That figure is an
estimate, because ``.ci/run`` was not run at eight threads a target here.
