clock_gates_1: clock gates of release 1.2
=========================================

Release 1.1 had six clock gates, all in the partition (the CIC's comb storage and the filter's delay line
and results). Release 1.2 puts every register bank of 8 bits or more that loads on fewer than half the
clocks of the steady window (shots 1 to 3 of ``workload``) behind ``lib_clock_gate``, and also the
filter's pre-adds and products, which load in the I and Q clocks of a sample only (50.0% of the clocks)
and then save power and 18 cells at unit level.

Load shares
-----------

The shares come from an RTL simulation of ``workload`` with a probe that samples each bank's load
enable in every clock of the window (clocks 1,924 to 5,224 of band 0), before any bank was gated. They
are enable shares, where run ``power_breakdown_1`` gives change shares.

========================== ============================================== ====== ==========================
level, unit                banks                                          bits   enable share
========================== ============================================== ====== ==========================
das_band ``u_realign``     configuration (``active``, ``last_bin``)       72     0%
                           wait count and switch                          17     3.7 to 5.9% (bands 3 to 0)
                           bin counter and state                          24     24.1 to 24.6%
das_band ``u_phase``       clear counter                                  11     0%
                           reference wait registers                       38     23.4%
                           read data, one gate a bank                     4 x 32 23.3% (bank 0), 0% (1 to 3)
                           read and difference bins                       22     23.3%
das_band ``u_ring``        configuration capture and pending set          122    0%
das_band ``u_comp_fir``    pre-adds and products                          222    50.0%
                           tag stages                                     60     23.5%
das_band ``u_cordic``      tag stages, phase                              136    23.3 to 23.5%
das_top ``u_front``        configuration check, staged and active sets,   1,075  0%
                           start-up counters
                           strobe counters                                4 x 8  1.5% each
das_top ``u_weights``      divider and weights                            76     0%
das_top ``u_merge``        bin counters                                   4 x 11 23.3%
das_top ``u_loop``         prefetch bins and values, write registers      220    23.3 to 23.6%
                           read data, one gate a bank                     4 x 16 94.1% (bank 0), 0% (1 to 3)
                           estimators (error, step, accumulator, weight)  240    6.9 to 14.8%
das_top ``u_stream``       output buffers                                 112    0 to 23.3%
das_top ``u_ring``         commit capture and pending set                 370    0%
========================== ============================================== ====== ==========================

The top's read-data bank 0 is open on 94.1% of the clocks because the workload's 256 bins all fall in
bank 0. With 2,048 bins each bank is open a quarter of the time, so the four banks are gated alike.

Gates, chains and tree
----------------------

=================================== ===================== =====================
figure                              das_band 1.1 / 1.2    das_top 1.1 / 1.2
=================================== ===================== =====================
clock gates                         6 / 34                0 / 51
flops clocked through a gate        1,068 / 1,920         0 / 2,211
scan flops, chains                  3,388 in 8 / same     3,119 in 8 / same
clock tree buffers                  545 / 610             585 / 640
clock tree power, steady, delays    4.370 / 3.907 mW      4.955 / 2.131 mW
register clock-pin power, same      5.977 / 4.343 mW      6.769 / 1.587 mW
=================================== ===================== =====================

The tree builder buffers each gate's branch on its own, so the tree has 65 and 55 more buffers, but the
buffers behind a closed gate stand still, and the tree draws 0.46 and 2.82 mW less. The flops and gates
come from ``make scan-shift`` on the final netlists, which counts the flops whose clock passes a gate
and shifts a pattern through every chain:

.. code-block:: none

   das_band: SCAN PASS: 8 chains, 3388 flops, 579 shifts
   das_band: own netlist: 1920 of 3388 scan flops are clocked through 34 clock gates, and every one shifted its pattern
   das_top: SCAN PASS: 8 chains, 16671 flops, 2356 shifts
   das_top: own netlist: 2211 of 3119 scan flops are clocked through 51 clock gates, and every one shifted its pattern

The count fails on a netlist without scan flops (tried on an empty file).

Enable paths
------------

Each stage's reports list every gate's worst enable path at the slow corner (``final_gates_slow.txt``).
In the final layouts the enables have 4.97 to 7.15 ns of slack in the partition and 4.09 to 6.08 ns in
the top. The worst start at the core reset synchronizer, whose output holds the gates with a reset value
other than zero open during reset, through its fanout:

.. code-block:: none

   u_comp_fir.u_tag_pre_gate.u_cell         slack   4.972 ns from u_core_reset.stage2$_DFF_PN0_/Q
   u_realign.u_bin_gate.u_cell              slack   5.118 ns from u_core_reset.stage2$_DFF_PN0_/Q
   u_loop.g_prefetch[1].u_prefetch_gate.u_cell slack   4.093 ns from u_core_reset.stage2$_DFF_PN0_/Q
   u_ring.u_commit.u_pending_gate.u_cell    slack   4.096 ns from u_core_reset.stage2$_DFF_PN0_/Q

Sign-off times the gates in both modes with its own clock-gating checks, and its slack check passed at
both levels.

Findings on the way
-------------------

The first gated RTL failed 11 of 16 bench runs: the bench starts every register at zero with the reset
low, so the core reset has no falling edge, and a register behind a closed gate with a reset value of 1
(the phase unit's ``clearing``) never took it. Holding those gates open during the core reset mended it.

Gated per bank, the phase unit's four read-data registers, an unpacked array, were read by the checks'
front end as a memory (``$mem_v2``). Sign-off's RTL check then stopped, and its mutant prover could not
model the design, so no survivor was tried for equivalence (25 of 30 caught at the partition, 24 of 30 at
the top). Declared as a packed array, the same registers read as registers again: the RTL check passed
and the mutants reached 27 of 30.
