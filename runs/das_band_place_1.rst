das_band_place_1: placement of the 15-tap netlist
=================================================

The partition was placed again from the synthesis at ``COMP_TAPS`` = 15 (24,521 cells, 3,664 registers),
with the flow as committed at 30eeece (``make place-das_band``). The floorplan took its size from the new
cell area, counted with every flop as its scan twin:

.. code-block:: none

   Cells 431270 um2, SRAMs with halos 328925 um2, core 1051.20 x 1047.06 um
   Pin stack: 282 places from y = 409.08 to 645.12 um
   Placed: cells 450574 um2 on 767430 um2 of rows, 58.7%

The earlier placement of the larger trial netlist had a core of 1200.00 x 1202.04 um.

Placed timing
-------------

Clocks are ideal at this stage, so the port-to-port pass-throughs read far off and register paths read
before any timing repair (the stage only repairs slew and load).

=============================================== ============ ==========================================
path                                            slack (ns)   cause
=============================================== ============ ==========================================
``clk`` to ``clk_w``                            -10.37       the whole unbuffered clock net as data
``rst_n`` to ``rst_n_w``                        -0.98        repeaters shared with the synchronizer
``ring_rst_n`` to ``ring_rst_n_w``              -0.78        as above
``u_cordic.stage_reg[5][39]`` to ``[6][39]``    -0.65        26-bit add and shift, no repair yet
``ring_clk`` to ``ring_clk_w``                  -0.59        clock net as data
``rst_n`` to ``u_core_reset.stage2`` (recovery) -0.58        synchronizer placed near the die's middle
=============================================== ============ ==========================================

Hold at the fast corner was 0.030 ns at worst. The global placer's route estimate put the top 1% of the
bins at 1.034 of the target and the top 5% at 0.79 in each direction, with the worst spots in the
feedthrough corridor.

What followed
-------------

* The reset synchronizers are now moved beside their reset pins before the electrical repair, since the
  pins are bounded to them by 1.0 ns (``flow/common/place.tcl``).
* The pass-throughs are built as chains of their own in the clock tree stage (see das_band_cts_1 and
  das_band_cts_2).
* Register paths are left to the timing repair behind the tree.
