power_copies_2: release 1.2's partition with each copy's activity
=================================================================

The same probe as run ``power_copies_1`` (``make probe-power-copies``, sign-off's power check alone on
configuration copies whose bench instance names each copy in turn), on release 1.2's layouts (commit
3b906e2, as run ``release_4`` rebuilt them), four threads a run:

.. code-block:: none

   probe power u_band0: power_mw=25.605
   probe power u_band1: power_mw=25.744
   probe power u_band2: power_mw=25.787
   probe power u_band3: power_mw=25.694

``u_band0`` gives the partition's sign-off figure. The other copies draw 0.09 to 0.18 mW (0.3 to 0.7%)
more, as in release 1.1 (29.29 to 29.48 mW). With each copy at its own figure the block draws 114.05 mW
against sign-off's 113.64 mW, which counts four copies at band 0's. Like sign-off's, these figures leave
glitch power out and count the registers' default clock-pin group twice (run ``clock_pins_1``).
