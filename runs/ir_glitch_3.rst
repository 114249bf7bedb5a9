ir_glitch_3: the top's drop at glitch power, with the CIC's binomial first stage
================================================================================

With typical cell and wire delays in simulation, copy 0 of the layouts of commit 6aad8a1 draws 8.505 mW
more than without over the whole ``workload`` run (29.423 against 20.918 mW, run ``power_release_2``),
which puts a copy at about 32.97 mW against the 24.469 mW of its sign-off run. ``COPY_MW=32.97
tests/probes/run.sh ir 4`` (the script of ``make probe-ir``, as run ``ir_glitch_1`` describes) ran
sign-off's IR check on four configuration copies of the top, fed over all its pins or over the middle of
the 24 east pins of each net, with each copy at its own run's power or at 32.97 mW. Its layouts are those of the release run
``release_5`` to the byte (SHA-256 ``b9f653cfd713a926`` and ``f27f57159484855f``). Four threads:

.. code-block:: none

   probe ir both: pass drop/VDD: 0.2915 % (at most 1.5), 3.5 mV at u_band2 (2530.6, 481.981)
   probe ir both: pass drop/VSS: 0.29133 % (at most 1.5), 3.5 mV at u_band2 (2492.8, 481.934)
   probe ir both_mw: pass drop/VDD: 0.38908 % (at most 1.5), 4.67 mV at u_band2 (2530.6, 481.981)
   probe ir both_mw: pass drop/VSS: 0.38875 % (at most 1.5), 4.67 mV at u_band2 (2492.8, 481.934)
   probe ir east: pass drop/VDD: 0.91283 % (at most 1.5), 11 mV at u_band0 (553, 481.981)
   probe ir east: pass drop/VSS: 0.92808 % (at most 1.5), 11.1 mV at u_band0 (515.2, 481.934)
   probe ir east_mw: pass drop/VDD: 1.223 % (at most 1.5), 14.7 mV at u_band0 (553, 481.981)
   probe ir east_mw: pass drop/VSS: 1.2432 % (at most 1.5), 14.9 mV at u_band0 (515.2, 481.934)

========================================= ============== ============== ==============
top's grid, worst rail                    release 1.1    1.2 before the release 1.2
                                                         CIC change
========================================= ============== ============== ==============
both ends, copies at sign-off's power     0.361%         0.307%         0.292%
east end only, same                       1.130%         0.973%         0.928%
both ends, copies with glitch power       0.474%         0.417%         0.389%
east end only, same                       1.491%         1.326%         1.243%
========================================= ============== ============== ==============

The first run gives sign-off's own figure of these layouts (0.292%). The east feed now keeps 0.26 points
of the top's 1.5% share with the glitch estimate, where release 1.1 kept 0.009. The top's own logic
stays at its sign-off power here (its delays add 0.41 mW over the whole run), and the partition's own
drop was not run at the higher power.
