das_band_signoff_4: the partition signs off
===========================================

The partition of das_band_route_6 (commit cd0537a, laid out from the synthesis that followed the
``smp_w`` constraint change) went through the whole sign-off run with ``--record``:

.. code-block:: none

   PASS  slack        39 of 39 items passed
   PASS  sdc          21 of 21 items passed
   PASS  rtl          7 of 7 items passed
   PASS  lvs          10 of 10 items passed
   figures: synth_cells=24583 cell_area_um2=4.6899e+05 power_mw=32.775 setup_slack_ns=0.065449
            hold_slack_ns=0.021888
   SIGNOFF PASS das_band: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

================================= ========================= =========================
figure                            das_band_signoff_2        das_band_signoff_4
================================= ========================= =========================
verdict                           OPEN (slack, rtl)         PASS
setup, slow corner (ns)           -0.679 (smp feedthrough)  +0.065
hold, fast corner (ns)            +0.058                    +0.022
cell area (um2)                   470,120                   468,990
================================= ========================= =========================

Notes that the run printed: the rtl check rests on 20,000 random cycles for 106 of 11,911 compare
points in the compensation filter, and the CORDIC's registers are listed under ``[[retimed]]`` because
the equivalence checker, not the rtl check, proves them. The kit's SRAM is a black box to LVS.
