ir_glitch_4: the top's drop at glitch power, release 2.0
========================================================

With typical cell and wire delays in simulation at 8.000 ns, copy 0 of release 2.0's layouts (commit
c4dfe21, the release run ``release_9``'s GDS to the byte) draws 8.851 mW more than without over the whole
``workload`` run (31.475 against 22.624 mW, run ``power_2000``). On top of its sign-off power of 26.485 mW
that puts a copy at 35.34 mW. ``COPY_MW=35.34 make probe-ir`` ran sign-off's IR check on four
configuration copies of the top, fed over all its pins or over the middle of the 24 east pins of each net,
with each copy at its own run's power or at 35.34 mW. Eight threads:

.. code-block:: none

   probe ir both: pass drop/VDD: 0.31575 % (at most 1.5), 3.79 mV at u_band2 (2531.56, 481.981)
   probe ir both: pass drop/VSS: 0.31483 % (at most 1.5), 3.78 mV at u_band2 (2493.76, 481.934)
   probe ir both_mw: pass drop/VDD: 0.41758 % (at most 1.5), 5.01 mV at u_band2 (2531.56, 481.981)
   probe ir both_mw: pass drop/VSS: 0.41633 % (at most 1.5), 5 mV at u_band2 (2493.76, 481.934)
   probe ir east: pass drop/VDD: 0.98733 % (at most 1.5), 11.8 mV at u_band0 (553, 481.981)
   probe ir east: pass drop/VSS: 1.0004 % (at most 1.5), 12 mV at u_band0 (515.2, 481.934)
   probe ir east_mw: pass drop/VDD: 1.3103 % (at most 1.5), 15.7 mV at u_band0 (553, 481.981)
   probe ir east_mw: pass drop/VSS: 1.3276 % (at most 1.5), 15.9 mV at u_band0 (515.2, 481.934)

========================================= ================= ================= =================
top's grid, worst rail                    release 1.2       release 1.3       release 2.0
                                          (``ir_glitch_3``) (``release_8``)   (this run)
========================================= ================= ================= =================
both ends, copies at sign-off's power     0.292%            0.292%            0.316%
east end only, same                       0.928%            not run           1.000%
both ends, copies with glitch power       0.389%            not run           0.418%
east end only, same                       1.243%            not run           1.328%
========================================= ================= ================= =================

Fed from the east end alone with the copies at their glitch power, the top's grid keeps 0.17 points of its
1.5% share, close to the 1.35% that the design review estimated for release 2.0's plan. The top's own logic stays at its sign-off power
here, and the partition's own drop (0.098% in ``release_9``) was not run at the higher power. The strip
should be fed at both ends.
