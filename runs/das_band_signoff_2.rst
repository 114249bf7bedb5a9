das_band_signoff_2: whole sign-off of das_band_route_4
======================================================

The routed partition of das_band_route_4 went through the whole sign-off run twice, on the same layout
(the DEF was rebuilt in between and came out identical). The first run failed on ``slack`` and ``rtl``.
Both misses then went into ``signoff/pending``, and the second run ended in SIGNOFF OPEN:

.. code-block:: none

   OPEN  slack   output_setup/func/slow_1p08V_125C: -0.67899 ns, smp_e[20] to smp_w[20]; 24 of 261 endpoints miss
                 output_setup/func/typ_1p20V_25C: -0.060788 ns, the same 24 endpoints
                 (and the same two in shift)
   OPEN  rtl     registers: 39 of 3665 registers' next states differ from the RTL: u_cordic.out_tag[0], ...
   SIGNOFF OPEN das_band (not signed off): 26 passed; open: rtl, slack

Every other check passed, LVS and DRC (862 KLayout rules) included.

Results
-------

======================================= ============ ============ ============
figure                                  slow         typical      fast
======================================= ============ ============ ============
setup, register paths (ns)              +0.014       +0.529       +0.683
setup, sample feedthrough (ns)          -0.679       -0.061       +0.278
hold (ns)                               +0.281       +0.136       +0.058
clock latency, ``clk`` mean (ns)        0.969        0.620        0.421
clock latency, ``ring_clk`` mean (ns)   0.616        0.411        0.292
pass-through d, ``clk`` (ns)            0.304        0.191        0.130
pass-through d, ``ring_clk`` (ns)       0.303        0.191        0.130
======================================= ============ ============ ============

Shift mode reads the same, with recovery through the synchronizer bypass at +1.69 ns (slow). The
worst hold is at an SRAM data input. The pass-through delays come from the project's own timing session on
sign-off's extracted SPEF of each corner, with the SDC's derates; sign-off itself times them only as
part of ``set_max_delay``, where the sample feedthrough hides them.

======================================= =======================
figure                                  value
======================================= =======================
clock skew (sign-off figure)            0.091 ns
port register skew, worst               0.045 ns
clock slew at registers, typical        59 ps
router violations, DRC markers          0, 0
antenna violations                      0
cell area, fill aside                   470,120 um2
utilization, cells over free rows       61.3%
utilization, cells and SRAMs over core  71.7%
wire length, vias                       1,189,889 um, 191,293
power (workload, typical)               32.9 mW
static IR drop                          0.10% (1.23 mV)
======================================= =======================

The register paths pass at the slow corner by 14 ps only. The flow's own extraction is nominal, while
sign-off takes 12% more capacitance at that corner, so the repair on global routes aims 0.3 ns past
zero to cover it.

What was not checked: the density rules, which the run leaves out, and the SRAM macros inside, which
are the kit's black boxes. The pass-through figures come from the project's own session, not from a sign-off
item.
