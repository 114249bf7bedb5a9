das_band_cts_1: pass-through chain on the clock net
===================================================

The first clock tree stage built the ``clk`` and ``ring_clk`` pass-throughs as buffer chains
(``sg13g2_buf_16`` every 260 um, five buffers from the east pin to the west pin) and connected the
first buffer to the clock port's net, beside the registers. The tree builder took that buffer for a
sink and hung it under a leaf of the tree, so the pass-through delay d carried the whole insertion
delay. The worst path after the tree ran from ``clk`` to ``clk_w`` with a slack of -1.278 ns (the
place-and-route tool's line is in ``tools/logs/das_band_cts_1.txt``), with these arrivals (ns):

.. code-block:: none

   clk (in)                          0.06
   clkbuf_0_clk/X (sg13g2_buf_16)    0.25
   ...
   clkbuf_leaf_312_clk/X             1.06
   clk_w_pass_0/X (sg13g2_buf_16)    1.22
   ...
   clk_w (out)                       1.64

The reset chains showed what the chain itself costs: 0.78 ns for ``rst_n`` to ``rst_n_w`` with five
buffers at the slow corner (placement estimate), against the 0.5 ns limit on d.

Chain variants were then timed on the same placement, the tree kept apart (slow corner, placement
estimate, ``clk`` to ``clk_w``):

================================ ==========
chain                            d (ns)
================================ ==========
``buf_16`` x 2                   0.61
``buf_16`` x 3                   0.61
``buf_8`` x 3                    0.66
``inv_16`` x 4                   0.55
``inv_8`` x 6                    0.52
``inv_8`` x 4                    0.47
``inv_4`` x 4                    0.61
================================ ==========

Fix: the chain is four ``sg13g2_inv_8`` (one pair per 700 um of width), a buffer beside each clock pin
takes every other load so that the tree is built below it, and both are kept out of the tree
(das_band_cts_2).
