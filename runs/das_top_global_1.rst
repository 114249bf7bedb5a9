das_top_global_1: unconstrained reset pins of the copies
=========================================================

The top's global placement stage stopped on its constrained-endpoint check. The copies' timing
views check ``rst_n`` and ``ring_rst_n`` against their own clock (a setup arc, the partition's
1.0 ns reset bound), and the top bounded both resets only by a ``set_max_delay`` from ports that
had no input delay. OpenSTA counts a setup check that only an unclocked input reaches as
unconstrained, whatever path delay covers it, so the stage listed all eight reset pins of the
copies, ``rst_n`` and ``ring_rst_n`` of ``u_band0`` to ``u_band3``, as unconstrained endpoints and
stopped. The place-and-route tool's error and warning lines are in ``tools/logs/das_top_global_1.txt``.

A ``set_max_delay -to`` on the copies' pins (with or without ``-from`` the port) leaves the
same eight pins listed, in the router and in openroad alike. It was tried first and dropped.

Fix
---

Each reset port now gets a zero input delay on its own clock, which only names the clock that
the copies' checks are read against. The bound stays a ``set_max_delay -ignore_clock_latency``
from the port, with ``set_false_path -hold``. The bound is now one period of the reset's own
clock, because the start-up clears allow the copies a one-cycle difference in their reset
release. The same look at the functional mode also found the scan inputs timed there at the
4.35 ns port budget through all four copies to band 0's ``scan_w`` (slack -1.98 ns on placed
views). As in the partition's constraints, the chain inputs keep their shift mode bound in
functional mode, since no scan flop takes scan data while ``scan_en`` is low.

======================================== ================ ================
check                                    before           after
======================================== ================ ================
unconstrained endpoints, func            8                0
unconstrained endpoints, shift           8                0
``signoff --early``: sdc                 not run          21 of 21 pass
``signoff --early``: constrained         not run          19 of 19 pass
``signoff --early``: exceptions          not run          3 of 3 pass
======================================== ================ ================

The early run notes that both resets are timed by ``set_max_delay`` alone, with no port budget,
which is the intent. Whether the reset bound suits the chip around the block is for integration
to confirm.
