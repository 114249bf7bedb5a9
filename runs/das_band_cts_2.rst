das_band_cts_2: pass-throughs apart from the tree, synchronizers at their pins
============================================================================

With the inverter chains and a root buffer beside each clock pin, the tree stayed below the root, but two
things were still off.

* The reset pins are bounded to their synchronizers by 1.0 ns, and the synchronizers sat near the
  middle of the registers that they release. The recovery check of ``u_core_reset.stage2`` against
  ``clk`` read the reset from ``rst_n`` through nine buffers at 1.18 ns, where the bound less the
  library's recovery time of 0.20 ns required 0.80 ns: a slack of -0.38 ns (the place-and-route tool's
  path report is in ``tools/logs/das_band_cts_2.txt``).

  The place stage now moves every register whose reset pin an input port reaches through repeaters
  alone beside that port (das_band_cts_3 below: recovery slack +0.72 ns).

* The tree builder still buffered the port net itself (``clkbuf_0_clk``), which put 0.12 ns ahead of
  the chain: d was 0.530 ns for ``clk`` and 0.542 ns for ``ring_clk`` at the slow corner. The port nets
  of the pass-throughs are now kept as they are (``set_dont_touch``), so the chain starts at the pin
  (das_band_cts_4).

Figures at the slow corner, placement estimate; setup WNS is the sample feedthrough in every run (see
das_band_route_1).

============== ========== ========== ============= ================ ==================
run            WNS (ns)   TNS (ns)   d clk (ns)    d ring_clk (ns)  reset recovery (ns)
============== ========== ========== ============= ================ ==================
das_band_cts_2 -0.570     -13.92     0.478         0.545            -0.38
das_band_cts_3 -0.629     -14.97     0.530         0.542            +0.72
das_band_cts_4 -0.570     -12.83     0.423         0.421            +0.57
============== ========== ========== ============= ================ ==================

After routing and extraction, d is 0.28 ns at the slow corner and 0.12 ns at the fast one
(das_band_route_4).
