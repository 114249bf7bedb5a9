closure_1: both levels re-closed on the 5:1 strip at 56% core utilization
=========================================================================

Commit e3f4b2f takes both levels through the whole flow with the loop's own-step correction in the
RTL, the partition's outline derived from the 5:1 strip, the cell views that sign-off reads, the timing
ECO stage between routing and finish, and the outline sized so that the synthesized netlist fills 56%
of the free rows. The runs were made with eight threads in ``build/`` and signed off from a worktree of
the same commit.

Sizing on the netlist
---------------------

The first layouts of the strip (runs ``strip_1`` and ``strip_2``, ``utilization.rst``) still counted
every flop as its scan twin when sizing the core. The flow defines core utilization on the netlist that
enters the floorplan, and by that definition they stood at 49.3% in the partition and 47.0% in the top,
so the die was about 12% larger than the target asks. Commit e3f4b2f sizes both levels on the netlist
as synthesized. The rows then fill to about 68% after placement and 71% after routing, and the first run
on that outline routed without a violation:

================= ========================== ==========================
figure            das_band_route_7           das_top_route_7
================= ========================== ==========================
die (um)          1020.96 x 997.92           5039.04 x 1005.48 (5.012:1)
core utilization  56.3%                      55.2%
placed, routed    67.8%, 70.5%               68.8%, 71.0%
overflow, DRC     0, 0                       0, 0
setup, hold (ns)  +0.036, +0.067             +0.937, +0.065
ECO stage         nothing missed, unchanged  nothing missed, unchanged
================= ========================== ==========================

Each level took two to four minutes from synthesis to GDS and views. The partition's worst setup path
runs inside the compensation filter (``u_comp_fir.pre[1][2]`` to ``u_comp_fir.partial[0][31]``), as in
the first pass, and loses 29 ps against the looser outline of cd0537a.

Sign-off
--------

The first whole run of the partition (``das_band_signoff_5``) failed only its record check, because
the outline, the wire length and the excepted endpoints had moved by more than 2% from the figures of
``das_band_signoff_4``:

.. code-block:: none

   FAIL  record       12 of 16 items passed
         core_area_um2 1.0016e+06, recorded as 1.1007e+06 (within 2.2e+04)
         die_area_um2 1.0188e+06, recorded as 1.1187e+06 (within 2.24e+04)
         excepted_endpoints 6322, recorded as 6318 (within 0.02)
         wire_length_um 1.1713e+06, recorded as 1.1989e+06 (within 2.4e+04)

The same layout was then signed off with ``--record`` (``das_band_signoff_6``), and the top after it
(``das_top_signoff_5``), whose levels check read the partition's PASS:

.. code-block:: none

   SIGNOFF PASS das_band: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS das_top: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

The lock check had nothing to compare in that worktree, which has no locked copy beside it.

================================= ========================= =========================
figure                            das_band_signoff_6        das_top_signoff_5
================================= ========================= =========================
setup, slow corner (ns)           +0.037                    +0.937
hold, fast corner (ns)            +0.064                    +0.066
die area (mm2), goal              1.019, at most 1.13       5.067, at most 5.56
static IR drop, VDD / VSS         0.080% / 0.073%           0.402% / 0.383%
power, workload (mW)              32.7                      154.5
mutants (all, control)            26 of 30, 17 of 20        29 of 30, 17 of 20
DRC, LVS                          0, match                  0, match
================================= ========================= =========================

Own checks
----------

On the same layouts (``make flat-timing`` read both levels' sign-off parasitics):

.. code-block:: none

   FLAT func slow: PASS, setup 0.036 ns, hold 0.262 ns, 0 timed drivers without parasitics
   FLAT func fast: PASS, setup 3.685 ns, hold 0.039 ns, 0 timed drivers without parasitics
   FLAT shift slow: PASS, setup 22.812 ns, hold 0.262 ns, 0 timed drivers without parasitics
   FLAT shift fast: PASS, setup 23.325 ns, hold 0.039 ns, 0 timed drivers without parasitics
   das_band: SCAN PASS: 8 chains, 3666 flops, 605 shifts
   das_top: SCAN PASS: 8 chains, 17783 flops, 2460 shifts
   netlist min_stagger: LATENCY PASS
   netlist bins1000: LATENCY PASS

The floorplan check first failed both levels, because it held the placed cells (67.8% and 68.8%) to
52 to 62%. It now reads the netlist that enters the floorplan, as the flow defines utilization, and
holds it to 54 to 58% (commit 2b38771): 57.3% and 56.0%, with the placed figures printed beside them,
and 50.2% (a fail) on the partition of ``strip_2``.

``make flat-timing`` rebuilt both levels from synthesis before it ran, because the tool layer's thread
count had just been committed. The rebuilt DEFs equal the signed-off ones line for line, apart from
the tool's header comment, which shows that the flow repeats exactly at eight threads.
