density_2: the kit's density rules on release 2.0's partition
==============================================================

``make probe-density`` ran in the clean clone of run ``release_9`` (commit c4dfe21) on its
``das_band`` GDS, as run ``density_1`` did on release 1.1's: a configuration copy that includes
``signoff/das_band.toml`` with ``[decks] density = true`` and ``extra_rules = false``, judged by
``signoff run --only drc``. It judges nothing for the release (4 threads, 4 minutes):

.. code-block:: none

   FAIL  drc          3 of 14 items passed, 252 s
   Activ      Density % = 36.36%  [Min = 35.00%,  Max = 55.00%]
   GatPoly    Density % = 19.46%  [Min = 15.00%]
   Metal1     Density % = 34.60%  [Min = 35.00%,  Max = 60.00%]
   Metal2     Density % = 19.32%  [Min = 35.00%,  Max = 60.00%]
   Metal3     Density % = 23.77%  [Min = 35.00%,  Max = 60.00%]
   Metal4     Density % = 20.21%  [Min = 35.00%,  Max = 60.00%]
   Metal5     Density % = 19.00%  [Min = 35.00%,  Max = 60.00%]
   TopMetal1  Density % =  5.85%  [Min = 25.00%,  Max = 70.00%]
   TopMetal2  Density % =  0.00%  [Min = 25.00%,  Max = 70.00%]

As in release 1.1, Activ and GatPoly pass, and Metal1 to TopMetal2 fall under their global minimum,
Metal2 to Metal5 also in three 800 x 800 um windows each. The block carries no fill, so the chip's fill
on the merged GDS must make these up. The top's own region and the assembled block were not measured.
