das_top_route_3: where the top's grid is fed
=============================================

The top's grid was drawn with ``-pins TopMetal2``, which makes every TopMetal2 strap a block pin,
so a sign-off run would feed the grid over the whole length of every strap. The chip will feed it
only where its power ring meets the straps. A first version made only the straps' east ends pins, with
the drop estimated before running it: with 13 straps a net, 8 um wide and 5.2 mm long
(0.0145 ohm a square), and each copy drawing the 33 mW of its own run, a line model of the strip
gives 48 mV (4.0%) at band 0 when it is fed from the east end alone, and 12.6 mV (1.05%) when it
is fed from both ends. The top's share of the drop is 1.5%, so an east-end feed cannot meet it
with TopMetal2 alone, and TopMetal1 over the copies belongs to the copies.

The straps now run out to both die edges and are pins for 10 um at each end, and they are 12 um
wide instead of 8 (60% of TopMetal2 at a 40 um pitch, under the layer's 70% density limit).
Sign-off then read::

   PASS  ir  2 of 2 items passed
           static, with ideal supplies: VDD over its 104 pin shapes on TopMetal2; VSS over its 108 pin shapes on TopMetal2
   ir drop/VDD pass 0.3935 % (at most 1.5), 4.72 mV at u_band2 (2750.8, 531.133)
   ir drop/VSS pass 0.38108 % (at most 1.5), 4.57 mV at u_band2 (2713, 531.06)

======================== ============================= ==============================
feed                     straps                        static drop, worst rail
======================== ============================= ==============================
every strap (committed)  8 um, pins over their length  not run
east ends                8 um                          4.0%, line model only
both ends                12 um                         0.39%, sign-off (154 mW)
======================== ============================= ==============================

The integration notes must state the feed at both ends of the strip. The east-end figure is an
estimate from a hand model, not a sign-off run.
