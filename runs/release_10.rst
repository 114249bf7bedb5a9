release_10: release 2.1, both products from a clean clone
=========================================================

From a clean clone of commit 7733f9e with an empty build folder and an empty home folder, ``make signoff
SIGNOFF_FLAGS=--release`` rebuilt all four levels from the RTL at 8.000 ns, signed them off with the
release bars and ran every own check of both products (72 minutes on eight threads). ``make handoff``
then wrote 46 files, both products' 23. The derivative's final DEFs and GDS are those that its power and
drop runs read (SHA-256 ``53a4f9b672275b9e`` and ``cf697c2bcd507df4`` for the DEFs, ``76e439bbab970567``
and ``5293c4264c1ea69c`` for the GDS).

.. code-block:: none

   SIGNOFF PASS das_band: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS das_top: 30 passed; not applicable: lock, frozen, rebuilt, faults
   SIGNOFF PASS das_band_4k: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS das_top_4k: 30 passed; not applicable: lock, frozen, rebuilt, faults
   build/handoff: 46 files; das_band (das_band): SIGNOFF PASS das_top (das_top): SIGNOFF PASS
     das_band_4k (das_band_4k): SIGNOFF PASS das_top_4k (das_top_4k): SIGNOFF PASS

The lock check is not applicable in a clone that stands alone. The pending list holds only the tool row
``power-clock-pins``, whose check passes.

Sign-off
--------

=============================== ================= ================= ================= =================
figure                          das_band          das_top           das_band_4k       das_top_4k
=============================== ================= ================= ================= =================
worst setup, slow corner        +0.123 ns         +0.541 ns         +0.043 ns         +0.320 ns
worst hold (fast corner)        +0.046 ns         +0.062 ns         +0.041 ns         +0.058 ns
static IR drop                  0.098%            0.316%            0.096%            0.345%
power_mw (typical corner)       26.533            118.03            28.497            128.19
synthesized, logic cells        20,864, 20,114    12,153, 11,687    21,139, 20,403    12,112, 11,661
placed cells                    25,778            15,611            26,018            15,990
die (um)                        970.08 x 956.34   4835.52 x 963.90  1090.56 x 1084.86 5466.24 x 1092.42
mutants caught (all, control)   27/30, 16/20      29/30, 17/20      26/30, 16/20      28/30, 17/20
lines, branches covered         99.87%, 99.64%    99.92%, 99.35%    99.87%, 99.64%    99.92%, 99.35%
=============================== ================= ================= ================= =================

In flat timing the derivative's worst path is a register path of band 3's filter (``u_comp_fir.pre`` to
``partial``, +0.042 ns). The SRAM reads end at +0.31 to +0.37 ns in the partition and +0.32 to +0.38 ns in
the top in the flow's extraction (``final_srams_slow.txt``). Excerpt of ``das_top_4k``'s log:

.. code-block:: none

   PASS  slack        39 of 39 items passed, 96 s
           note: timed by the project's Liberty views as given, not flat: das_band_4k
   PASS  power        4 of 4 items passed, 584 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: each das_band_4k counts with the 28.5 mW of its own run
   PASS  ir           2 of 2 items passed, 669 s
   PASS  lvs          11 of 11 items passed, 719 s
   PASS  drc          3 of 3 items passed, 749 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  mutants      2 of 2 items passed, 1037 s

Own checks
----------

.. code-block:: none

   FLOORPLAN PASS (4x)   utilization 0.571, 0.555 (2.0); 0.576, 0.561 (derivative); die 5.017:1, 5.004:1;
                         channels 19.2 um
   equiv-top             EQUIVALENT at both products (4 and 8 boxes)
   scan-shift            SCAN PASS: das_band 3233, das_top 16057, das_band_4k 3271, das_top_4k 16245 flops
   xprop                 XPROP PASS on rst and ring_rst, both products
   flat-timing           2.0: setup 0.137 ns, hold 0.054 ns; derivative: setup 0.042 ns, hold 0.089 ns;
                         all six scenes PASS at each product
   latency(-netlist)     sample broadcast 2/2/2/2 at both products on RTL and final netlists; reference
                         loop 7 cycles, 6 to 8 on the derivative's bins4096
   compare-release-netlist  PASS on all 17 runs against c4dfe21
   compare-derivative-netlist  PASS as predicted on 16 runs; bins2048 against the model alone
   spare-reach           das_band 143.8, das_top 144.5, das_band_4k 147.3, das_top_4k 142.6 um

Release 2.0's layouts
---------------------

Release 2.0's levels are not byte-equal to ``release_9``'s. Their synthesized netlists have the same
cells and connections as at c4dfe21 (commit 53a54df); the SRAM instances gain the generate scope
``g_512`` (``u_phase.g_bank[k].g_512.u_sram``, ``u_loop.g_bank[k].g_512.u_store``), which the unit's
choice between 512- and 1,024-word memories by the bin width brings, and the declarations come in another
order. With those names and that order the layout stages did not give ``release_9``'s layouts: setup +0.123 ns
against +0.084 ns in the partition and +0.541 against +0.641 ns in the top, hold +0.046 and +0.062 ns
against +0.042 and +0.073 ns, power_mw 26.533 and 118.03 against 26.485 and 117.69. Every output of both
levels still equals c4dfe21's RTL on all seventeen runs on the final netlists.

What was not run
----------------

The top's DRC with the kit's extra rules (``make drc-extra-top``) did not run on these layouts in this
run; for the derivative it ran on the same layouts in ``own_checks_4k_1``. Density stays unchecked.
