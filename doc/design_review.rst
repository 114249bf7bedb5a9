Design review
=============

The architecture plan was reviewed before design work by reviewers who took no part in it and worked
concrete cases through it. A second set of cases, found by reading the plan and the requirements,
followed later, and so did reviews of the first signed-off design, of the change that it led to and of
the plan of each later release. Each finding below was checked against the plan, the kit's data or the
RTL, and the specification carries its fix. The last column names the testbench run (``+test=NAME`` of
the top-level testbench), the project script or the sign-off check that covers it.

First review
------------

==== ============================================================ ======== ==================================================== ====================================
id   failing case                                                 severity fix                                                  covered by
==== ============================================================ ======== ==================================================== ====================================
R1   At a shot start the top learned of bin 0 only when it        high     Each band announces its shot on the result lane      runs ``min_stagger`` (N_BINS = 1),
     arrived, so it had prefetched the wrong U and band k+1's              before bin 0, and the top prefetches U(0) from the   ``bins1000`` and ``bins2048``;
     reference write came after band k+1 had already read bin 0.           announcement, with the pending-write bypass.         latency bench on RTL and on the flat
                                                                                                                                netlist
R2   SRAM contents start undefined, so X would spread through U   high     All band SRAMs and the U store are cleared after     signoff ``gatesim`` (random and
     and every output; an asynchronous ``rst_n`` can cut a write           each ``rst_n`` release, with launches held back; the all-ones starts); run ``rst``
     inside the macro's hold window.                                       first shot after a clear carries ``dok`` = 0.
R3   A shot period that is not a multiple of 4 clocks moves the   high     Shot period in units of 4 clocks; decimation phase   runs ``period8624`` and ``switches``
     decimation grid and breaks the CIC's comb intervals at every          set only at switch marks, with the filter restarted
     shot.                                                                 and flags cleared.
R4   The result lane could not say that a bin is unreferenced.    medium   Result lanes carry ``dok`` and ``xok`` (36 bits).    run ``switches`` (64 to 96 bins)
R5   One set of partition port delays taken from the worst copy   medium   Per-lane partition budgets, taken from the copies    signoff ``sdc`` and ``slack`` of
     at each port paired band 3's arrival with band 0's                    where the lane carries data; feedthrough and clock   das_band; flat extracted timing
     requirement (-1.37 ns).                                               pass-through limits in the partition's own
                                                                           constraints.
R6   The plan kept spare cycles "for a station", but most of a    low      Claim dropped; every crossing closes in one cycle.   placed and routed timing at both
     crossing lies inside copies, where no register may stand.                                                                  levels and flat
R7   ``ring_rst_n`` during a commit could hand the core a torn or medium   Four-phase commit with a three-cycle hold test, a    runs ``ring_rst`` and ``rst``;
     default set; ``rst_n`` alone left the core on defaults.               cut commit dropped whole; the core re-requests the   signoff ``crossings``
                                                                           set after ``rst_n``.
R8   The 3-bin stagger was not enforced, and the wrap from band 3 medium   The top checks every distance and the wrap at each   run ``refused``
     to band 0 was not counted.                                            commit and refuses a failing set with a status bit.
R9   Lanes that shrink from east to west leave east inputs of     low      Each copy ties its west lane 3 of ``ref`` and        signoff ``structure`` at both levels
     bands 0 to 2 undriven, and band 0's west result inputs                ``lch``; the top ties band 0's ``res_w``.
     float.
R10  Two 512x32 SRAMs side by side (833 um) did not fit the west  low      SRAM span of 834 um plus halos from the west edge.   placed floorplan of das_band and the
     two thirds of a 1.21 mm partition.                                                                                         project's floorplan check
==== ============================================================ ======== ==================================================== ====================================

Second review
-------------

A second set of cases came from reading the plan and the requirements once the first design was
specified.

==== ============================================================ ======== ==================================================== ====================================
id   failing case                                                 severity fix                                                  covered by
==== ============================================================ ======== ==================================================== ====================================
S1   With N_BINS = 2048 and back-to-back shots (P = 8192), an     high     The announcement comes 6 clocks before bin 0, never  run ``bins2048``
     announcement 8 clocks before bin 0 falls on bin 2046's beat,          on a bin's beat, and only bin 0's beat restarts the
     and it also restarted the top's bin counter, so bin 2047 was          top's bin counter.
     misnumbered.
S2   The stagger check ignored range zero: a 12-clock stagger     high     The check compares the bands' bin 0 times, range     run ``refused``
     with range zeros of 220 and 200 samples puts the bands' bin           zero included, and the top keeps shadows of every
     0 only 2 clocks apart, so references come late and U updates          band's range zero.
     are lost.
S3   A change of the top's stagger alone moved band 1's launch    high     Every accepted set, the top's alone included, is     run ``switches``
     phase while its decimation phase stayed, so bin 0 moved by 2          applied with switch marks; a band sets its
     or 6 samples with ``dok`` = 1.                                        decimation phase and clears its flags at a switch
                                                                           mark.
S4   Bands took a new N_BINS at their own commit while the top    medium   Bands hold a committed set as pending and apply it   run ``refused``
     refused its part, so shots were cut short or overlapped.              only at a switch mark, which the top sends only for
                                                                           an accepted set.
S5   ``ring_rst_n`` just before the core's capture let the        medium   The core keeps a capture only if the synchronized    run ``ring_rst``
     synchronized request stay high for two more edges, so the             request is still high three cycles later.
     core took a torn set.
==== ============================================================ ======== ==================================================== ====================================

Found while specifying
----------------------

The model and the unit benches showed these cases while the specification was written. The specification
carries each fix.

==== ============================================================ ======== ==================================================== ====================================
id   failing case                                                 severity fix                                                  covered by
==== ============================================================ ======== ==================================================== ====================================
F1   With the first reset values (2048 bins, P = 8224 clocks) the high     Every band's last bin must fall before its next      run ``bins2048`` (8192, 8196 and
     last bins of every shot fell after the next launch, so a              launch, which also bounds range zero; SHOT_PERIOD    8216 clocks refused, 8220 back to
     switch mark cut them.                                                 resets to 2064.                                      back)
F2   A legal switch that lowers an offset restarts a band while   medium   While shots run, each band's last running bin must   run ``refused`` (records 3 and 7 of
     its running shot still has bins to come.                              fall before its first new launch.                    the case)
F3   A switch that lowers an offset can launch a band while its   low      While shots run, each band's running strobe must     runs ``refused`` (its sets from shot
     running strobe is high, so the strobe shows no new rising             have fallen before its first new launch.             14 on) and ``refused_band3``
     edge.
F4   Across a switch the new band 0 can overtake the running band high     While shots run, the new band 0's bin 0 must follow  run ``refused`` (record 7)
     3 on a bin, so U updates arrive out of order or in one                the running band 3's by at least 12 clocks.
     clock.
==== ============================================================ ======== ==================================================== ====================================

Review of the first sign-off
----------------------------

Reading the first signed-off design against the requirements found these. Each fix went through the
whole flow again at both levels.

==== ============================================================ ======== ==================================================== ====================================
id   failing case                                                 severity fix                                                  covered by
==== ============================================================ ======== ==================================================== ====================================
C1   ``dphi`` and ``dok`` reached no output, because the loop     medium   The loop learns each offset from the cross-band step run ``drift`` and the mutant runs
     used only ``xphi`` and ``xok``, so the previous-shot half of          less ``W[k] * dphi / 256``, from live results only   that include it (28 of 30 and 29 of
     every band SRAM word served nothing, and a mutant in its bit          (specification, Own-step correction), reviewed as S9 30 caught). The mask mutant of the
     mask survived.                                                        below.                                               top's draw sits in band 0, whose own
                                                                                                                                step the loop never uses (README,
                                                                                                                                Known weaknesses).
C2   The assembled block was 5184 x 1062 um, 4.88:1, against the  medium   The partition's height and width come from the strip floorplan check on the placed top
     cavity's 5:1, because the partition was made square.                  on the row grid, the top's margins and region        (5.012:1 in run ``das_top_route_7``;
                                                                           included, and the top follows.                       seen failing at 4.881:1 on the
                                                                                                                                square partition)
C3   The outline counted every flop as its scan twin, so the      low      Both levels are sized on the netlist as synthesized, floorplan, placement and final logs
     synthesized netlist filled only 49.3% of the partition's              as the flow defines core utilization, with the       of runs ``das_band_route_7`` and
     rows and 47.0% of the top's, and utilization was reported             placed and routed figures beside it; the             ``das_top_route_7`` (56.3% and
     only as placed and routed figures.                                    specification gives the planned size per unit.       55.2%)
C4   The timing ECO stage read hold into the SRAM data inputs 0.4 medium   The stage extracts every corner with sign-off's      run record ``eco_timing_1`` (within
     ns worse than sign-off, because its shift-mode scenes had no          rules, reads each file into every scene of its       1 ps of sign-off in every corner and
     wires, so it repaired setup only.                                     corner, repairs setup and hold, and leaves a         mode)
                                                                           database that meets timing unchanged.
C5   Synthesis read the kit's standard-cell Liberty while layout, low      Every stage reads the platform's standard-cell views run record ``cell_views``;
     sign-off and flat timing read the flow platform's copy,               and the kit's SRAM views, as sign-off does.          equivalence of the placed partition
     whose pin capacitance ranges differ on 394 of 412 pins.                                                                    on the platform's views
==== ============================================================ ======== ==================================================== ====================================

Review of the own-step correction
---------------------------------

The change of the loop (C1) was reviewed in the same way before it was specified, by a reviewer who had
no part in it and read the requirements, the plan and the signed-off specification.

==== ============================================================ ======== ==================================================== ====================================
id   failing case                                                 severity fix                                                  covered by
==== ============================================================ ======== ==================================================== ====================================
S9-1 A disabled band left later bands live on a broken chain:     high     A reference beat to band 1, 2 or 3 carries ``first`` run ``disabled`` (band 1, then band
     with band 1 disabled on a static fiber, band 3 settled live           = 1 on bin 0 only from a live result, and the one to 3 disabled); model tests of both
     0.6 turn away from band 0, and with band 3 disabled, bands 1          band 0 always; a restart beat from each announcement cases
     and 2 formed a loop with no anchor.                                   keeps the reference bins numbered.
S9-2 The 5:1 equation left out the top's north and south margins, medium   The equation counts the margins, and the partition   floorplan check on the placed top
     which gives 4.964:1, and neither 276 nor 277 rows came                takes the row count that brings the strip nearest    (5.012:1)
     within 0.5%.                                                          5:1.
S9-3 Once the own step aliases, the correction is worse than      low      Results with an own step of a quarter turn or more   run ``drift`` (its fast ramp leaves
     none: 0.6 turn per period gives an own step of -0.4 turn and          leave the estimate alone; the specification states   every estimate still); model test of
     a residual of 0.25 turn per band, and the stream runs                 the range in which the correction holds.             the ramp
     backwards, live.
S9-4 In the first shot with ``dok`` = 1 after a switch, bins 0 to low      ``dok`` is 0 in the switch shot and in the shot      runs ``switches`` and ``drift``
     10 compared against the filter's restart transient, which             after it.                                            against the model
     moved the estimate by about 350 LSB after every switch and
     reset.
S9-5 With the reset configuration every ``W[k]`` is 0, so the     low      The bench includes a wide-stagger drift case with W  mutant runs of both levels, which
     previous-shot path reaches no port, and its mutants survive           = 64, 76 and 51.                                     include run ``drift``
     any bench that runs only that configuration.
==== ============================================================ ======== ==================================================== ====================================

Review of release 1.1's area recovery
-------------------------------------

The plan for release 1.1, which folds the CORDIC to the bin rate and looks for area in the other data
path units, was reviewed in the same way, by a reviewer who had no part in it and read the requirements,
the plan, the specification and the RTL of the partition's filter chain and phase unit. Each finding was
checked against the RTL lines that it cites before the plan was changed.

==== ============================================================ ======== ==================================================== ====================================
id   failing case                                                 severity fix                                                  covered by
==== ============================================================ ======== ==================================================== ====================================
A1   A CORDIC that took only bins would drop the instant before   high     Only bins run the arithmetic. Every instant keeps    every bench run on RTL and netlist,
     bin 0 and the first instant after a restart, from which the           its valid bit and tag on a chain of one stage a      ``make compare-release`` (every
     phase unit takes the shot announcement and the enable                 clock and leaves 8 clocks after it came, as in       output of the four copies equal to
     change. No lane would restart its bin count, and the stream           release 1.0. The specification derives both spacing  release 1.0 on runs ``workload``,
     would be wrong from the first shot. A unit that took every            bounds (bins 4 clocks, instants 2 clocks), and the   ``switches`` and ``limits``, seen
     instant would meet instants 2 clocks apart after a switch,            unit asserts the bin bound.                          failing with the CORDIC one clock
     inside a bin's 4 clocks of work.                                                                                           late), the CORDIC's spacing
                                                                                                                                assertion
A2   Combs shared by a unit that takes every instant but serves   high     A shared unit that takes every instant must serve    run ``limits`` (repeated one-clock
     one in 4 clocks fall behind for good after the first close            one in at most 2 clocks, and every unit keeps the    offset moves at the minimum
     pair at a switch, since instants then keep coming every 4             cycle timing of release 1.0. The combs stay          reference distance) and
     clocks. With band 1 at range zero 1 and 14 clocks before              unshared.                                            ``make compare-release``
     band 2, two one-clock moves of ``OFFSET1`` leave the combs 3
     clocks late and the true reference distance at 6 clocks
     against 12, so bands 2 and 3 lose ``xok``. After a single
     move the stream words stay right, so the existing cases
     would miss it.
A3   The compensation filter already has one constant multiplier  medium   A folded filter is taken only if a trial synthesis   run record ``fir_fold_trial`` (folds
     per distinct coefficient (8 at 15 taps), each used for I and          beats 5,012 logic cells. The saving is stated as the of 6,402 and 6,881 logic cells
     then Q. A fold over 4 clocks needs multipliers with a choice          CORDIC's, and the planned size follows the           against 5,012, not taken), the
     of coefficients, operand selects and held pre-adds, so it             synthesis.                                           per-unit size table of the
     would not beat 5,012 logic cells. The CORDIC alone cannot                                                                  specification
     bring the partition to 17,000, since 23,078 - 5,323 = 17,755
     would remain even with no CORDIC at all.
A4   A change of ``COMP_TAPS`` moves the group delay G that the   medium   ``COMP_TAPS`` stays at 15 in this release, the       cases regenerate without a diff, run
     top's configuration check and bin timing use. At 17 taps an           length nearest the estimate.                         ``limits`` (last running bins one
     unchanged top accepts a set whose last bin falls 7 samples                                                                 sample before the new launch)
     after the next launch, and the switch cuts the shot.
==== ============================================================ ======== ==================================================== ====================================

Review of release 1.2's power recovery
--------------------------------------

The plan for release 1.2, which takes power out of both levels with the function and the cycle timing of
release 1.1, was reviewed by a reviewer who had no part in it and read the requirements, the whole plan,
the earlier findings, and the RTL, specification and run records of release 1.1. Each finding was checked
against the RTL lines and run figures that it cites before the plan was changed.

==== ============================================================ ======== ==================================================== ====================================
id   failing case                                                 severity fix                                                  covered by
==== ============================================================ ======== ==================================================== ====================================
P1   Two levers save nothing. A CORDIC unit captures its bin at   high     The CORDIC's work registers and the SRAM enables     run ``power_breakdown_1`` (each
     edge t, steps at t+1 to t+7 and takes its next bin at t+8,            leave the levers. Each lever gets an estimate from   lever's estimate), runs
     so its 128 work flops load in every clock of a shot. The              the breakdown before any RTL change, and the         ``power_release_1`` and
     phase unit and the top's loop already enable an SRAM only             targets are shares of release 1.1's figures (10% a   ``cic_binomial_1`` (each lever's
     for the addressed bank on an access clock. The remaining              copy, 8% the block).                                 measured saving)
     gating candidates drew 2.4 mW with delays, so a cut of 6 mW
     a copy was not shown to be reachable.
P2   A register between the CORDIC's two iterations of a clock    medium   Only a sign look-ahead or a carry-save form on       ``make compare-release`` on RTL and
     puts iteration 14 at t+14, seven clocks late, and the unit            registered operands, within the 8-clock latency, is  ``make compare-release-netlist``
     can then not take a bin every 4 clocks. The second                    allowed, priced against the cell allowance. The      (every output of both levels equal
     iteration's direction is ``halfway.y[23]``, the last bit of           unit takes the look-ahead.                           to release 1.1 in every clock), the
     the first sum to settle.                                                                                                   unit's spacing assertion, ``make
                                                                                                                                unit-equiv`` for the CORDIC
P3   Four copies at 33 mW, the top's own 23.9 mW and 0.6 mW of    medium   The copy's target is stated for the worst copy, and  power of every copy and of the
     glitch power give 156.5 mW, above a block target of 155 mW,           the block's as its own share (8%) of release 1.1's   block on the same window, release
     and copies 1 to 3 draw up to 0.6% more than copy 0.                   figure.                                              1.1 against 1.2 (run
                                                                                                                                ``power_release_2``)
P4   The workload's 5,356 clocks hold 956 of reset,               medium   Every power figure is taken for both releases on     run ``power_breakdown_1`` and the
     configuration and SRAM clear, in which each band writes all           the whole run and on a steady window from the start  release record (run
     four macros in every clock. Gating a register that loads on           of shot 1 to the end of shot 3, and levers are       ``power_release_2``), both windows
     every bin clock shows a saving on 23.5% of the run, but on            judged on the steady window.
     0.8% of the clocks with the reset configuration's 2,048
     bins.
==== ============================================================ ======== ==================================================== ====================================

The reviewer found no failing case in the timing of the clock-gate enables, in sign-off's crossing check
with a configuration capture behind a gate, in scan shift with gated registers, or in the drop at the
planned power. The 5 mW by which sign-off's registers exceed the project's power session lay in their
clock pins, where gating acts, and run ``clock_pins_1`` later traced it to sign-off's power session.

Review of release 1.3's metal-only change
-----------------------------------------

The plan for release 1.3, which gives both levels spare cells and then makes one change in the top in
metal and vias alone, was reviewed by a reviewer who had no part in it and read the requirements, the
whole plan, and the project's RTL, specification, flow, own checks and release records of 1.2, with
sign-off's help on frozen designs, locks and ECOs. Each finding was checked against the RTL, test and
script lines that it cites before the plan was changed.

==== ============================================================ ======== ==================================================== ====================================
id   failing case                                                 severity fix                                                  covered by
==== ============================================================ ======== ==================================================== ====================================
E1   With the stream's other outputs 0 while a word is dropped,   high     The patch is the least logic on the base's existing  sign-off's equiv of ``das_top_eco``
     all 31 output registers of ``top_stream`` change their next           nets, derived by script from the two netlists and    against the resynthesized copy,
     state, and ``ring_out`` changes through the CONTROL                   proved equal to the changed RTL before layout,       ``make eco-patch`` (the patched
     read-back. Copying each changed register's cone from the              built from spares alone, with nothing swept. The     netlist proved equal to the changed
     resynthesized netlist takes about 230 cells, against about            base has no single word-valid net, so the patch      RTL), and the frozen goals of no
     117 spares in the top, and sweeping the old cones removes             gates six stream nets and one read-back net.         cell added, removed or moved
     base cells.
E2   Two new flip-flops are on ``ring_clk``, but the nearest      high     Each new flip-flop joins a chain of its own clock    ``make scan-shift-eco`` and ``make
     chain to them can be a ``clk`` chain. A new flip-flop left            domain, with its scan enable on ``scan_en``'s tree.  floorplan-check-eco`` on the ECO's
     with its scan enable on the spare's tie, or a next flop's             The scan shift run and the floorplan check's chain   final netlist and DEF
     scan input never moved to it, passes equivalence, the                 rules run on the ECO's final netlist and DEF.
     release comparison and sign-off, because the own scan
     checks run on the base.
E3   The floorplan check counts every scan flop as one that must  medium   Spares carry one prefix. The own checks skip an      both checks on the base, each seen
     be on a chain, and the scan shift bench expects every scan            unused spare (clock on a tie net) and count a used   to fail on an unchained functional
     cell on a chain, so some 30 unchained spare flip-flops a              one like any register. Only the spare gates are      flip-flop (run ``spare_checks``)
     level fail both. A spare flip-flop kept from optimization             kept from optimization.
     before the tree stops the tree builder.
E4   Adding spares after global placement redoes placement, the   medium   Spares go into free sites after routing, with        both levels' [frozen] tables (run
     tree and routing at both levels, and the worst copy's                 every other cell held and only their ties routed.    ``release_6``), and power and timing
     power margin (0.38 mW) is below the 0.5 mW that layouts of            A [frozen] table in each level's configuration       beside release 1.2's (runs
     the same logic differ by, so the base could fail on noise.            shows that no functional cell moved.                 ``release_6`` and ``power_base_1``)
E5   ``capture`` in the commit crossing has no reset, so wiring   medium   Each new flip-flop gets its clock branch, reset or   sign-off's equiv of ``das_top_eco``;
     every new flip-flop to its domain's reset fails equivalence.          none, and enable exactly as the reference has them.  the patch ties the capture's reset
E6   The bench run ``registers`` writes CONTROL with bit 1 set,   low      The comparison with release 1.2 allows only the      the comparison with release 1.2 on
     so after the change its read-back differs from 1.2's, and a           differences that the change defines, predicts them   all bench runs, seen to fail on a
     plain comparison with ``LIVE_ONLY`` = 0 fails on a correct            from 1.2's outputs and checks them exactly.          wrong ECO (run ``live_only_bench_1``)
     ECO.
==== ============================================================ ======== ==================================================== ====================================

Review of release 2.0's speed grade
-----------------------------------

The plan for release 2.0, which runs the same function at 125 MHz for a 250 MS/s converter, was reviewed
by a reviewer who had no part in it and read the requirements, the whole plan, the earlier findings, and
release 1.3's specification, filter and realignment RTL, constraints, sign-off configurations, bench and
run records, with the SRAM's slow-corner Liberty. The review ended at three faults that it could show
with a concrete case. Each was checked against the RTL and specification lines that it cites before the
plan was changed.

==== ============================================================ ======== ==================================================== ====================================
id   failing case                                                 severity fix                                                  covered by
==== ============================================================ ======== ==================================================== ====================================
V1   The plan let the bin-rate units spread their work over a     high     The bin-rate units balance their work within the     the starting record at 8.000 ns with
     4-clock frame. At a switch mark two decimation instants come          clock: the filter's constant products split 4 + 4    the failing endpoints by unit (run
     only 2 clocks apart, the filter's ``pre`` register loads I            between its groups instead of 6 + 2, and adder       ``start_8000``), the split (run
     and then Q in consecutive clocks with ``partial`` a clock             trees, carry structure and the CORDIC's select are   ``clock_8000``), and ``make
     later, and each CORDIC unit works in every clock of its 8. A          the other levers. A register moves between stages    compare-release`` against release
     two-cycle constraint on the worst path (pre-add to                    only where the unit's clock count stays.             1.3 on the bench runs with switch
     ``partial[0][30]``) would be wrong in every bin, and a                                                                     marks (run ``release_9``)
     stretched stage loses the restart instant after a switch.
V2   The plan's example paid for a mixer or CIC stage with a      high     A stage on the sample path is added only where a     ``make compare-release`` and
     shorter realignment count. That moves every decimation                pure delay register on the same data and tag path is ``compare-release-netlist`` against
     instant 2 samples earlier, so range zero moves and every              taken out, such as the realignment's pair and tag    release 1.3 at both levels' ports,
     ``dphi`` and ``xphi`` differs from release 1.3's. Lowering            register.                                            on the RTL and the final netlists
     only the wait count stops ``bin_first`` from firing, and the                                                               (run ``release_9``); no stage was
     shot carries no bins.                                                                                                      added
V3   The plan kept release 1.3's range calibration. At 250 MS/s a medium   Counts in clocks and samples stay. The specification the grade tables of the
     bin is 3.27 m of fiber instead of 3.55 m, 2,048 bins cover            and the integration notes give each grade's          specification and of the integration
     about 6.7 km, an NCO word for a given offset in hertz scales          conversions (metres per bin, the NCO word's scale,   notes (section Speed grades of each)
     by 230/250, and the new converter brings its own pipeline             the fiber covered), and range zero is calibrated
     latency. Firmware that kept 1.3's constants would place               again against the new converter.
     every bin about 8% off.
==== ============================================================ ======== ==================================================== ====================================

The reviewer found no failing case in the energy bounds of 35.93 and 156.31 mW, the drop fed from the
east end at the new copy power (about 1.35% against the top's 1.5%), the partition's port budgets at
8.000 ns, the result crossing (about 6.6 ns with derates against 7.74 ns), the SRAM read data with derate,
setup and uncertainty, the top's ports with their budgets kept in nanoseconds, the bench's period taken
from sign-off's first clock, or the lock. Three risks could not be made concrete: the locked bench had
run only at 8.695 ns and times some ring events in nanoseconds, ``das_top``'s bench list is full at
twelve runs, and the metal-only change's scripts are kept but not run on release 2.0's layouts. The
first of them showed at 8.000 ns: the run ``refused`` took its legal set a shot late, and its case now
commits that set at shot 12. The README lists all three among the known weaknesses.

Review of release 2.1's long-range derivative
---------------------------------------------

The plan for the 4,096-bin derivative, which deepens release 2.0's memories, widens its bin fields and
lays it out in a longer strip, was reviewed by a reviewer who had no part in it and read the
requirements, the whole plan, and release 2.0's specification, interface document, integration notes,
bus plan and README, with the kit's SRAM views. The review ended at three faults that it could show with
a concrete case. Each was checked against the Liberty values and specification rules that it cites
before the plan was changed.

==== ============================================================ ======== ==================================================== ====================================
id   failing case                                                 severity fix                                                  covered by
==== ============================================================ ======== ==================================================== ====================================
L1   The plan took the macros' extra energy as about 9%, an input medium   The logic may draw at most 5% more than in release   the derivative's power record beside
     pin's figure. At the typical corner an access of a                    2.0, and the macros add what their access energy     release 2.0's (run ``power_2000``),
     1,024-word macro takes about 38% more than one of a 512-word          gives: the worst copy at most 36.5 mW and the block  on the steady window with delays
     macro (single-port read 36.0 to 48.3 pJ, write 42.3 to 58.9           at most 160.0 mW. The power record gives the SRAM
     pJ, the two-port macro alike). At release 2.0's SRAM power,           group on its own line against its prediction of 4.1
     about 3.0 mW a copy and 4.6 mW in the top, the macros add             mW a copy and 6.4 mW in the top.
     about 1.1 and 1.8 mW, which leaves the worst copy 0.56 mW
     inside a flat 5% target, about the spread between layouts of
     the same logic.
L2   The plan stated a fixed shift of 512 clocks in the first     medium   The first launch after a release of ``rst_n`` comes  the comparison of the derivative
     launch between the products. Shots start when a set has been          at the later of the set's start and the end of the   with release 2.0 on every bench run,
     accepted and the clears are done, so in a run whose first             wait (1,040 cycles, 528 in release 2.0). The         split at each reset release and
     set is accepted near clock 870 release 2.0 launches then and          comparison splits each run at each release of        aligned at the first launch, seen
     the derivative only after its 1,040-cycle wait, about 200             ``rst_n``, aligns each part at its first rise of     failing on a copy that launches a
     clocks later. Only after a reset in mid-stream is the shift           ``launch_strobe[0]``, checks that rise against the   clock early
     512. A comparison with a fixed shift fails on a correct               rule, and then requires every output equal in every
     design.                                                               clock.
L3   Two of the plan's three read-path levers give nothing.       low      Planned skew is the lever: the SRAM clock pins lead  the starting record with routed read
     Release 2.0 already captures each bank's read data at the             the registers by the starting record's routed        paths (runs ``start_4k_1`` and
     macro's pins and selects the bank after it. In the top a              deficit plus 0.4 ns, 0.75 ns in the partition and    ``lead_1``), and the sign-off of
     two-cycle read cannot work, because with the reset offsets            0.65 ns in the top, checked against the input side's ``das_band_4k`` and ``das_top_4k``
     the four lanes read bank 0 on port A in every clock while b           slack. A two-cycle read stays the band's fallback
     lies in 9 to 1,023. In the band it moves a same-bank                  only, a stated change of the derivative's schedule,
     reference write to slot 3 and the loop from 7 to 9 cycles.            and has not been taken.
     Closure therefore rests on planned clock skew, which the
     plan sized before any routed figure.
==== ============================================================ ======== ==================================================== ====================================

Of what covers these rows, only L3's starting record exists so far. The derivative's power record, its
comparison with release 2.0 and the sign-off of its two levels come with its final layouts.

The reviewer found no failing case in the floorplan arithmetic (a copy of about 1,087 x 1,081 um and a
strip of about 5,456 x 1,089 um, 5.94 mm2, 5.01:1), the read path's deficit, the configuration check's
widths at 4,096 bins, or the reset values (the last bin at sample 32,823 of 32,896). Four risks could not
be made concrete: an early macro clock about 1 mm from the copy's clock pin may need the registers'
branches made later, a shared package that fixes the bin's width in the tags would change release 2.0's
netlist, the strip fed from its east end alone reaches about 1.45% at glitch power, and CI must run four
levels within 20 minutes. The first showed in the partition's first layout with the lead, whose
registers' tree needed one buffer ahead of it (run ``lead_1``). The tags are now sized by each product's
own bin width, so release 2.0's keep 11 bits, and the derivative's strip is fed at both ends.
