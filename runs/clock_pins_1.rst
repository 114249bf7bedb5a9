clock_pins_1: register clock-pin power in sign-off's power check
=================================================================

Sign-off's power check reads 29.29 mW for a copy of ``das_band`` in release 1.1, and the project's own
power session reads 24.13 mW for the same layout and the same zero-delay ``workload`` run (run
``glitch_power_1``). Their per-instance figures agree within 0.1 mW on the combinational logic, the
clock tree and the SRAMs. The difference lies in the flip-flops: 14.55 mW against 9.50 mW for the
3,360 ``sg13g2_sdfrbpq_1`` alone, with the same switching power on every one of them. A flop whose
data never moves, ``u_phase.read_data[2][15]``, shows it plainly: 5.53 uW in sign-off's table and 3.04
uW in the project's, where its only activity is the clock.

Cause
-----

The cell's ``CLK`` pin has seven ``internal_power`` groups with a ``when`` condition and one without.
In the Liberty format the group without a condition is the default, for the states that no condition
names. Here those are the clocks on which the flop is about to change (for example ``D`` high and
``Q`` low). A flop at rest matches ``!D & RESET_B & !SCE & !Q``, whose energy at the typical corner and
the pin's 49 ps slew is 0.0212 pJ per clock cycle, or 2.44 uW at 115 MHz. Sign-off's session counts that
group and then the default group on top, another 0.0216 pJ, as if every clock edge were both a resting
edge and a changing one.

``make probe-clock-pins`` (``tests/probes/run.sh clock-pins``) sets the pins of that flop by hand
(clock at 0.23 transitions per ns with a duty of 0.5, data still, reset released) and reports its power
in OpenROAD, the timing engine of sign-off's power check, and in the project's power session. Each
reads release 1.1's final DEF and typical parasitics, once with the kit's Liberty and once with a
run-time copy in ``build/probe`` without the default group of that cell's ``CLK`` pin. The clock-pin
figure is the difference to the same run with the clock stopped. On the release 1.1 layouts, rebuilt
from commit d4082c6 in a separate work tree (both GDS equal to the byte to run ``release_3``'s):

.. code-block:: none

   probe clock-pins: signoff engine, kit Liberty: sg13g2_sdfrbpq_1 total 5.531 uW, clock pin 4.933 uW
   probe clock-pins: signoff engine, no_default Liberty: sg13g2_sdfrbpq_1 total 3.044 uW, clock pin 2.446 uW
   probe clock-pins: project engine, kit Liberty: sg13g2_sdfrbpq_1 total 3.044 uW, clock pin 2.446 uW
   probe clock-pins: project engine, no_default Liberty: sg13g2_sdfrbpq_1 total 3.044 uW, clock pin 2.446 uW

The first line equals sign-off's own table for that flop (5.532 uW). Without the default group the
two engines agree to the nanowatt, and the project's session already gives the resting group alone.
The clock-pin figure of 2.446 uW matches the table's 2.44 uW from the hand calculation above.

Consequence
-----------

Sign-off's ``power_mw`` overstates every register's clock-pin power by about the same amount again,
about 5 mW a copy in release 1.1. Other cells with a default group (``xnor2``, ``nor2b``, ``nand2b``)
show the same effect at a few tens of microwatts in all. Since the error scales with the clock-pin
activity, clock gating lowers sign-off's figure by about twice what it saves in the project's session.

The figure is sign-off's own, so nothing in the design or its configuration works round it. It stands
in ``signoff/pending`` as a 'tool:' row (``power-clock-pins``). The project's power session (``make
glitch-power``) stands in for register power, and the release tables give both sessions' figures side
by side.

What was not run: the other flop kinds one by one, and the slow and fast corners, which sign-off's power
check does not use.
