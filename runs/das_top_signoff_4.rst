das_top_signoff_4: the top signs off
====================================

The top of das_top_route_6 (commit cd0537a), laid out against the views of the signed-off partition
(das_band_signoff_4), went through the whole sign-off run with ``--record`` after the partition's
own run had passed, so that the levels check read that verdict on the same GDS:

.. code-block:: none

   PASS  slack        39 of 39 items passed
   PASS  crossings    6 of 6 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed, 807 s
   PASS  levels       1 of 1 items passed
   figures: synth_cells=12072 cell_area_um2=2.8774e+05 power_mw=152.54 setup_slack_ns=1.1758
            hold_slack_ns=0.085615 multicycles=3
   SIGNOFF PASS das_top: 30 passed; not applicable: frozen, rebuilt, faults, record

The crossing check passed once the raw resets into the copies were listed as crossings that the
copies' own synchronizers resolve; das_top_signoff_1 to 3 had left it open, together with the
partition's open items. The top's timing here uses the partition's Liberty views; run flat_1 times
both levels together with each level's extracted parasitics.

================================= ========================= =========================
figure                            das_top_signoff_3         das_top_signoff_4
================================= ========================= =========================
verdict                           OPEN (crossings, levels)  PASS
setup, slow corner (ns)           +1.161                    +1.176
hold, fast corner (ns)            +0.043                    +0.086
static IR drop, worst rail        0.39%                     0.39%
================================= ========================= =========================
