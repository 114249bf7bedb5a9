drc_extra_1: the top's DRC with the kit's extra rules
=====================================================

A release run of over 10,000 cells leaves the kit's extra DRC rules out (sign-off's note in run
``release_3``). The partition's sign-off without the release bars runs them and found no marker. The
top's had never finished: in run ``signoff_2`` the copies were taken flat, because a disturbed run had
emptied the partition's report, and the sixth extra deck was stopped after two hours
(``closure_2``).

This run is ``signoff run -j 8 signoff/das_top.toml --only drc`` at commit e82cc1e, on the release
layouts (``build/das_top/final.gds`` and ``build/das_band/final.gds`` equal to the byte to those of run
``release_3``), beside a passing whole run of ``das_band`` on the same GDS in ``build/signoff/das_band``.
``make drc-extra-top`` runs the same command.

.. code-block:: none

   PASS  drc          3 of 3 items passed, 720 s
           note: black boxes, not checked inside: das_band (passed in .../build/signoff/das_band/report.json)
           note: black boxes, not checked inside: RM_IHPSG13_2P_512x16_c2_bm_bist (the kit's)
           note: density was not checked

Twelve minutes in all, with the copies as black boxes. The six extra decks ended with these lines:

.. code-block:: none

   extra0: Number of DRC errors for maximum rule set: 0   (382.64 s)
   extra1: Number of DRC errors for maximum rule set: 0   (100.17 s)
   extra2: Number of DRC errors for maximum rule set: 0   (212.96 s)
   extra3: Number of DRC errors for maximum rule set: 0   (223.17 s)
   extra4: Number of DRC errors for maximum rule set: 0   (180.20 s)
   extra5: Number of DRC errors for maximum rule set: 2   (127.72 s)

The marker files hold five markers in all, which the check did not count: two ``M4.d`` (Metal4 area) in
``extra5`` and two ``M1.a`` and one ``M1.b`` in the main deck's back end. All five lie inside band 0's
outline, within 7 um of its west edge (x = 43.58 to 50.07 um, the copy's edge at 43.2 um). The shapes
there are the copy's own: in ``das_band``'s GDS a Metal4 piece of 0.20 x 0.52 um at that place meets the
Metal4 of a ``Via3``/``Via4`` stack, and the Metal1 slivers meet a ``Via1`` pad and an antenna diode. In
the top's checked GDS, near the box's edge, these shapes stand in the top cell without the via and cell
instances that they meet (no via layer and no cell there), so they read as too small or too narrow. The partition's own run, which reads them whole, has no marker in any deck. The markers are
therefore taken as products of the black box's edge, not of the layout.

The copies' interiors are checked by the partition's run alone, and the flat assembled GDS was not run
through the extra decks.
