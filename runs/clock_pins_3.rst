clock_pins_3: the tool row for register clock-pin power tried again at 8.000 ns
================================================================================

``make probe-clock-pins`` on release 2.0's partition layout (the layouts of commit b911a29, equal to
those of run ``release_9``), with sign-off 1.6d, asks sign-off's power engine and the project's power
session for one register's power, on the kit's Liberty and on a run-time copy without the cell's default
CLK ``internal_power`` group. A first try still clocked the register at 115 MHz (a density of 0.23
edges a nanosecond, as the probe was written for release 1.1); at 125 MHz (0.25):

.. code-block:: none

   probe clock-pins: signoff engine, kit Liberty: sg13g2_sdfrbpq_1 total 5.997 uW, clock pin 5.395 uW
   probe clock-pins: signoff engine, no_default Liberty: sg13g2_sdfrbpq_1 total 3.277 uW, clock pin 2.675 uW
   probe clock-pins: project engine, kit Liberty: sg13g2_sdfrbpq_1 total 3.277 uW, clock pin 2.675 uW
   probe clock-pins: project engine, no_default Liberty: sg13g2_sdfrbpq_1 total 3.277 uW, clock pin 2.675 uW

Sign-off still adds the default group to the conditional one that matches, 2.7 uW a register at
125 MHz (2.5 uW at 115 MHz in the first try, as runs ``clock_pins_1`` and ``clock_pins_2`` found). The
row ``power-clock-pins`` stays in ``signoff/pending``, and the project's power session stands in for
register power.
