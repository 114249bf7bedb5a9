eco_change_1: LIVE_ONLY as a metal-only ECO on release 1.3's base top
=====================================================================

``make layout-das_top_eco`` at commit d4f9db7 applied ``eco/rtl.patch`` to a copy of the sources,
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
clock domain: the two ``ring_clk`` registers chain 7, the four others ``clk`` chains. A first layout
missed hold by 37 ps at the fast corner on a new register's scan link into its neighbour, which sits on
another clock leaf, so every link now passes a spare ``buf_2``. A second sign-off run found one gate
driving 14 loads against the Liberty's limit of 8, so a gate over the limit keeps its seven nearest
loads and passes the others through a spare buffer. The patch then used 26 spares: 19 for the logic,
six scan buffers and one fanout buffer.

Only touched nets were routed again, their global routes on Metal2 to Metal4. Detailed routing kept
the whole stack and ended with no violation. Routing that was confined to Metal4 did not finish: with
the base's wires above it in place, the router could not clear 484 violations. Sign-off's frozen check
of ``das_top_eco`` reads 0 cells added, removed, resized or moved and 115 nets rerouted. Against the base
top's final DEF, the wires of 60 to 111 nets changed on Metal1 to Metal4, of 20 nets on Metal5, and
vias on Via1 to Via4, so the change needs nine new masks (Metal1 to Metal5, Via1 to Via4). TopVia1,
TopMetal1, TopVia2 and TopMetal2 are unchanged, and the frozen table holds them.

=================================== ============ ============
figure                              base top     ECO top
=================================== ============ ============
setup, worst, slow corner           +1.296 ns    +1.296 ns
hold, worst                         +0.085 ns    +0.061 ns
sign-off power                      108.948 mW   108.961 mW
=================================== ============ ============

What is open
------------

Keeping Metal5 would take routing the touched nets in a session where every other net is a special
net with fixed shapes, and splicing their wires into the DEF. That was not tried.
