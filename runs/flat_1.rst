flat_1: flat extracted timing of the assembled block
====================================================

``make flat-timing`` linked the top's final netlist with four copies of the partition's final
netlist (both at commit cd0537a) and read the parasitics that sign-off had extracted from each
level (``--only slack,electrical`` runs of the same layouts), the partition's once for each copy.

The first attempt failed on every session: the script looked for ``slow.spef`` and ``fast.spef``,
while sign-off names its files after the kit's corners. With the names fixed, ``func`` at the slow
corner failed by -0.352 ns inside every copy's CORDIC, where the partition's own sign-off had met
setup. The same path timed alone in the project's own session read -0.352 ns as well, in both
timers, so the difference lay in the inputs: the script read the standard cells' Liberty from the
kit's own folder, while the layout flow and sign-off read the flow platform's copy, and the two files
differ (on the worst path's first net the kit's gave 33 fF of load where sign-off read 31 fF). The
script now reads the platform's
view.

.. code-block:: none

   FLAT func slow: PASS, setup 0.065 ns, hold 0.136 ns, 0 timed drivers without parasitics
   FLAT func fast: PASS, setup 3.691 ns, hold 0.008 ns, 0 timed drivers without parasitics
   FLAT shift slow: PASS, setup 22.694 ns, hold 0.136 ns, 0 timed drivers without parasitics
   FLAT shift fast: PASS, setup 23.286 ns, hold 0.008 ns, 0 timed drivers without parasitics

The worst setup is inside band 3's compensation filter and equals the partition's own sign-off
figure. Every bus between the levels keeps at least 4.1 ns of setup and 0.17 ns of hold; the bus plan
lists them. The tightest hold, +0.008 ns, is the top's own path from the last flop of scan chain 4
to ``scan_out[4]`` at the fast corner, which the top's sign-off also reports. The clocks step by
0.29 to 0.30 ns from copy to copy at the slow corner, inside the pass-through budget of 0.5 ns.

Not checked: which of the two Liberty copies is right. Both come with the installed tools, and the
project follows the one that the flow and sign-off use.
