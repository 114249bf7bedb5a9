density_3: the kit's density rules on the assembled block
=========================================================

``make probe-density LEVEL=das_top`` ran sign-off's drc check with the kit's density rules
(``[decks] density = true``, extra rules off) on a configuration copy of ``signoff/das_top.toml``,
whose final GDS holds the four copies and the top's own region, so the figures are the assembled
block's. The layouts are those of the working build at commit ec2f810, which equal run ``release_9``'s.
It judges nothing for the release (4 threads, 16 minutes):

.. code-block:: none

   FAIL  drc          3 of 13 items passed, 984 s
   Activ      Density % = 35.57%  [Min = 35.00%,  Max = 55.00%]
   GatPoly    Density % = 18.83%  [Min = 15.00%]
   Metal1     Density % = 33.58%  [Min = 35.00%,  Max = 60.00%]
   Metal2     Density % = 19.28%  [Min = 35.00%,  Max = 60.00%]
   Metal3     Density % = 23.77%  [Min = 35.00%,  Max = 60.00%]
   Metal4     Density % = 20.15%  [Min = 35.00%,  Max = 60.00%]
   Metal5     Density % = 18.51%  [Min = 35.00%,  Max = 60.00%]
   TopMetal1  Density % =  5.89%  [Min = 25.00%,  Max = 70.00%]
   TopMetal2  Density % = 59.76%  [Min = 25.00%,  Max = 70.00%]

The global minimums fail on Metal1 to Metal5 and TopMetal1, and Metal2 to Metal5 also fall under the
25% minimum for 800 x 800 um windows, with 24 markers each (rules M2Fil.h to M5Fil.h); Metal1 has no window marker.
Activ and GatPoly pass, as in the partition alone (run ``density_2``), and the block's figures lie
within 1.1 points of the partition's on every layer below TopMetal2. TopMetal2 carries the top's power
straps over the whole strip and passes at 59.8%, 10 points under its maximum, so the chip's fill has
no room to add there and needs none. The block carries no fill, and the chip's fill on the merged GDS
must bring Metal1 to TopMetal1 up to their minimums.
