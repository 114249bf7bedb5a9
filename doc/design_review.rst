Design review
=============

The architecture plan was reviewed before design work by reviewers who took no part in it and worked
concrete cases through it. A second set of cases, found by reading the plan and the requirements, followed
later. Each finding below was checked against the plan and the kit's data, and the specification carries
its fix. The last column names the testbench run (``+test=NAME`` of the top-level testbench), the project
script or the sign-off check that covers it.

First review
------------

==== ============================================================================ ======== ================================================================= ===========================================
id   failing case                                                                 severity fix                                                               covered by
==== ============================================================================ ======== ================================================================= ===========================================
R1   At a shot start the top learned of bin 0 only when it arrived, so it had     high     Each band announces its shot on the result lane before bin 0,     runs ``nbins`` (N_BINS = 1 and 1000, back
     prefetched the wrong U and band k+1's reference write came after band k+1              and the top prefetches U(0) from the announcement, with the        to back) and ``backtoback``; latency bench
     had already read bin 0.                                                               pending-write bypass.                                             on RTL and on the flat netlist
R2   SRAM contents start undefined, so X would spread through U and every         high     All band SRAMs and the U store are cleared after each ``rst_n``   signoff ``gatesim`` (random and all-ones
     output; an asynchronous ``rst_n`` can cut a write inside the macro's hold             release, with launches held back; the first shot after a clear   starts); run ``rst_core``
     window.                                                                               carries ``dok`` = 0.
R3   A shot period that is not a multiple of 4 clocks moves the decimation grid   high     Shot period in units of 4 clocks; decimation phase set only at    run ``period8624``; run ``stagger13``
     and breaks the CIC's comb intervals at every shot.                                    switch marks, with the filter restarted and flags cleared.
R4   The result lane could not say that a bin is unreferenced.                    medium   Result lanes carry ``dok`` and ``xok`` (36 bits).                 every run compares the flags with the model
R5   One set of partition port delays taken from the worst copy at each port      medium   Per-lane partition budgets, taken from the copies where the lane  signoff ``sdc`` and ``slack`` of das_band;
     paired band 3's arrival with band 0's requirement (-1.37 ns).                          carries data; feedthrough and clock pass-through limits in the    flat extracted timing
                                                                                           partition's own constraints.
R6   The plan kept spare cycles "for a station", but most of a crossing lies      low      Claim dropped; every crossing closes in one cycle.                placed and routed timing at both levels
     inside copies, where no register may stand.                                                                                                             and flat
R7   ``ring_rst_n`` during a commit could hand the core a torn or default set;    medium   Four-phase commit with a three-cycle hold test, a cut commit      run ``rst_ring``; signoff ``crossings``
     ``rst_n`` alone left the core on defaults.                                            dropped whole; the core re-requests the set after ``rst_n``.
R8   The 3-bin stagger was not enforced, and the wrap from band 3 to band 0 was   medium   The top checks every distance and the wrap at each commit and     run ``refuse``
     not counted.                                                                          refuses a failing set with a status bit.
R9   Lanes that shrink from east to west leave east inputs of bands 0 to 2        low      Each copy ties its west lane 3 of ``ref`` and ``lch``; the top    signoff ``structure`` at both levels
     undriven, and band 0's west result inputs float.                                      ties band 0's ``res_w``.
R10  Two 512x32 SRAMs side by side (833 um) did not fit the west two thirds of a  low      SRAM span of 834 um plus halos from the west edge.                placed floorplan of das_band and the
     1.21 mm partition.                                                                                                                                      project's floorplan check
==== ============================================================================ ======== ================================================================= ===========================================

Second review
-------------

==== ============================================================================ ======== ================================================================= ===========================================
id   failing case                                                                 severity fix                                                               covered by
==== ============================================================================ ======== ================================================================= ===========================================
S1   With N_BINS = 2048 and back-to-back shots (P = 8192), an announcement 8      high     The announcement comes 6 clocks before bin 0, never on a bin's    run ``backtoback``
     clocks before bin 0 falls on bin 2046's beat, and it also restarted the               beat, and only bin 0's beat restarts the top's bin counter.
     top's bin counter, so bin 2047 was misnumbered.
S2   The stagger check ignored range zero: a 12-clock stagger with range zero    high     The check compares the bands' bin 0 times, range zero included,   run ``refuse``
     of 220 and 200 samples puts the bands' bin 0 only 2 clocks apart, so                  and the top keeps shadows of every band's range zero.
     references come late and U updates are lost.
S3   A change of the top's stagger alone moved band 1's launch phase while its   high     Every accepted set, the top's alone included, is applied with     run ``stagger13``
     decimation phase stayed, so bin 0 moved by 2 or 6 samples with ``dok`` = 1.           switch marks; a band sets its decimation phase and clears its
                                                                                           flags at a switch mark.
S4   Bands took a new N_BINS at their own commit while the top refused its part, medium   Bands hold a committed set as pending and apply it only at a      run ``refuse``
     so shots were cut short or overlapped.                                                switch mark, which the top sends only for an accepted set.
S5   ``ring_rst_n`` just before the core's capture let the synchronized request  medium   The core keeps a capture only if the synchronized request is      run ``rst_ring``
     stay high for two more edges, so the core took a torn set.                            still high three cycles later.
==== ============================================================================ ======== ================================================================= ===========================================
