clock_pins_5: the tool row for register clock-pin power tried again
===================================================================

``make probe-clock-pins`` ran again with sign-off 1.6d, now on release 2.2's partition layout (the
working build of commit 95359e4, whose ``das_band`` GDS equals run ``release_12``'s byte for byte), since
a sign-off notice asked again for every ``tool:`` row to be tried:

.. code-block:: none

   probe clock-pins: signoff engine, kit Liberty: sg13g2_sdfrbpq_1 total 5.944 uW, clock pin 5.344 uW
   probe clock-pins: signoff engine, no_default Liberty: sg13g2_sdfrbpq_1 total 3.250 uW, clock pin 2.650 uW
   probe clock-pins: project engine, kit Liberty: sg13g2_sdfrbpq_1 total 3.250 uW, clock pin 2.650 uW
   probe clock-pins: project engine, no_default Liberty: sg13g2_sdfrbpq_1 total 3.250 uW, clock pin 2.650 uW

Sign-off's power engine still adds the flip-flop's default clock-pin group to the conditional group that
matches, 2.7 uW a register at 125 MHz, as in run ``clock_pins_4``. The figures lie 0.9% below that run's,
which read release 2.0's partition layout. The row
``power-clock-pins`` stays in ``signoff/pending``, and the project's power session
(``make glitch-power``) stands in for register power.
