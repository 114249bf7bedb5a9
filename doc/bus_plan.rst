DAS demodulator core bus plan
=============================

The four copies of ``das_band`` stand in a row, band 0 farthest west, with a 19.2 um channel east of
each copy and the top region east of band 3. Every signal between the top and a copy, or between two
copies, crosses the strip on one of the buses below. A copy meets its neighbours only at its west and
east edges, and nothing of the top crosses a copy except through the copy's own feedthroughs.

Registers stand only at the ends of a bus. A feedthrough inside a copy holds repeaters and no
register, so every copy sees the same latency and the reference loop keeps its cycle count whatever
the copy's position. Lanes rotate by one at every copy, so no copy needs to know its index. Lane and
port formats are given in *DAS demodulator core interface*.

Buses
-----

A westward bus leaves the top at band 3's east edge. An eastward bus enters the top from band 3's
east edge. The feedthrough column counts the bits that only pass through a copy. Every copy carries
what band 3 must carry, so each copy has all of them, including lanes that are idle in its position.

======== ========= ========= ============== ============= =========== ================================================
bus      direction bits per  east / west    feedthrough   ports per   registers at the ends
                   lane      lanes          bits per copy copy (in,
                                                          out)
======== ========= ========= ============== ============= =========== ================================================
smp      west      24        1 / 1, tapped  24            24, 24      top launch register (``top_front``), input
                             by every copy                            register of every copy (``band_in``)
lch      west      1         4 / 4          3             4, 4        top launch register, input register of the band
                                                                      whose lane 0 it is
ref      west      18        4 / 4          54            72, 72      top reference register (``top_loop``), reference
                                                                      input register (``band_in``)
res      east      36        4 / 3          108           108, 144    result register (``band_out``), top lane
                                                                      register (``top_merge``)
ringft   west      8         1 / 1          8             8, 8        top ring entry register (``top_ring``), band 0's
                                                                      ring node after the turn-back
ring     east      8         1 / 1          0             8, 8        the ring node of every copy (``band_ring``) and
                                                                      the top's node
scanft   west      8         1 / 1          8             8, 8        none: ``scan_in`` to the first flop of band 0's
                                                                      chains after the turn-back
scan     east      8         1 / 1          0             8, 8        last flop of each copy's chain, first flop of
                                                                      the next copy's or the top's
clocks   west      1 each    1 / 1          2             2, 2        none: ``clk`` and ``ring_clk`` pass through an
                                                                      inverter chain
resets   west      1 each    1 / 1          2             2, 2        none: ``rst_n`` and ``ring_rst_n`` reach the
                                                                      synchronizers of every level
test     west      1 each    1 / 1          2             2, 2        none: ``scan_en`` and ``scan_mode`` are
controls                                                              static in each mode
total                                       211           246, 282
======== ========= ========= ============== ============= =========== ================================================

At band 0's west edge the top joins ``ringft_w`` to ``ring_w`` and ``scanft_w`` to ``scan_w`` in its
own metal, in the 43.2 um west margin, and ties band 0's ``res_w`` low there. West lane 3 of ``lch``
and ``ref`` is tied low inside each copy. Band 0's west outputs for ``smp``, ``lch``, ``ref`` and the
pass-through signals are left open.

Pins and layers
---------------

Each copy has one pin stack at mid height on both edges. Every west pin has the same height as the
east pin of the same bus and bit, so it faces its west neighbour's east pin straight across the
channel, and the lane rotation is done inside the copy. From south to north the stack holds ``res``,
the clocks, resets and test controls, ``smp``, ``lch``, ``ref``, ``ringft``, ``ring``, ``scanft`` and
``scan``. Pins alternate between Metal3 and Metal5 at a pitch of 0.84 um, so each layer has a pin
every 1.68 um. The 282 places take about 237 um of the copy's height, and the stack stays clear of
the SRAM rows.

Inside a copy the feedthroughs run in a corridor at the height of the pin stack, between the north
and south SRAM rows and never over them. They are routed on Metal3 and Metal5, and the partition
routes signals on Metal2 to Metal5 only. Two 12 um repeater sites are kept free of cells across the
corridor, at one third and two thirds of the SRAM span, and take the feedthrough repeaters after the
clock tree is built. The top routes the channel hops, the turn-back and its own lanes up to TopMetal1.
The top's pins are on its east edge, alternating between Metal3 and Metal5 at 2.52 um.

Budgets
-------

The partition's port delays are one set that holds in all four copies, written per lane. A lane's
budget comes from the copies in which it carries data. The figures below follow the comments in the
partition's constraints, with the slow corner's core clock of 8.000 ns and 0.26 ns of setup
uncertainty. The budgets are the same in nanoseconds as at 8.695 ns, and only the port delays that
count back from the period moved.

The top launches the westward lanes 0.8 ns before band 3's east port, and each copy passes them on
in at most 1.0 ns. At a copy's east edge lane L carries data only in copies L to 3, so it arrives by
0.8 + (3 - L) x 1.0 ns, which is worst in copy L. An eastward result on top lane m was sent by band
3 - m and crosses m copies. Each crossing costs 1.0 ns plus the clock pass-through d = 0.5 ns, since
the sender is clocked d later per copy, and the top adds 0.8 ns to its lane register. The band keeps
1.0 ns between its own registers and its east port, so its port delays are 8.000 - 0.26 - 1.0 =
6.74 ns, which covers every lane.

========== ================================================================ ========================================
bus        per-lane budget                                                  limit in the partition's constraints
========== ================================================================ ========================================
smp        arrives at band k's east port by 0.8 + (3 - k) x 1.0 ns (3.8 ns  input delay 6.74 ns, ``smp_e`` to
           at band 0)                                                       ``smp_w`` 1.0 ns beyond it
lch, ref   lane L arrives at the copy that uses it by 0.8 + (3 - L) x 1.0   input delay 6.74 ns on lane 0, 1.0 ns
           ns: 3.8, 2.8, 1.8 and 0.8 ns for lanes 0 to 3                    port to port on lanes 1 to 3
res        top lane m reaches the top's register 1.0 + m x 1.5 + 0.8 ns     output delay 6.74 ns on lane 0, 1.0 ns
           after its sender's clock: 1.8, 3.3, 4.8 and 6.3 ns               port to port on ``res_w`` to lanes 1 to
                                                                            3
ringft     1.0 ns a copy; band 0's ring input by 1.2 + 4 x 1.0 + 0.2 = 5.4  1.0 ns port to port
           ns on ``ring_clk`` (40 ns)
ring       one hop between neighbouring nodes, 1.5 ns                       input delay 5.4 ns, output delay 1.5 ns
scanft     1.0 ns a copy; band 0's chains by 10 + 1.0 + 4 x 1.0 + 0.2 =     1.0 ns port to port
           15.2 ns in ``shift``
scan       one hop between neighbouring chains, 1.5 ns                      input delay 15.2 ns, output delay 1.5 ns
                                                                            in ``shift``, 39.74 ns bound in ``func``
clocks     pass-through d of at most 0.5 ns a copy                          0.5 ns port to port
resets     pass-through of at most 0.5 ns a copy                            0.5 ns port to port, 1.0 ns to the
                                                                            synchronizers in ``func``, 5.0 ns to
                                                                            every register through their bypass in
                                                                            ``shift``
test       none, held by case analysis in both modes                        none
controls
========== ================================================================ ========================================

The longest crossing, band 0's result to the top's lane register, adds up to 1.0 + 3 x 1.0 + 0.8 + 3 d
= 6.3 ns, inside 7.74 ns before derates.

Flat timing
-----------

``make flat-timing`` times the assembled design flat: the top's final netlist with the partition's
final netlist linked under ``u_band0`` to ``u_band3``, the top's extracted parasitics and the
partition's once for each copy, the flow platform's cell views and the kit's SRAM views, and the top's
constraints with their 5% derates. Each of ``func`` and ``shift`` runs at the slow corner (1.08 V,
125 C, maximum RC), the typical corner (1.20 V, 25 C, nominal RC) and the fast corner (1.32 V, -40 C,
SRAMs at -55 C, minimum RC), one corner a session. A bus is found by the pin names on the copies, and
its slack is the worst of the paths through any of its pins. The run writes its reports to
``build/flat_timing/MODE_CORNER/`` and fails on negative slack, on a parasitics file that was not read,
on more than 10 drivers without parasitics on timed paths, on a clock with no register at some level,
or on a missing report. Drivers that no timed path passes, such as the read data of the U store's write
port, are listed but not counted.

Paths on ``scanft`` continue on ``scan`` into band 0's chains, and paths on ``ringft`` into band 0's
ring node, so each pair can show the same worst path. The clock pins carry no data path, so for the
clocks the run gives their arrival at each copy and the step from one copy to the next instead.

The table gives the flat timing of release 2.0's block in release 2.3's release run (``release_13``) at
8.000 ns: the final netlists of both levels with the parasitics that their sign-off extracted, as the
hand-off carries them. The worst setup and hold are taken over both modes and all three corners. Setup is worst at the
slow corner in ``func`` and hold at the fast corner, and the typical column gives the worst of both
modes at the typical corner. Every bus keeps more than 4 ns of setup, so the shorter period does not
touch the bus plan.

========== ============ ============ =============== ==================================================
bus        worst setup  worst hold   typical setup,  worst setup path
           (ns)         (ns)         hold (ns)
========== ============ ============ =============== ==================================================
smp        4.667        0.365        5.904, 0.609    top launch register to band 0's input register
lch        4.935        0.338        6.083, 0.571    top launch register to band 0's input register
                                                     (lane 3)
ref        4.743        0.274        5.961, 0.462    top reference register to band 0's input register
res        4.110        0.129        5.514, 0.238    band 0's result register to the top's lane register
ringft     31.567       0.717        34.897, 1.218   top ring entry register to band 0's ring node
ring       31.567       0.331        34.897, 0.524   as ringft, the same path through the turn-back
scanft     8.565        0.622        9.782, 1.024    ``scan_in`` to band 0's first scan flops (``func``,
                                                     two cycles)
scan       5.030        0.196        6.101, 0.340    band 0's last scan flop to band 1's first
clocks     no data path no data path no data path    ``clk`` step between neighbouring copies 0.303 to
                                                     0.328 ns (slow), 0.191 to 0.206 ns (typical),
                                                     0.131 to 0.139 ns (fast)
resets     3.804        no hold      5.381, no hold  ``rst_n`` to band 0's synchronizer
                        check        check
test       none         none         none            held by case analysis in both modes
controls
========== ============ ============ =============== ==================================================

The worst setup of the whole flat run, +0.026 ns, is a register path inside band 3's CORDIC
(``work[1][31]`` to ``work[1][39]``), and the worst hold, +0.049 ns, is band 3's SRAM address at the fast
corner. Both are the partition's own paths, and its own sign-off reads +0.027 and +0.046 ns at its worst. At the
typical corner the run met setup by 2.665 ns and hold by 0.129 ns.

Each copy sees its own clock arrival, so the run also gives each bus's worst slack through each copy's
pins. For the eastward hops, hold is worst where the sender is clocked last, at band 3's hop into the
top:

========================= ========================================= =========================================
bus, at the fast corner   hold through band 3's pins (ns)           hold through bands 0 to 2 (ns)
========================= ========================================= =========================================
res                       0.129                                     0.381 to 1.031
ring                      0.331                                     0.542 to 0.545
scan                      0.196                                     0.509 to 0.512
========================= ========================================= =========================================

Between copies the receiver is clocked one pass-through earlier than the sender, which the eastward
hops gain as hold and lose as setup. The ``clk`` pass-through measured in this run is 0.30 to 0.33 ns
at the slow corner, 0.19 to 0.21 ns at the typical and 0.13 to 0.14 ns at the fast one, inside the
budget of d = 0.5 ns that the port budgets above assume, as at 8.695 ns, and *Integration notes* gives
the clock arrivals at every level.

Latencies
---------

The latency bench (``make latency-netlist``) runs the top-level testbench's cases ``min_stagger`` and
``bins1000`` on the assembled final netlists of both levels and counts ``clk`` edges at the registers
named in the specification's latency table. In the release run at 8.000 ns:

================ ================================================== ============ ===========
path             cases and counts                                   measured     requirement
================ ================================================== ============ ===========
sample broadcast 2,577 and 20,781 cycles with a new pair, every     2 cycles in  at most 4,
                 copy                                               bands 0 to 3 equal in all
                                                                                 copies
reference loop   161 loops (all of bin 0) and 20,007 loops (18 of   7 cycles,    at most 10
                 bin 0), every band pair, band 3 to band 0 included every loop
================ ================================================== ============ ===========

The same bench on the RTL gives the same counts.

Long-range derivative
---------------------

The 4,096-bin derivative (``das_top_4k`` with four copies of ``das_band_4k``) has release 2.0's buses.
No lane carries a bin number, so every width, lane, station, register at the ends and feedthrough port
of section Buses holds for it unchanged: 211 feedthrough bits, 246 input and 282 output ports a copy. The
pin stack keeps its order, pitch and layers, the corridor runs at its height between the SRAM rows, and
the two repeater sites stand at a third and two thirds of the same SRAM span. The partition's
constraints are the same file in both products, so the budgets of section Budgets hold as they are.

What changes is the length. A copy of the derivative is 1094.40 um wide against 976.80 um, and the copy
pitch 1113.60 um against 996.00 um, so every crossing is about 12% longer and must still pass a copy in
1.0 ns. The SRAM rows also leave less height around the corridor, 415.72 um between them against
577.44 um (specification, section Derivative). Release 2.0's buses kept 4.0 ns or more of setup in flat
timing, which is the room the longer crossings draw on.

The table gives the derivative's flat timing in release 2.3's release run (``release_13``, ``make
flat-timing-4k``) at 8.000 ns, in the form of section Flat timing: both final netlists with the
parasitics that their sign-off extracted, worst setup and hold over both modes and all three corners,
and the worst of both modes at the typical corner.

========== ============ ============ =============== ==================================================
bus        worst setup  worst hold   typical setup,  worst setup path
           (ns)         (ns)         hold (ns)
========== ============ ============ =============== ==================================================
smp        4.103        0.401        5.531, 0.627    top launch register to band 0's input register
lch        4.277        0.439        5.670, 0.675    top launch register to band 0's input register
                                                     (lane 3)
ref        4.608        0.259        5.884, 0.387    top reference register to band 0's input register
res        3.618        0.221        5.199, 0.408    band 0's result register to the top's lane register
ringft     33.136       0.749        35.841, 1.308   top ring entry register to band 0's ring node
ring       33.136       0.583        35.841, 0.879   as ringft, the same path through the turn-back
scanft     8.115        0.758        9.565, 1.237    ``scan_in`` to band 0's first scan flops (``func``,
                                                     two cycles)
scan       5.063        0.234        6.141, 0.427    band 2's last scan flop to band 3's first
clocks     no data path no data path no data path    ``clk`` step between neighbouring copies 0.316 to
                                                     0.319 ns (slow), 0.200 to 0.203 ns (typical),
                                                     0.138 to 0.141 ns (fast)
resets     2.368        no hold      4.508, no hold  ``rst_n`` to band 0's synchronizer
                        check        check
test       none         none         none            held by case analysis in both modes
controls
========== ============ ============ =============== ==================================================

Every bus keeps 3.6 ns of setup or more. The longest crossings cost the result lanes 0.492 ns and the
launch lanes 0.658 ns against release 2.0's block in the same run. The worst setup of the whole run,
+0.126 ns, is a register path inside band 3's filter (``u_comp_fir.pre`` to ``partial``), where the
partition's own sign-off reads +0.029 ns at its worst, and the worst hold, +0.069 ns, is the top's
``out_bin[4]`` output at the fast corner. At the typical corner the run met setup by 2.672 ns and hold by
0.140 ns. Hold through each copy's pins at the fast corner is worst at band 3's hop into the top, as in
release 2.0: ``res`` 0.221 ns and ``scan`` 0.234 ns at band 3 against 0.468 to 1.151 ns and 0.508 ns
through bands 0 to 2.

The latency bench on the assembled final netlists (``make latency-netlist-4k`` in the same run) gives the
sample broadcast in 2 cycles in every copy on ``min_stagger``, ``bins1000`` and ``bins4096``, and the
reference loop in 7 cycles on the first two runs and in at most 8 cycles on ``bins4096`` (47,042 loops),
against at most 4 and at most 10. The bench on the RTL gives the same counts.
