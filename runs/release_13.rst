release_13: release 2.3, the known bands after a release of rst_n, from a clean clone
=====================================================================================

From a clean clone of commit 901fcb2 with an empty build folder and an empty home folder, ``make -j2
signoff SIGNOFF_FLAGS=--release`` rebuilt all four levels from the RTL at 8.000 ns, signed them off with
the release bars and ran every own check of both products (45 minutes on eight threads a target,
beside the power runs), and ``make handoff`` then wrote 46 files, both products' 23. No ECO or metal-only
change was made: both tops were laid out again by the full flow. The partitions' RTL did not change, and
their final DEFs and GDS equal ``release_12``'s byte for byte. GDS SHA-256: ``dbeb0b05b0f4c3e8``
(``das_band``), ``83589ca13e3cdd06`` (``das_top``), ``1d802ee8d5970360`` (``das_band_4k``) and
``baf81c0282ad2dbb`` (``das_top_4k``), equal to those of the working build that the power and drop runs
read.

.. code-block:: none

   SIGNOFF PASS das_band: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS das_top: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS das_band_4k: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS das_top_4k: 31 passed; not applicable: frozen, rebuilt, faults
   build/handoff: 46 files; das_band (das_band): SIGNOFF PASS das_top (das_top): SIGNOFF PASS
     das_band_4k (das_band_4k): SIGNOFF PASS das_top_4k (das_top_4k): SIGNOFF PASS

The pending list holds only the tool row ``power-clock-pins``. A first run of the same commit, from a clone
placed where sign-off finds no locked limits, gave the same layouts and figures with the lock check not
applicable, so the run was repeated from a clone in the project's usual place.

Sign-off
--------

=============================== ================= ================= ================= =================
figure                          das_band          das_top           das_band_4k       das_top_4k
=============================== ================= ================= ================= =================
worst setup, slow corner        +0.027 ns         +0.556 ns         +0.029 ns         +0.309 ns
worst hold (fast corner)        +0.046 ns         +0.059 ns         +0.039 ns         +0.061 ns
static IR drop                  0.087%            0.320%            0.106%            0.348%
power_mw (typical corner)       26.460            118.10            28.586            128.56
synthesized, logic cells        21,358, 20,543    13,152, 12,630    21,610, 20,873    13,102, 12,594
placed cells                    26,548            17,013            26,737            16,999
die (um)                        976.80 x 967.68   4886.40 x 975.24  1094.40 x 1096.20 5505.60 x 1103.76
mutants caught (all, control)   27/30, 16/20      28/30, 16/20      26/30, 16/20      27/30, 16/20
lines, branches covered         99.87%, 99.66%    99.92%, 99.40%    99.87%, 99.66%    99.92%, 99.40%
=============================== ================= ================= ================= =================

Against ``release_12`` the tops' synthesized cells rose by 43 and 9 with the mended load condition, and
the new layouts of the tops read +0.556 and +0.309 ns of setup (from +0.535 and +0.226) and +0.059 and
+0.061 ns of hold (from +0.073 and +0.091). The top's mutant draws changed with its RTL: the survivor of
``release_12`` that took band 0's copy in every cycle was not drawn, and the CORDIC's phase gate held open
survives in its place (README, section Known weaknesses).

Own checks
----------

.. code-block:: none

   FLOORPLAN PASS (4x)   utilization 0.571, 0.572 (2.0); 0.576, 0.558 (derivative); die 5.010:1, 4.988:1;
                         channels 19.2 um
   equiv-top             EQUIVALENT at both products (8 boxes compared at their pins)
   scan-shift            SCAN PASS: das_band 3367, das_top 16863, das_band_4k 3407, das_top_4k 17067 flops
   xprop                 XPROP PASS on rst and ring_rst, both products
   flat-timing           2.0: setup 0.026 ns, hold 0.049 ns; derivative: setup 0.126 ns, hold 0.069 ns;
                         all six scenes PASS at each product
   latency(-netlist)     sample broadcast 2/2/2/2 at both products on RTL and final netlists; reference
                         loop 7 cycles, at most 8 on the derivative's bins4096
   compare-release-netlist     PASS on all 19 runs against c4dfe21 with config_sets.patch
   compare-derivative-netlist  PASS on 19 runs, bins2048, commit_paths and power_up against the model alone
   spare-reach           das_band 144.0, das_top 143.4, das_band_4k 143.5, das_top_4k 142.8 um

Flat hold of the derivative fell from +0.095 to +0.069 ns, at the top's ``out_bin[4]`` output at the fast
corner.

What was not run
----------------

The top's DRC with the kit's extra rules (``make drc-extra-top``) did not run on these layouts, and
density stays unchecked, as in ``release_12``.
