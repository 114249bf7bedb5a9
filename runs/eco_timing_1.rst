eco_timing_1: the timing ECO stage times as sign-off does
=========================================================

The ECO stage of commit cd0537a read hold into the SRAM data pins about 0.4 ns worse than sign-off
on the same layout, so it had been left to repair setup only. The routed partition of
das_band_route_6, the layout that das_band_signoff_4 passed, was timed in the stage's own session and
compared with that sign-off run endpoint by endpoint. The stage now lives in the layout chain (route, ECO,
finish) from commit d4a6823, with its repair options from fb2b49a.

Cause
-----

Only the shift mode was wrong. The stage read the slow and the fast SPEF with ``read_spef -corner
slow`` and ``-corner fast``, and that annotates the scenes of those names alone. The scenes
``slow_shift`` and ``fast_shift`` were timed without any wire: the data arrived early, and the slews
at the SRAM pins gave the macro a hold time of 0.894 ns where the wired path needs 0.744 ns. The same
endpoint in both timers:

.. code-block:: none

   old stage, slow_shift   u_in.ref_edge[13]/Q to u_phase.g_bank[3].u_sram.u_macro/A_DIN[13]
                           library hold time 0.8938 ns, slack -0.3823 ns, missed
   sign-off, shift slow    slack min hold 0 0.515885 u_phase.g_bank[3].u_sram.u_macro/A_DIN[13]
                           u_phase.ref_wait_phase[13]$_DFFE_PP0P_/Q
   new stage, slow_shift   u_phase.ref_wait_phase[13]/Q to the same pin, slack 0.5161 ns, met

The place-and-route tool's path reports of the old and the new stage are in
``tools/logs/eco_timing_1.txt``.

The functional scenes already matched sign-off within 0.5 ps, so the Liberty copies, the macro's
derate, the 5% derates and clock propagation were ruled out. Loading both corners in one session
changed nothing on this design either: sessions with one corner gave the same worst slacks to the
last digit, since no clock here is generated or divided.

Two more differences came out of the comparison. The flow's own extraction is not sign-off's. On the
same layout and rules it gave 4.3% more wire capacitance, and the stage then read slow-corner setup at
-0.036 ns where sign-off read +0.065 ns. The routed databases also carry the vias at a tenth of the
technology LEF's resistance (Via1 to Via4 at 2 ohms, set by the platform's RC script in the earlier
stages). Secondly, the stage read the constraints before any parasitics, so the helper that picks
the register nearest the mean clock arrival for the port delays chose another register than sign-off
did, and port paths came out 4 to 9 ps off (``u_in.smp_edge[8]`` hold at the slow corner: 0.2241
against sign-off's 0.2159).

Fix
---

The chain now extracts each routed level from its DEF in the open timer, with sign-off's rules file,
the LEF's via resistance and one nominal extraction, and writes one SPEF a corner with the capacitance
unit scaled by 1.12 (slow) and 0.88 (fast), as sign-off scales it. Those files equal sign-off's
past the six header lines. Every scene, the shift scenes included, reads its corner's file, once
before the constraints and once after them. The stage then decides: if no endpoint misses setup or
hold in any scene, it copies the routed database unchanged and says so in its log. Otherwise it
repairs setup and hold to 20 ps margins, routes the changed nets again, and the finish stage reports
the final timing on a fresh extraction of the ECO's DEF.

Figures on the signed-off layout
--------------------------------

Run eco_timing_1, ``make`` from ``route.odb`` to ``final.odb`` of das_band_route_6 (commit cd0537a),
against das_band_signoff_4 on the same DEF. Worst slack in ns:

=========== ======= ========= ========= ========= ==========
mode        check   old stage new stage sign-off  difference
=========== ======= ========= ========= ========= ==========
func, slow  setup   0.0650    0.065002  0.065449  0.45 ps
func, slow  hold    0.1365    0.136467  0.136131  0.34 ps
func, fast  setup   0.3473    0.347278  0.347329  0.05 ps
func, fast  hold    0.0216    0.021581  0.021888  0.31 ps
shift, slow setup   0.2483    0.148920  0.148671  0.25 ps
shift, slow hold    -0.3823   0.136461  0.136129  0.33 ps
shift, fast setup   0.4049    0.347278  0.347329  0.05 ps
shift, fast hold    -0.1658   0.021605  0.021909  0.30 ps
=========== ======= ========= ========= ========= ==========

Endpoint by endpoint (10,702 setup and 10,495 hold ends in the functional mode), the ends within
0.1 ns of the worst agree with sign-off within 0.65 ps in every scene. Further away the two timers part in two places, both
listed in the tool layer's notes: output ports whose delay counts from a reference register read
10% of the clock latency worse in the stage (``smp_w`` setup 0.117 ns worse at the slow corner,
0.050 ns at the fast one), and hold from the SRAM read data reads up to 15 ps better, at 6.2 ns of
slack. The stage logged:

.. code-block:: none

   ECO before slow: setup WNS 0.0650 ns TNS 0.0000 ns, hold worst 0.1365 ns TNS 0.0000 ns
   ECO before fast_shift: setup WNS 0.3473 ns TNS 0.0000 ns, hold worst 0.0216 ns TNS 0.0000 ns
   ECO: no endpoint misses setup or hold in any scene, so the routed database is left unchanged

``eco.odb`` and ``eco.def`` are byte for byte ``route.odb`` and ``route.def``, and the final report
now reads what sign-off reads (setup +0.065 ns, hold +0.022 ns), where the flow's own extraction had
reported +0.173 ns and +0.030 ns for das_band_route_6.

Repair on a layout that misses (eco_timing_2)
---------------------------------------------

To see the repair work, the same layout went through the chain with a copy of the constraints whose
uncertainties were raised to 0.36 ns for setup and 0.10 ns for hold. Four setup endpoints then
missed by up to 35 ps at the slow corner and three hold endpoints by up to 28 ps at the fast one (SRAM
address pins). The stage resized four cells and put in eight hold buffers, 12 cells in all and
14 nets routed again, with no router or antenna violation, for 76 um2 of cells:

.. code-block:: none

   ECO before slow: setup WNS -0.0350 ns TNS -0.1189 ns, hold worst 0.0865 ns TNS 0.0000 ns
   ECO before fast: setup WNS 0.3473 ns TNS 0.0000 ns, hold worst -0.0284 ns TNS -0.0519 ns
   ECO repaired slow: setup WNS 0.0288 ns TNS 0.0000 ns, hold worst 0.2128 ns TNS 0.0000 ns
   ECO repaired fast: setup WNS 0.3473 ns TNS 0.0000 ns, hold worst 0.0204 ns TNS 0.0000 ns

After routing and a fresh extraction the finish stage read 0.028 ns and 0.020 ns against the
tightened constraints, so the 20 ps margins held. The repaired DEF was then signed off with the
committed constraints (``--only slack,electrical``, both passed):

========================= =============== =============== ===============
scene                     stage           sign-off        difference
========================= =============== =============== ===============
func, slow, setup         0.128181        0.128455        0.27 ps
func, slow, hold          0.262766        0.263008        0.24 ps
func, fast, hold          0.070299        0.070253        0.05 ps
shift, slow, setup        0.148920        0.148671        0.25 ps
shift, fast, hold         0.070325        0.070275        0.05 ps
========================= =============== =============== ===============

A first try of that run, before the parasitics were read ahead of the constraints, read fast-corner
hold at 0.070 ns where sign-off read 0.067 ns, on the input ``smp_e[9]``. That led to the second
half of the fix. Without the two repair options of the tool layer (hold repair stops at the margin,
cells stay in place), the same repair put in 88 hold buffers and resized six more cells, and
shift-mode setup fell from 0.149 to 0.050 ns.

The top (eco_timing_3)
----------------------

On das_top_route_6 the stage also left the database unchanged. Against das_top_signoff_4 the worst
hold matches within 0.1 ps at both corners and slow-corner setup within 1.6 ps. Fast-corner setup
reads 3.576 ns against 3.615 ns and shift-mode fast setup 23.406 against 23.416 ns, because the worst
ends there are the launch strobes and the ring outputs, output ports with a reference register. The
stage is 39 ps pessimistic there, at 3.6 ns of slack.

Not run
-------

The repaired layout of eco_timing_2 was not taken through DRC, LVS, antennas or the rest of sign-off,
only through the router's own check and the slack and electrical groups, and it is no deliverable. No
level was rebuilt from a clean checkout with ``make signoff``, since both levels are being laid out
again from the new outline. The stage times the slow and fast corners only, not typical. The ECO
repair of the top was not exercised, because nothing missed there. The partition's timing views for
the top are still written on the flow's own extraction.
