clock_pins_4: the tool row for register clock-pin power tried again
===================================================================

``make probe-clock-pins`` ran again on release 2.0's partition layout (the working build of commit
978cc8b, whose layouts equal run ``release_9``'s), with sign-off 1.6d, since a sign-off notice asked for
every ``tool:`` row to be tried again. The figures equal run ``clock_pins_3``'s to the last digit:

.. code-block:: none

   probe clock-pins: signoff engine, kit Liberty: sg13g2_sdfrbpq_1 total 5.997 uW, clock pin 5.395 uW
   probe clock-pins: signoff engine, no_default Liberty: sg13g2_sdfrbpq_1 total 3.277 uW, clock pin 2.675 uW
   probe clock-pins: project engine, kit Liberty: sg13g2_sdfrbpq_1 total 3.277 uW, clock pin 2.675 uW
   probe clock-pins: project engine, no_default Liberty: sg13g2_sdfrbpq_1 total 3.277 uW, clock pin 2.675 uW

Sign-off's power engine still adds the flip-flop's default clock-pin group to the conditional group
that matches, 2.7 uW a register at 125 MHz. The row ``power-clock-pins`` stays in ``signoff/pending``,
and the project's power session (``make glitch-power``) stands in for register power.
