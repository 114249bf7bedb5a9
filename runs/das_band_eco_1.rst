das_band_eco_1: sample feedthrough constraint, a fresh layout and a timing ECO
=============================================================================

The sample feedthrough had missed its bound by 0.68 ns in das_band_signoff_2, because the
port-to-port ``set_max_delay`` counted the input delay's clock latency on one side only. It now
has an output delay against the same mean clock arrival, so the latency cancels. On the old layout
sign-off then passed every slack item (``--only slack,electrical``, setup +0.014 ns at the slow
corner).

The constraint change re-ran synthesis, so the partition was laid out again from the new netlist
(das_band_route_5, commit e62bd8b). Its whole sign-off run failed on two items:

.. code-block:: none

   fail setup/func/slow_1p08V_125C: -0.026723 ns, u_comp_fir.pre[2][2]$_DFF_P_/Q to
        u_comp_fir.partial[0][32]$_DFF_P_/D; 3 of 7623 endpoints miss, by 0.06883 ns in all
   fail output_delay/func: smp_w[0], smp_w[10], smp_w[11] and 21 more: no [[timing.port]] gives
        output_ns (the SDC has [0, 0] ns against the mean clock arrival at slow_1p08V_125C)

The second is a configuration fault: ``smp_w`` now has an output delay and needs its own port entry
(0 ns, since the 1.0 ns of the feedthrough stand in ``smp_e``'s input delay).

The first comes from extraction. The flow's own extraction read +0.078 ns on the same layout, and
sign-off takes the slow corner's capacitance 12% higher. The new ``eco`` stage reads the routed
database with sign-off's own SPEF of each corner and repairs setup only. In one pass its repair
resized two cells and inserted none, and the worst setup slack went from -0.027 ns, with 4 endpoints
missing, to 0.065 ns, with none (the place-and-route tool's repair table is in
``tools/logs/das_band_eco_1.txt``). The stage then printed:

.. code-block:: none

   ECO: wires of 7 nets removed for routing

A first version also repaired hold and inserted 228 hold buffers, against a hold view of the SRAM
data inputs that read -0.40 ns where sign-off read +0.038 ns. The cause was not found in this
session; the stage now repairs setup only, since sign-off meets hold at every corner.

================ =============== =============== =========
layout           setup, slow     hold, fast      cells
================ =============== =============== =========
route_5          -0.027 (3 ends) +0.038          470,260 um2
eco_1            +0.063          +0.038          470,271 um2
================ =============== =============== =========

Afterwards
----------

The 10 ps added to ``smp_w``'s output delay changed the constraints that synthesis reads, and the
rebuild took the partition through synthesis again (24,587 cells against 24,517) and laid it out anew
(das_band_route_6). That layout met setup at the slow corner in sign-off without an ECO (+0.065 ns,
``--only slack,electrical``), so the final partition carries no ECO. The stage stays in the flow for
the next late miss.
