ir_glitch_2: the top's drop at release 1.2's glitch power
=========================================================

With typical cell and wire delays in simulation, a copy of release 1.2 draws 9.50 mW more than without
over the whole ``workload`` run (``power_release_1``), which puts it at about 35.10 mW against the
25.605 mW of its sign-off run. ``COPY_MW=35.10 tests/probes/run.sh ir 4`` (the script of ``make
probe-ir``, as run ``ir_glitch_1`` describes) ran sign-off's IR check on four configuration copies of
the top, fed over all its pins or over the middle of the 24 east pins of each net, with each copy at its
own run's power or at 35.10 mW. The layouts are commit 3b906e2's, which the release run ``release_4``
rebuilt. Four threads, 7 minutes:

.. code-block:: none

   probe ir both: pass drop/VDD: 0.307 % (at most 1.5), 3.68 mV at u_band2 (2548.84, 485.761)
   probe ir both: pass drop/VSS: 0.304 % (at most 1.5), 3.65 mV at u_band2 (2511.04, 485.714)
   probe ir both_mw: pass drop/VDD: 0.41675 % (at most 1.5), 5 mV at u_band2 (2548.84, 485.761)
   probe ir both_mw: pass drop/VSS: 0.41292 % (at most 1.5), 4.96 mV at u_band2 (2511.04, 485.714)
   probe ir east: pass drop/VDD: 0.96267 % (at most 1.5), 11.6 mV at u_band0 (553, 485.761)
   probe ir east: pass drop/VSS: 0.97308 % (at most 1.5), 11.7 mV at u_band0 (515.2, 485.714)
   probe ir east_mw: pass drop/VDD: 1.312 % (at most 1.5), 15.7 mV at u_band0 (553, 485.761)
   probe ir east_mw: pass drop/VSS: 1.3263 % (at most 1.5), 15.9 mV at u_band0 (515.2, 485.714)

========================================= ============== ==============
top's grid, worst rail                    release 1.1    release 1.2
========================================= ============== ==============
both ends, copies at sign-off's power     0.361%         0.307%
east end only, same                       1.130%         0.973%
both ends, copies with glitch power       0.474%         0.417%
east end only, same                       1.491%         1.326%
========================================= ============== ==============

The first run gives sign-off's own figure of the release layouts (0.307%). The east feed now keeps 0.17
points of the top's 1.5% share with the glitch estimate, where release 1.1 kept 0.009. The top's own
logic stays at its sign-off power here (its delays add 0.56 mW), and the partition's own drop (0.099% at
25.6 mW) was not run at the higher power.
