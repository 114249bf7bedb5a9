drc_extra_2: the top's DRC with the kit's extra rules, release 1.2
==================================================================

The release run leaves the kit's extra DRC rules out at the top (a release of over 10,000 cells), as in
release 1.1. ``make drc-extra-top`` ran in the clean clone of run ``release_4`` (commit 3b906e2), on its
layouts and beside its passing ``das_band`` run, in 10 minutes 16 seconds:

.. code-block:: none

   PASS  drc          3 of 3 items passed, 613 s
           note: black boxes, not checked inside: das_band (passed in .../release_4_build/signoff/das_band/report.json)
           note: black boxes, not checked inside: RM_IHPSG13_2P_512x16_c2_bm_bist (the kit's)
           note: density was not checked

The six extra decks found 0, 0, 0, 0, 0 and 2 markers. The two of ``extra5`` are ``M4.d`` (Metal4 area)
at x = 43.58 to 43.78 um, y = 447.3 and 575.0 um, inside band 0's outline at its west edge (43.2 um).
They are the same kind as the two of run ``drc_extra_1``: a small Metal4 piece of the copy that meets a
via stack, read in the top's checked GDS without the via, which the black box cuts away. The check did
not count them, and the partition's own run, which reads them whole, has none. Density stays unchecked.
