Design review
=============

The architecture plan was reviewed before design work by reviewers who took no part in it and worked
concrete cases through it. A second set of cases, found by reading the plan and the requirements, followed
later. Each finding below was checked against the plan and the kit's data, and the specification carries
its fix. The last column names the testbench run (``+test=NAME`` of the top-level testbench), the project
script or the sign-off check that covers it.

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

==== ============================================================ ======== ==================================================== ====================================
id   failing case                                                 severity fix                                                  covered by
==== ============================================================ ======== ==================================================== ====================================
S1   With N_BINS = 2048 and back-to-back shots (P = 8192), an     high     The announcement comes 6 clocks before bin 0, never  run ``bins2048``
     announcement 8 clocks before bin 0 falls on bin 2046's beat,          on a bin's beat, and only bin 0's beat restarts the
     and it also restarted the top's bin counter, so bin 2047 was          top's bin counter.
     misnumbered.
S2   The stagger check ignored range zero: a 12-clock stagger     igh T    he check compares the bands' bin 0 times, range zero un ``refused``
     with range zero    h of 220 and 200 samples puts the bands'           included,   r and the top keeps shadows of every
     bin 0 only 2 clocks apart, so references come late and U              band's range zero.
     updates are lost.
S3   A change of the top's stagger alone moved band 1's launch    igh E    very accepted set, the top's alone included, is      un ``switches``
     phase while its   h decimation phase stayed, so bin 0 moved           applied with     r switch marks; a band sets its
     by 2 or 6 samples with ``dok`` = 1.                                   decimation phase and clears its flags at a switch
                                                                           mark.
S4   Bands took a new N_BINS at their own commit while the top    edium B  ands hold a committed set as pending and apply it    un ``refused``
     refused its part, m so shots were cut short or overlapped.            only at a      r switch mark, which the top sends
                                                                           only for an accepted set.
S5   ``ring_rst_n`` just before the core's capture let the        edium T  he core keeps a capture only if the synchronized     un ``ring_rst``
     synchronized request  m stay high for two more edges, so the          request is      r still high three cycles later.
     core took a torn set.
==== ============================================================ ======== ==================================================== ====================================

Found while specifying
----------------------

The model and the unit benches showed these cases while the specification was written. The
specification carries each fix.

==== ============================================================ ======== ==================================================== ====================================
id   failing case                                                 severity fix                                                  covered by
==== ============================================================ ======== ==================================================== ====================================
F1   With the first reset values (2048 bins, P = 8224 clocks) the high     Every band's last bin must fall before its next      run ``bins2048`` (8192, 8196 and
     last bins of every shot fell after the next launch, so a              launch, which also bounds range zero; SHOT_PERIOD    8216 clocks refused, 8220 back to
     switch mark cut them.                                                 resets to 2064.                                      back)
F2   A legal switch that lowers an offset restarts a band while   edium W  hile shots run, each band's last running bin must    un ``refused`` (record 3 and 7 of
     its running      m shot still has bins to come.                       fall before    r its first new launch.               the case)
F3   A switch that lowers an offset can launch a band while its   ow W     hile shots run, each band's running strobe must have un ``strobe_switch``
     running strobe   l is high, so the strobe shows no new                fallen      r before its first new launch.
     rising edge.
F4   Across a switch the new band 0 can overtake the running band igh W    hile shots run, the new band 0's bin 0 must follow   un ``refused`` (record 7)
     3 on a bin,    h so U updates arrive out of order or in one           the running   r band 3's by at least 12 clocks.
     clock.
==== ============================================================ ======== ==================================================== ====================================

