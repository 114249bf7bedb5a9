Starting point at 8.000 ns (run start_8000)
===========================================

Release 1.3's RTL with the LIVE_ONLY change folded in (commit add04cd), synthesized and laid out at
8.000 ns with scan flops, clock gates, 5% OCV and 0.26 ns setup uncertainty, with the flow and settings
of release 1.3 unchanged. Placement is timed with ideal clocks before any repair; the clock-tree stage
repairs timing with propagated clocks on placement wires. Both levels were then routed and extracted,
and sign-off's timing groups ran on the partition.

Synthesis
---------

========= ====== ========= ============ ==========================================================
level     cells  registers area (um2)   synthesis's own estimate
========= ====== ========= ============ ==========================================================
das_band  20,945 3,233     645,529      misses 8.00 ns by 0.08 ns (``u_out`` result lane to ``res_e``)
das_top   12,161 3,125     592,193      meets 8.00 ns by 0.04 ns
========= ====== ========= ============ ==========================================================

Placed, before repair
---------------------

``das_band`` misses by 2.819 ns between registers; ``das_top`` has no failing endpoint (worst register
path +0.391 ns). The partition's failing endpoints by unit:

================ ========= ======== =================================================================
unit             endpoints worst ns worst path
================ ========= ======== =================================================================
``u_comp_fir``   30        -2.819   ``pre[3][0]`` to ``partial[0][33]`` (six products in one sum)
``u_cordic``     67        -1.428   ``work[1][39]`` to itself (shift select and two iterations)
``u_cic``        32        -0.731   ``u_nco_mix.tag_out[17]`` to ``sum[0][0][26]``
``u_nco_mix``    3         -0.326   ``x1_s2[1]`` to ``i1[11]``
``u_ring``       1         -0.310   ``ring_rst_n`` to a reset gate (bounded, not a clock path)
``u_core_reset`` 2         -0.190   ``rst_n`` to the synchronizer
ports            4         -4.136   ``clk`` to ``clk_w`` before the pass-through chain is built
================ ========= ======== =================================================================

After the tree and repair
-------------------------

Every endpoint meets 8.000 ns. Endpoints within 0.5 ns, with propagated clocks:

=============== ========= ========
unit            endpoints worst ns
=============== ========= ========
``u_phase``     47        +0.267 (SRAM read data, 6.79 ns clock to output)
``u_comp_fir``  16        +0.298
``u_cordic``    23        +0.307
``u_cic``       12        +0.312
``u_out``       1         +0.381
=============== ========= ========

The repair cost little: the partition's cell area after the tree is 415,285 um2, against 413,787 um2
for release 1.3 at 8.695 ns.

Routed
------

============================== ========= ========= ========================================================
figure                         das_band  das_top   worst path
============================== ========= ========= ========================================================
setup, flow's extraction       +0.046 ns +0.586 ns ``u_comp_fir.pre[3][4]`` to ``partial[0][34]`` (partition),
                                                   ``u_loop`` SRAM read data (top)
hold, flow's extraction        +0.060 ns +0.064 ns
setup and hold, sign-off       +0.046 ns            sign-off's ``slack``, ``clocks`` and ``electrical``
                               +0.060 ns            groups on the partition pass
============================== ========= ========= ========================================================

On the partition's worst path the launch register is clocked at 1.20 ns and the capture register at
1.09 ns, less 0.04 ns of common-path credit: the partial sums sit behind their own clock gate, and the
two clock paths part at the gates, so OCV takes the launch late and the capture early over 0.68 ns of
separate tree. The mean arrivals of the two banks differ by only 4 ps.

What this chose
---------------

The record shows that 8.000 ns is within reach of the existing RTL and that the filter's six-product sum
is the partition's limit, with the CORDIC next and the SRAM read path behind both. The buses do not
limit. The work taken from it, cheapest first, is in run clock_8000: the gated branches' capture, the
filter's 4 + 4 split, and the repair's margin. The sample-rate units (mixer and CIC) repair to +0.312 ns
and more, so they get no change.
