clock_pins_2: the 'tool:' row tried again with sign-off 1.6d
=============================================================

The row ``power-clock-pins`` of ``signoff/pending`` was tried again with sign-off 1.6d, the version now
installed. ``make signoff`` rebuilt both levels from commit 81903e7 in an empty build folder, to the byte
of run ``release_4``'s GDS (SHA-256 ``cddbd1b7fabe1532`` and ``353a2ac6586cc4ba``), and gave SIGNOFF PASS
at both levels with every own check passing. Sign-off's power figures (mW) are those of ``release_4``:

============ ========== ==================== ================ ====================== ==========
level        power_mw   sequential_power_mw  clock_power_mw   combinational_power_mw macro
============ ========== ==================== ================ ====================== ==========
das_band     25.605     12.601               3.908            6.366                  2.730
das_top      113.643    4.258                2.113            1.230                  106.042
============ ========== ==================== ================ ====================== ==========

``make probe-clock-pins`` then read one resting register of the partition in OpenROAD, the timing engine
of sign-off's power check, and in the project's power session, as in run ``clock_pins_1``. Its default
register is now ``u_phase.read_data[79]``: the phase unit's read data became one packed word in release
1.2, and the probe's former name (``read_data[2][15]``, the same bit) no longer exists, so the probe
failed until commit 6accb0c renamed it.

.. code-block:: none

   probe clock-pins: signoff engine, kit Liberty: sg13g2_sdfrbpq_1 total 5.568 uW, clock pin 4.967 uW
   probe clock-pins: signoff engine, no_default Liberty: sg13g2_sdfrbpq_1 total 3.065 uW, clock pin 2.463 uW
   probe clock-pins: project engine, kit Liberty: sg13g2_sdfrbpq_1 total 3.065 uW, clock pin 2.463 uW
   probe clock-pins: project engine, no_default Liberty: sg13g2_sdfrbpq_1 total 3.065 uW, clock pin 2.463 uW

The engine still adds the cell's default clock-pin group to the conditional group that matches, and the
two engines agree once that group is gone. The row stays, with this run named in its reason.
