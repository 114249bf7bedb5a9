compare_release_2: the comparison with release 1.0 on the assembled final netlists
===================================================================================

``make compare-release`` compared the four copies' outputs with release 1.0's RTL on RTL only
(``compare_release_1``). A slip that synthesis or layout brings into the partition, and that the bench
does not see, would have passed it. ``make compare-release-netlist`` (commit aa58889) runs the same
comparison with the routed netlists of both levels under test, ``build/das_top/final.v`` and
``build/das_band/final.v`` of the release layouts (the files of run ``release_3``, equal to the byte),
with the kit's cell and SRAM models and the locked bench. It is one of the own checks that ``make
signoff`` runs.

Every column of the probe is compared except the copies' ``scan_e``. In the RTL that port is tied low;
in the netlist it carries the last register of each of the copy's eight scan chains, which in
functional mode holds whatever that register holds. Compared whole, the first run differs in 5316 of
5356 clocks, all of them in ``scan_e`` (``clock 0 copy 0: scan_e 00 -> 0X``). The comparison script
refuses a port name that is not in the files (``--ignore scan_x``: ``no port scan_x in the files``).

Result on the release layouts (simulator at four threads, 14 s for the six runs):

.. code-block:: none

   compare-release workload: PASS, 5356 clocks, every output of the four copies equal but scan_e (bench: BENCH PASS on the release, BENCH PASS under test)
   compare-release switches: PASS, 18248 clocks, every output of the four copies equal but scan_e (bench: BENCH PASS on the release, BENCH PASS under test)
   compare-release limits: PASS, 10980 clocks, every output of the four copies equal but scan_e (bench: BENCH PASS on the release, BENCH PASS under test)

Seen failing
------------

A copy of the partition's final netlist with one cell of ``u_cordic`` changed from ``sg13g2_nand2_1`` to
``sg13g2_nor2_1`` (instance ``u_cordic._3683_``) fails all three runs, and the script exits 1:

.. code-block:: none

   compare-release workload: FAIL, outputs differ in 1657 of 5356 clocks (bench: BENCH PASS on the release, BENCH FAIL 2805 errors under test)
       clock 918 copy 0: res_e 000000000000000000000000000c4cd84cd8 -> 000000000000000000000000000c5f5e5f5e
   compare-release switches: FAIL, outputs differ in 14208 of 18248 clocks (bench: BENCH PASS on the release, BENCH FAIL 12226 errors under test)
   compare-release limits: FAIL, outputs differ in 7695 of 10980 clocks (bench: BENCH PASS on the release, BENCH FAIL 7451 errors under test)

The bench fails on this netlist too. A first try, an ``sg13g2_xor2_1`` changed to ``sg13g2_xnor2_1``,
stopped in the simulator's elaboration (the two cells name their outputs X and Y) and was reported as
``simulator error on the netlist under test``, also a failure. The RTL comparison's own failing case, the
CORDIC one clock late, has no netlist form here.
