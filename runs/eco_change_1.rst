eco_change_1: LIVE_ONLY as a metal-only ECO on release 1.3's base top
=====================================================================

``make layout-das_top_eco`` applied ``eco/rtl.patch`` to a copy of the sources,
synthesized the copy's top as the reference, derived the patch from the base top's final netlist and the
reference (``make eco-patch``), and ran the ECO stage on the base top's final database (release 1.3's
base, run ``release_6``).

The patch
---------

The reference has the base's 3,119 registers and six new ones. 32 registers and outputs of both
netlists change their next state: the 31 stream output registers and ``ring_out[1]`` through the
CONTROL read-back. The script found 144 candidate points on 65,536 random patterns and needed seven:

========================================= ============================================ ==========
where                                     what                                         cells
========================================= ============================================ ==========
``u_ring.live_only``                      ``ring_clk``, reset, load enable by a mux    1 + mux
``u_ring.u_commit.commit[185]``           ``ring_clk``, reset, load enable by a mux    1 + mux
``u_ring.u_commit.capture[185]``          capture gate's branch, no reset              1
``u_ring.u_commit.pending[185]``          pending gate's branch, reset                 1
``u_front.staged_live_only``              staged gate's branch, reset                  1
``u_front.live_only``                     active gate's branch, reset                  1
six stream nets (5, 5, 6, 5, 3 and 14     a gate of ``live_only`` with the word's      9
load pins moved to the gates)             live bit, as the reference has it
the read-back of ring node bit 1          one more term with ``live_only``             2
========================================= ============================================ ==========

That is 19 spares (6 ``sdfrbp_1``, 8 ``mux2_1``, 2 ``nor2_1``, 1 each of ``nand2_1``, ``a21oi_1`` and
``inv_1``) and 33 moved pins. The base has no single word-valid net: synthesis merged the word's valid
into the per-slot selects of the stream, so six nets take the gate rather than one. The patched netlist
differs from the reference on none of another 65,536 patterns, and the equivalence checker proved it
equal to the changed RTL. On a copy of the sources with the same change, inverting the word-valid gate
or the read-back gate made the checker find the difference (``out_band[0]`` and ``ring_out[1]``).

The layout
----------

The stage took the nearest free spare of each kind, in clusters 21, 22, 24, 26, 27, 29, 31 and 33 of the
top's region, 3 to 107 um from the mean of each cell's base neighbours. Each new register hangs on a
leaf of its own gate's or port's tree with room under the fanout limit, and joins a chain of its own
clock domain: the two ``ring_clk`` registers chain 7 (489 flops), the four others chains 5 and 6 (378
each). Three layouts of the stage failed a check before the last:

================================================ ===========================================================
what was found                                   change to the stage
================================================ ===========================================================
hold missed by 37 ps at the fast corner on a new the link now passes a spare ``buf_2`` beside the
register's scan link to its neighbour, which     neighbour
sits on another clock leaf
one gate drove 14 loads against the Liberty's    a gate over the limit keeps its seven nearest loads and
limit of 8 (sign-off's electrical check)         passes the others through a spare buffer
``commit[185]`` was clocked 0.56 ns before its    only leaves that drive the top's own flip-flops or gates
bank, on the ring clock's branch into band 3     count as branches, and where all are full (as every
(flat run of ``release_7``)                      ``ring_clk`` leaf of the top is) the register takes a
                                                 spare buffer below the leaves' parent
================================================ ===========================================================

The patch then uses 27 spares: 19 for the logic, six scan-link buffers, one fanout buffer and one clock
branch buffer. The ``ring_clk`` arrivals at the top's registers spread over 0.080 ns (base 0.059 ns).

Only touched nets were routed again, their global routes on Metal2 to Metal4. Detailed routing kept
the whole stack and ended with no violation. Routing that was confined to Metal4 did not finish: with
the base's wires above it in place, the router could not clear 484 violations. In the release run
(``release_8``) sign-off's frozen check of ``das_top_eco`` reads 0 cells added, removed, resized or
moved and 106 nets rerouted. Against the base top's final DEF the wires of 52 to 106 nets changed on
Metal1 to Metal4, of 20 nets on Metal5, and vias on Via1 to Via4, so the change needs nine new masks
(Metal1 to Metal5, Via1 to Via4). TopVia1, TopMetal1, TopVia2 and TopMetal2 are unchanged, and the
frozen table holds them.

=================================== ============ ============
figure (run ``release_8``)          base top     ECO top
=================================== ============ ============
setup, worst, slow corner           +1.296 ns    +1.296 ns
hold, worst                         +0.085 ns    +0.085 ns
sign-off power                      108.948 mW   108.959 mW
flat timing, setup and hold         +0.054,      +0.054,
                                    +0.076 ns    +0.076 ns
=================================== ============ ============

Power
-----

``make glitch-power`` on the release run's layouts, with the ECO's top in place of the base's
(``GLITCH_BUILD`` naming a folder that links the release run's partition and the ECO's top), passed in
8 min 48 s. The copies are the base's. The top's own logic draws 9.899 and 10.346 mW on the whole run
without and with delays (base 9.889 and 10.300) and 11.382 and 11.906 mW on the steady window (base
11.370 and 11.852), so the block with the ECO draws 136.96 mW on the steady window with delays, 15.5%
below release 1.1's 162.13 mW. ``LIVE_ONLY`` stays 0 in this bench run, so the figure is that of the
patch's logic at rest and its moved wires.

What is open
------------

Keeping Metal5 would take routing the touched nets in a session where every other net is a special
net with fixed shapes, and splicing their wires into the DEF. That was not tried.
