drc_extra_4: both levels' DRC with the kit's extra rules, release 2.0
======================================================================

The release run leaves the kit's extra DRC rules out at both levels (a release of over 10,000 cells).
In the clean clone of run ``release_9`` (commit c4dfe21), on its layouts, sign-off's drc check ran
without the release bars on the partition (``signoff run signoff/das_band.toml --only drc``) and, beside
that clone's passing ``das_band`` run, on the top (``make drc-extra-top``), four threads each, side by
side, in 7.7 and 8.3 minutes:

.. code-block:: none

   das_band: deck pass ran 862 KLayout rules; markers in build/signoff/das_band-drc-extra/drc
   das_top:  deck pass ran 862 KLayout rules; markers in build/signoff/das_top-drc-extra/drc
   PASS  drc          3 of 3 items passed (both levels)
           note: density was not checked

The release run's deck ran 590 rules at each level. In the partition every deck, the six extra ones
included, found no marker. At the top the extra deck ``extra5`` found two, ``M3.d`` at x = 1999.06 to
1999.35 um, y = 416.1 um, and ``M4.d`` at x = 43.58 to 43.78 um, y = 570.8 um, and the check counted
neither (``drc_violations`` 0). Both are minimum-area rules and both lie inside a copy's outline, 3.2 um
from band 1's east edge and 0.4 um from band 0's west edge, where the black box cuts the copy's shapes
away: the kind that runs ``drc_extra_1`` to ``drc_extra_3`` found at the same place in band 0. The
partition's own run, which reads those shapes whole, has none. Density stays unchecked.
