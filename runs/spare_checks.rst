spare_checks: scan and reach checks on the final layouts with spare clusters
============================================================================

The spare stage (``flow/common/spare.tcl``) adds clusters of fourteen spare cells to each level's
final layout. Three checks now know about them (commits effa42e, 566f896 and 5a3d365):

- ``tests/check_floorplan.py`` (``make floorplan-check``, ``floorplan-check-top``) and
  ``tests/scan_shift`` (``make scan-shift``) skip an unused spare flip-flop. A flip-flop counts as
  unused when its name starts with ``spare_`` and its CLK is on a net that a tie cell
  (``sg13g2_tielo``/``sg13g2_tiehi``) drives. The checks go by the tie driver, not by the net's
  name, so they still work now that the tie nets are named ``spare_cNN_constantK``. A spare that an
  ECO clocks counts like any register and must sit on a chain. ``check_floorplan.py --def`` takes a
  final DEF as well as a placed one. It now reads only a net's connections, before the routing, whose
  points look like connections.
- ``tests/spare_reach.py`` (``make spare-reach``, one of the own checks) finds the logic cells and
  the full clusters of a final DEF. A logic cell is any LEF class ``CORE`` cell that is not fill, a
  tie, an antenna diode or a spare. A full cluster is one ``spare_cNN_`` prefix whose non-tie cells
  are all still unused: every net on each of them is a tie net or that cell's own pin alone. The
  script gives the largest Manhattan distance from a logic cell's centre to its nearest full
  cluster, where the distance to a cluster is the largest distance to any of its cells. It fails
  above 150 um.

The inputs are the final layouts that ``make layout-das_band layout-das_top`` wrote at 18:37 and 18:38
UTC on 2026-12-21. They were built with the spare stage of commit 4f05a47 (the build's content stamp of
``spare.tcl`` equals that commit's) and copied for these runs. SHA-256 prefixes:
``das_band/final.def`` 4572140b476e6e9e, ``das_band/final.v`` 2dff3276d2c542f1,
``das_top/final.def`` 19e4a9b3203884bb, ``das_top/final.v`` f2145667fb183738. Each make target was
run with ``-o`` on its layout inputs, so that no layout was remade. ``LEFS`` below stands for the
four LEFs of the Makefile's ``LAYOUT_LEFS``.

Floorplan and scan targets
--------------------------

On the final DEFs (``--def build/LEVEL/final.def``; das_top also takes ``das_band.lef``) both levels
pass, and every chain has the length it has in the placed DEF:

.. code-block:: none

   das_band: ok   every flop is a scan flop (0 plain, 3233 scan, 0 of them used spares; 100 unused spares with a tied clock aside)
   das_band: ok   every scan flop sits on a chain (0 left out)
   das_band: FLOORPLAN PASS
   das_top:  ok   every flop is a scan flop (0 plain, 3119 scan, 0 of them used spares; 68 unused spares with a tied clock aside)
   das_top:  ok   every scan flop sits on a chain (0 left out)
   das_top:  FLOORPLAN PASS

Before this change the check failed these layouts with ``every scan flop sits on a chain (100 left
out)`` and ``(68 left out)``. ``make floorplan-check floorplan-check-top`` on the placed DEFs, which
have no spares, still passes with ``0 unused spares``.

Bad inputs, on copies of the final DEFs:

.. code-block:: none

   # das_band, ( u_cic.dec_i\[10\]$_DFF_PP0_ SCD ) taken off its net u_cic.delay5\[0\]\[8\]
   python3 tests/check_floorplan.py --level das_band --def das_band_scd_cut.def --floorplan-def das_band/floorplan.def LEFS
   FAIL chain 2 runs from scan_w[2] to scan_e[2] through 308 flops, all on clk ({'clk': 308})
   FAIL every scan flop sits on a chain (122 left out: u_cic.dec_i\[0\]$_DFF_PP0_, u_cic.dec_i\[1\]$_DFF_PP0_, ...)
   FLOORPLAN FAIL (2)

   # das_top, ( spare_c07_flop0 CLK ) moved from spare_c07_constant0 to clknet_leaf_0_clk, chains untouched
   python3 tests/check_floorplan.py --level das_top --def das_top_spare_clocked.def --floorplan-def das_top/floorplan.def LEFS --lef das_band.lef
   ok   every flop is a scan flop (0 plain, 3120 scan, 1 of them used spares; 67 unused spares with a tied clock aside)
   FAIL every scan flop sits on a chain (1 left out: spare_c07_flop0)
   FLOORPLAN FAIL (1)

In a further copy, spare_c07_flop0 was clocked by ``clknet_leaf_49_clk`` and also linked into chain 3,
in front of ``u_core_reset.stage1$_DFF_PN0_``. That copy passes with ``chain 3 ... through 377 flops``
(376 before). So a used spare on a chain counts like any register.

Scan shift
----------

``make scan-shift`` on both final netlists passes:

.. code-block:: none

   das_band: das_band/final.v: 3233 scan flops to hold on chains, 0 of them used spares; 100 unused spares with a tied clock aside
   das_band: SCAN PASS: 8 chains, 3233 flops, 547 shifts
   das_band: own netlist: 1920 of 3233 scan flops are clocked through 34 clock gates, and every one shifted its pattern
   das_top: das_top/final.v: 3119 scan flops to hold on chains, 0 of them used spares; 68 unused spares with a tied clock aside
   das_top: SCAN PASS: 8 chains, 16051 flops, 2228 shifts
   das_top: own netlist: 2211 of 3119 scan flops are clocked through 51 clock gates, and every one shifted its pattern

The chain lengths are those of the placed layouts (431, 431, 430, 435, 426, 431, 430 and 219 in the
partition; 2100 to 1363 in the top). Bad inputs are copies of das_band's final netlist, run with
``BAND_NETLIST=COPY LEVELS=das_band SCAN_BUILD=DIR make -o build/das_band/final.v -o build/das_top/final.v scan-shift``:

.. code-block:: none

   # \u_cic.dec_i[10]$_DFF_PP0_ .SCD(\u_cic.delay5[0][8] ) made .SCD()
   SCAN ERROR chain 2: no head at the output after 435 shifts, output x
   SCAN chain 2: broken, no pattern came out
   SCAN ERROR: the chains hold 2803 flops and the netlist has 3233 scan flops
   SCAN FAIL: 2 errors

   # spare_c07_flop0 .CLK(spare_c07_constant0) made .CLK(clknet_leaf_9_u_cic__00001_), chains untouched
   das_band: bad/das_band_spare_clocked.v: 3234 scan flops to hold on chains, 1 of them used spares; 99 unused spares with a tied clock aside
   SCAN ERROR: the chains hold 3233 flops and the netlist has 3234 scan flops
   SCAN FAIL: 1 errors

Spare reach
-----------

``make spare-reach`` fails because of das_band:

.. code-block:: none

   spare-reach das_band: 50 clusters of 14 kinds of cell (ties aside), 50 full
   spare-reach das_band: unused spares by kind: aoi 50 (sg13g2_a21oi_1), buf 50 (sg13g2_buf_2), flop 100 (sg13g2_sdfrbp_1), inv 100 (sg13g2_inv_1), mux 100 (sg13g2_mux2_1), nand 100 (sg13g2_nand2_1), nor 100 (sg13g2_nor2_1), oai 50 (sg13g2_o21ai_1), xor 50 (sg13g2_xor2_1); 700 in all, 0 used
   spare-reach das_band: 23930 logic cells; largest distance to the nearest full cluster 350.8 um, from u_cordic.work\[1\]\[50\]$_DFFE_PP_ (sg13g2_sdfrbpq_1) at (955.92, 9.45) to spare_c00, limit 150 um
   spare-reach das_band: FAIL
   spare-reach das_top: aside without a LEF: 4 das_band
   spare-reach das_top: 34 clusters of 14 kinds of cell (ties aside), 34 full
   spare-reach das_top: unused spares by kind: aoi 34 (sg13g2_a21oi_1), buf 34 (sg13g2_buf_2), flop 68 (sg13g2_sdfrbp_1), inv 68 (sg13g2_inv_1), mux 68 (sg13g2_mux2_1), nand 68 (sg13g2_nand2_1), nor 68 (sg13g2_nor2_1), oai 34 (sg13g2_o21ai_1), xor 34 (sg13g2_xor2_1); 476 in all, 0 used
   spare-reach das_top: 14427 logic cells; largest distance to the nearest full cluster 146.8 um, from u_loop._5327_ (sg13g2_nor2_1) at (3999.36, 240.03) to spare_c04, limit 150 um
   spare-reach das_top: PASS

A brute-force pass over every cell and every cluster cell gives the same largest distances. In
das_band, 2386 of the 23930 logic cells lie beyond 150 um. 2150 of them are in the east column beside
the south SRAMs (x 800 to 970 um, y 0 to 300 um), where every one of the 1435 logic cells below
y = 200 um is beyond 150 um. The only cluster there, spare_c00, is spread over x 866 to 964 um and
y 6 to 270 um (the median cluster spans 66 um). Another 181 are further up the east edge (x over
900 um, y 300 to 600 um). The rest are 16 and 38 cells in two 100 um squares at y 200 to 300 um and
one cell at the west edge. The top passes with 3.2 um to spare.

Bad inputs, on das_top, whose real layout passes:

.. code-block:: none

   python3 tests/spare_reach.py --def das_top/final.def LEFS --drop-cluster 4
   spare-reach das_top: 33 clusters of 14 kinds of cell (ties aside), 33 full; c04 dropped
   spare-reach das_top: 14427 logic cells; largest distance to the nearest full cluster 193.9 um, from rebuffer16534 (sg13g2_inv_4) at (4105.44, 232.47) to spare_c10, limit 150 um
   spare-reach das_top: FAIL

The same lines come from a copy of the DEF with the twenty ``spare_c04_*`` components deleted. In the
copy where spare_c07_flop0 is clocked and chained, the check reports ``33 full, 1 partial (c07)`` and
``475 in all, 1 used``.

What was not run: the checks on a layout with a real metal-only ECO. Every used spare here is a hand
edit of a DEF or netlist copy.
