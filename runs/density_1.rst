density_1: the kit's density rules on the partition
===================================================

Sign-off's DRC leaves the kit's density rules out unless the configuration asks for them, and the release
run noted it (``density was not checked``). The block carries no fill: neither level inserts metal or
active fill, and the hand-off GDS holds the routed layout with filler cells alone. This run measures how
far the partition is from the density rules, for the chip's fill.

``make probe-density`` (``tests/probes/run.sh density``) writes a configuration copy into
``build/probe`` that includes ``signoff/das_band.toml`` and adds ``[decks] density = true`` and
``extra_rules = false``, and runs ``signoff run --only drc`` on it, on the release layout of ``das_band``
(``build/das_band/final.gds`` equal to the byte to that of run ``release_3``), at commit e82cc1e and again
through the make target before it was committed. It judges nothing: the project's own configuration is
unchanged. Both runs gave the same figures (4 threads, 306 s and 265 s):

.. code-block:: none

   FAIL  drc          3 of 14 items passed, 265 s
   Activ      Density % = 36.05%  [Min = 35.00%,  Max = 55.00%]
   GatPoly    Density % = 19.71%  [Min = 15.00%]
   Metal1     Density % = 34.13%  [Min = 35.00%,  Max = 60.00%]
   Metal2     Density % = 19.05%  [Min = 35.00%,  Max = 60.00%]
   Metal3     Density % = 23.35%  [Min = 35.00%,  Max = 60.00%]
   Metal4     Density % = 19.64%  [Min = 35.00%,  Max = 60.00%]
   Metal5     Density % = 18.83%  [Min = 35.00%,  Max = 60.00%]
   TopMetal1  Density % =  5.82%  [Min = 25.00%,  Max = 70.00%]
   TopMetal2  Density % =  0.00%  [Min = 25.00%,  Max = 70.00%]
   LBE        Density % =  0.00%  [Max = 20.00%]

The main deck's other rules passed. The failed items are the global minimum on Metal1 to Metal5,
TopMetal1 and TopMetal2, and the 800 x 800 um window minimum of 25% on Metal2 to Metal5 in three
windows each, whose lowest readings are 15.9% (Metal2), 20.9% (Metal3), 15.0% (Metal4) and 16.1%
(Metal5). Activ and GatPoly pass with the standard cells and filler cells alone, and no maximum is
exceeded.

What it means for the chip
--------------------------

* The chip's fill must add metal on Metal1 to TopMetal2 over the block's area; the global minimum wants
  about 8,200 um2 more Metal1, 110,000 to 153,000 um2 more on each of Metal2 to Metal5, 181,000 um2
  on TopMetal1 and 236,000 um2 on TopMetal2 per copy's area (the markers' ``area_gap_um2``). Metal1 is 0.9 points short, and its free area inside the rows is small.
* The block's abstract closes every layer that it uses over its whole area, so a fill that works from
  the abstract adds nothing inside it. The fill has to run on the merged GDS, which holds the real shapes.
* TopMetal2 belongs to the top over the copies (its power straps cross them), so a copy cannot fill it
  by itself.
* Timing was signed off without fill. Floating fill adds coupling capacitance to the routed nets, which
  the extraction did not see; the partition's setup margin at the slow corner is 81 ps.

The top level and the flat block were not run through the density rules.
