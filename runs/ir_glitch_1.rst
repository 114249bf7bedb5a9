ir_glitch_1: the top's drop with the copies at their glitch power
=================================================================

The glitch power estimate (``glitch_power_1`` to ``_3``) puts a copy at about 39 mW against the 29.29 mW
of its sign-off run. The top's IR check counts each copy at its own run's power, so the drop at the
higher current was first only scaled (about 1.4% with the east feed). ``make probe-ir``
(``tests/probes/run.sh ir``) runs sign-off's IR check alone on four configuration copies of the top:
fed over all its pins (as sign-off does) or over the middle of the 24 east pins of each net, which the
script reads from the top's final DEF, and with each copy at its own run's power or at
``macro_mw.das_band = 38.97`` (29.29 + 9.68 mW). The layouts are the release's (equal to the byte to run
``release_3``). The script ran at commit df00aab, eight threads, 7 minutes for the four runs:

.. code-block:: none

   probe ir both: pass drop/VDD: 0.36075 % (at most 1.5), 4.33 mV at u_band2 (2542.12, 487.62)
   probe ir both: pass drop/VSS: 0.35542 % (at most 1.5), 4.26 mV at u_band2 (2504.32, 487.62)
   probe ir both_mw: pass drop/VDD: 0.4735 % (at most 1.5), 5.68 mV at u_band2 (2542.12, 487.62)
   probe ir both_mw: pass drop/VSS: 0.46642 % (at most 1.5), 5.6 mV at u_band2 (2504.32, 487.62)
   probe ir east: pass drop/VDD: 1.1216 % (at most 1.5), 13.5 mV at u_band0 (553, 487.62)
   probe ir east: pass drop/VSS: 1.1296 % (at most 1.5), 13.6 mV at u_band0 (515.2, 487.62)
   probe ir east_mw: pass drop/VDD: 1.4801 % (at most 1.5), 17.8 mV at u_band0 (553, 487.62)
   probe ir east_mw: pass drop/VSS: 1.4907 % (at most 1.5), 17.9 mV at u_band0 (515.2, 487.62)

The two runs at the copies' own power give the release run's figure (0.361%) and that of ``ir_east_2``
(1.122% and 1.130%), so the probe reproduces both. At 38.97 mW a copy, the drop in the top's grid rises
to 0.474% with both ends fed, and to 1.491% with the east end alone, 0.009 points inside the top's 1.5%
share. The scaled estimate had read about 1.4%. The top's own logic stays at its sign-off power here (its
glitch power is 0.6 mW), and the partition's own drop (0.111% at 29.29 mW) was not run at the higher
power.

So a chip that feeds the block from the east end alone has no margin left once glitch power is counted,
and the strip must be fed at both ends.
