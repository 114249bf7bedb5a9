das_top_route_1: first routed top, ports without buffers
========================================================

The first routed top used the views of the routed partition (abstract and one timing view a
corner) and the floorplan of run das_top_place_2. The tree drives the top's registers, the
four U store SRAMs and band 3's clock pins, and band 3's internal latency comes from the clock
tree path in its timing view. The router finished with no violation and no overflow, and the
timing part of sign-off passed in both modes at every corner. The electrical part failed::

   FAIL  electrical   18 of 19 items passed
           fail port_buffers: 47 ports meet logic with no buffer or pad between:
           launch_strobe[0], launch_strobe[1], launch_strobe[2], launch_strobe[3], out_band[0] and 42 more

The outputs were driven straight from their registers. The floorplan stage now puts a
``sg13g2_buf_4`` on every input and output port. ``buffer_ports`` passes the scan outputs by,
because they are tied low until the stitch stage, so each of them gets its buffer from the
floorplan script too, and the stitch stage drives that buffer from the end of its chain.

===================================== ================ ================
sign-off, ``--only slack,electrical``  route_1          route_2
===================================== ================ ================
setup, func, slow                      1.182 ns         1.178 ns
hold, func, fast                       0.072 ns         0.063 ns
setup, shift, slow                     22.83 ns         22.81 ns
hold, shift, fast                      0.072 ns         0.063 ns
electrical                             18 of 19         19 of 19
router violations                      0                0
cell area, fill aside                  287,044 um2      287,689 um2
===================================== ================ ================

Both runs time the copies by their Liberty views, not flat. Only the slack and electrical
checks were run on these layouts.
