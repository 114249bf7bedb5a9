Integration notes
=================

``das_top`` is delivered as one hard block: a strip about five times as long as it is high, with four
copies of the hardened partition ``das_band`` in a row and the top's own logic and SRAMs at the east end.
Every signal pin is on the east edge, facing the converter interface and the packet engine. This note
gives what the chip needs around the block. The ports, the ring protocol and the behaviour of each reset
are in *DAS demodulator core interface*.

Views
-----

``make handoff`` collects the views into ``build/handoff/``:

========== ==================================================================================
view       content
========== ==================================================================================
gds        ``das_band.gds``, ``das_top.gds`` (the copies as references) and the assembled GDS
lef        abstracts of ``das_band`` and ``das_top``
lib        timing views of both levels at the slow, typical and fast corners
netlist    final netlists of both levels
spef       extracted parasitics of both levels, per corner
sdc        the constraints of both levels, with modes ``func`` and ``shift``
========== ==================================================================================

Each timing view was written in a session with only its own corner loaded, from constraints without a
driving cell on the inputs.

Clocks and resets
-----------------

``clk`` (115 MHz) and ``ring_clk`` (25 MHz) are asynchronous to each other and must be treated so in the
chip's constraints. In scan shift ``clk`` runs at 25 MHz. ``rst_n`` and ``ring_rst_n`` may be asserted
asynchronously in any order and are released through synchronizers inside the block, so the chip needs no
reset synchronizer of its own for them. ``scan_mode`` bypasses those synchronizers and must be held at 0
in functional use.

Port timing
-----------

The block was closed against these external delays, counted from the mean clock arrival at the block's
registers:

================================ ========================= ==========================
ports                            functional mode           scan shift
================================ ========================= ==========================
``adc_s0``, ``adc_s1``           input 3.5 ns              input 10 ns
``out_*``                        output 3.9 ns             output 10 ns
``launch_strobe``                output 4.3 ns, 60 fF      output 10 ns
``ring_in``, ``ring_out``        16 ns on ``ring_clk``     16 ns on ``ring_clk``
other ports                      4.35 ns                   10 ns
================================ ========================= ==========================

Every input is assumed to be driven by a ``sg13g2_buf_4`` and every output to see 15 fF unless the
table says otherwise.

Power
-----

The block's supply is ``VDD`` and ``VSS`` on TopMetal2 straps, 12 um wide at a 40 um pitch, which carry
power only and run the whole length of the strip. Signals of the top route up to TopMetal1. The chip
must feed every strap at both ends, where each strap is a pin for 10 um at the west and the east die
edge. The static IR drop limit of 3% per rail is shared out between the levels: 1.5% inside a partition
and 1.5% in the top's own grid, since the two drops add. Fed at both ends, the top's grid dropped 0.39%
in sign-off (run das_top-route-3). A feed at the east end alone was estimated by a line model of the
straps at 4.0% at band 0, over the top's share, so it must not be used.

Test
----

Scan uses eight chains of mux-D scan flops. Chains 0 to 6 hold ``clk`` registers and chain 7 holds
``ring_clk`` registers. Each chain enters at ``scan_in``, runs west through the top's feedthrough lane to
band 0, and comes back east through band 0, 1, 2 and 3 and the top to ``scan_out``. Shift with
``scan_en`` and ``scan_mode`` at 1 and both clocks at 25 MHz.
