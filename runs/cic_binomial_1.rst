cic_binomial_1: the CIC's binomial first stage, a fourth lever on the copy's power
===================================================================================

After the three levers of run ``power_release_1`` the copy stood at 32.839 mW on the steady window with
delays, 0.99 mW short of its target (31.844 mW, 10% below release 1.1's 35.382). The CIC was the largest
unit left (8.15 mW): ten 27-bit integrators that each add both samples of a pair in every clock, 540
registers that load in every clock, and two chained adders a stage.

Change
------

The CIC's response ``((1 - z^-8) / (1 - z^-1))^5`` is split as ``(1 + z^-1)^5`` times ``((1 - z^-8) /
(1 - z^-2))^5`` (commit e369c4d, specification section CIC decimator). A first stage forms the binomial
sum (taps 1, 5, 10, 10, 5, 1, 17 bits) at the one sample of each pair that lies on the decimation
grid's parity, from the pair and the last two and a half pairs (60 registers a channel). Five
integrators then add one word a clock, and the five combs are unchanged, so their differences over four
pairs span the same eight samples. Every word at an instant equals release 1.1's in modular arithmetic,
with the same cycle timing: the first stage and the first integrator share a clock, as the first
integrator stage did before. The parity changes only at a restart, where the first stage's earlier
samples count as zero, as the integrators' histories do. The integrators' words between instants are
not release 1.1's, so the combs must take them only at the grid's instants, which the realignment
gives every fourth pair.

Equality with release 1.1
-------------------------

* ``make unit-compare`` (``tests/unit_compare``) runs the unit against release 1.1's ``band_cic`` in the
  simulator, every output compared after every rising edge, on random samples (uniform, and runs at both
  extremes, where the words reach their full growth) and tags that keep the realignment's rules: an
  instant every fourth pair, grid and parity moved only by a restart, restarts in close succession and
  on pairs without an instant, and random reset pulses. Two million clocks: 499,990 instants (243,404 on
  odd samples, 590 in consecutive pairs), 9,525 restarts, 20 resets, 0 mismatches, PASS. With
  ``BAD=1``, a copy whose first stage keeps the oldest odd sample across a restart, it fails with 34,585
  mismatching clocks, the first 46 clocks in. Scan enable stays low: in the RTL it only opens the comb
  gates, so that the combs take the integrators' words between instants, which differ from release
  1.1's by design.
* ``make compare-release`` passed all thirteen bench runs on the RTL, every output of ``das_top`` and of
  the four copies equal to release 1.1's in every clock, and the release run ``release_5`` passed the
  same comparison on the final netlists.
* ``make unit-equiv`` now fails for the CIC, with registers paired and free. The units' integrator
  words differ by design, and their outputs agree only on the realignment's tag sequences (an instant
  every fourth pair, its parity moved only at a restart), which a proof of the unit alone does not
  assume. The filter's proof stays undecided and the CORDIC's passes with registers free. The target tries all three units before it fails (commit
  6aad8a1).

Layout and power
----------------

Both levels were laid out from this change alone and signed off (``make signoff``; the partition's
record figures then failed the ``record`` check until they were renewed in run ``signoff_r12_3``), and
``make glitch-power`` measured the layouts. Their GDS are the release run's to the byte.

========================================= ==================== ==================== ==========
figure (copy 0, steady window, delays)    before (3b906e2)     after (e369c4d)      change
========================================= ==================== ==================== ==========
copy 0                                    32.839 mW            30.861 mW            -1.978
CIC                                       8.15 mW              6.850 mW             -1.30
CORDIC                                    5.77 mW              5.451 mW             -0.32
mixer                                     4.39 mW              4.371 mW             -0.02
filter                                    4.49 mW              4.526 mW             +0.04
clock tree                                3.907 mW             3.594 mW             -0.31
register clock pins                       4.343 mW             3.958 mW             -0.39
sign-off's power_mw, das_band             25.605 mW            24.469 mW            -1.14
registers, das_band                       3,388                3,233                -155
cells, das_band synthesis                 20,988               20,844               -144
clock tree buffers, das_band              610                  590                  -20
setup at the slow corner, das_band        +0.080 ns            +0.061 ns            -0.019
========================================= ==================== ==================== ==========

The CIC's own saving (1.30 mW) is what the lever was for: 150 fewer registers that load in every clock
(its clock pins draw 1.46 mW, against 1.85 mW in release 1.1), and half the integrator adders. The tree loses 20 buffers
with the registers. The CORDIC's 0.32 mW lie within the half milliwatt by which layouts of the same
logic differ (run ``power_release_1``), and so do the mixer's and the filter's. The partition's worst
setup path is still the filter's path from a pre-add register to ``partial[0][30]``, 19 ps closer than
before, within the spread of that path between layouts (+0.053 to +0.080 ns in runs ``signoff_r12_1``
and ``release_4``) and above the bar of +0.037 ns.
