drc_extra_3: the top's DRC with the kit's extra rules, release 1.2 with the CIC's first stage
==============================================================================================

The release run leaves the kit's extra DRC rules out at the top (a release of over 10,000 cells).
``make drc-extra-top`` ran in the clean clone of run ``release_5`` (commit 6aad8a1), on its layouts and
beside its passing ``das_band`` run, with an empty home folder, in 10 minutes 52 seconds:

.. code-block:: none

   PASS  drc          3 of 3 items passed, 650 s
           note: black boxes, not checked inside: das_band (passed in .../release_5_build/signoff/das_band/report.json)
           note: black boxes, not checked inside: RM_IHPSG13_2P_512x16_c2_bm_bist (the kit's)
           note: density was not checked

The six extra decks found 0, 0, 0, 0, 0 and 1 markers, and the main deck's back end 6, none of which the
check counted (``drc_violations`` 0). The one of ``extra5`` is ``M4.d`` (Metal4 area) at x = 43.58 to
43.78 um, y = 570.8 um, and the six of the back end are four ``M1.a`` and two ``M1.b`` at x = 52.5 to
52.9 um, y = 418.5 and 433.6 um. All lie inside band 0's outline near its west edge (43.2 um), where
the black box cuts the copy's shapes away: the same kinds as in runs ``drc_extra_1`` and
``drc_extra_2``. The partition's own sign-off without the release bars on the same GDS (run
``signoff_r12_3``), which reads those shapes whole, found no marker in any of its decks. Density stays
unchecked.
