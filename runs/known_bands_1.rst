known_bands_1: the request after a release of rst_n counts every band as known
================================================================================

The check refuses every set while a band is unknown since the last ring reset, and the specification
counts the request that each node makes after a release of ``rst_n`` as a COMMIT to every band. The top
node of commit 7fc79b2 counted that request only for its own check: ``band_known`` and the band copies in
``top_ring`` loaded only at a COMMIT to each band, so after power-up, or after a ring reset followed by a
core reset, every later COMMIT to the top alone was refused until each band had a COMMIT of its own. Both
products take the one ``top_ring``.

Fix
---

Commit 95359e4. The register block of the known bits and band copies also loads when the request after a
release launches (``commit_launch`` with ``commit_refresh``), so the copies take the shadows that the
request carries and every band is known. The comparisons' reference patch
(``tests/compare_release/config_sets.patch``) carries the same line.

Tests
-----

Commit 901fcb2. The new run ``power_up`` holds the two failing inputs as they stand, in both products:
power-up with ``ring_rst_n`` released first, CONTROL RUN 1 and a COMMIT to the top alone, then a set of 24
bins at a shot period of 80 committed to every node, a ring reset with every register written again with
the running values and no COMMIT, an ``rst_n`` pulse of 40 clocks, and a strobe width of 9 committed to the
top alone. Section 14 of ``commit_paths`` runs the second input with a set that differs from the running
one, so that its first launch also shows that the request took the written values. ``power_up`` stands in
no design file's list, which holds twelve runs at most, so ``make bench-extra`` runs it on the RTL in CI.

On the RTL of 7fc79b2 both fail in both products (``make bench-extra BENCH_RTL=DIR`` for ``power_up``, and
the bench run ``commit_paths`` in the simulator on the same RTL):

.. code-block:: none

   ERROR power_up t=8173.300ns: commit: REFUSED = 1, expected 0 (status 0x000000003)
   ERROR power_up t=10576.000ns: no launch after the COMMIT to the top alone
   first launch 532 cycles after rst_n release
   commit: REFUSED = 1, expected 0 (status 0x000000007)
   launch_strobe 0000, expected 0001 at cycle 648 of epoch 2 (shot 2)
   bench-extra das_top power_up: FAIL, BENCH FAIL 203 errors
   ERROR commit_paths t=364093.300ns: commit: REFUSED = 1, expected 0 (status 0x000000007)

On 95359e4 every run of both products passes, ``power_up`` with ``first launch 79.3 clocks after the top's
node took the COMMIT`` (75 expected, with one ring cycle on top) and ``first launch 532 cycles after rst_n
release`` (1,044 in the derivative). The sign-off bench of all four levels passes with 4 to 6 s of
simulation. ``make compare-release`` passes on ``power_up`` and ``commit_paths`` with every output equal;
``make compare-derivative`` checks both with the derivative's bench alone.

The generator's own checks were seen to stop on bad cases: a width left at 8, a written set that differs
from the running one, a COMMIT between the writes and the reset, a commit to every node in place of the
top alone, and a case without the ring reset.

Layout and sign-off
-------------------

Both tops were laid out again by the full flow from the mended RTL; no ECO was made. The partitions'
layouts are byte-equal to ``release_12``'s. The release run ``release_13`` signed off all four levels:

================================ ========================= =========================
top, figure                      ``release_12``            ``release_13``
================================ ========================= =========================
``das_top`` setup, hold          +0.535, +0.073 ns         +0.556, +0.059 ns
``das_top_4k`` setup, hold       +0.226, +0.091 ns         +0.309, +0.061 ns
flat hold, 2.0 and derivative    +0.049, +0.095 ns         +0.049, +0.069 ns
placed cells, 2.0 and derivative 16,884, 17,229            17,013, 16,999
================================ ========================= =========================
