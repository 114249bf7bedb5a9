release_12: release 2.2, both products with the repaired configuration sets, from a clean clone
===============================================================================================

From a clean clone of commit b6d20fb with an empty build folder and an empty home folder, ``make -j2
signoff SIGNOFF_FLAGS=--release`` rebuilt all four levels from the RTL at 8.000 ns, signed them off with
the release bars and ran every own check of both products (42 minutes on eight threads a target), and
``make handoff`` then wrote 46 files, both products' 23. The final DEFs and GDS equal those of the working
build from which the power and drop runs were taken (GDS SHA-256 ``dbeb0b05b0f4c3e8``,
``ac8623f9fd82e8f6``, ``1d802ee8d5970360`` and ``5334ddba77b3d18e``), and those of the earlier release
run ``release_11`` at commit b6745f5, whose bench lacked sections 11 to 13 of ``commit_paths``.

.. code-block:: none

   SIGNOFF PASS das_band: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS das_top: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS das_band_4k: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS das_top_4k: 31 passed; not applicable: frozen, rebuilt, faults
   build/handoff: 46 files; das_band (das_band): SIGNOFF PASS das_top (das_top): SIGNOFF PASS
     das_band_4k (das_band_4k): SIGNOFF PASS das_top_4k (das_top_4k): SIGNOFF PASS

The pending list holds only the tool row ``power-clock-pins``.

Sign-off
--------

=============================== ================= ================= ================= =================
figure                          das_band          das_top           das_band_4k       das_top_4k
=============================== ================= ================= ================= =================
worst setup, slow corner        +0.027 ns         +0.535 ns         +0.029 ns         +0.226 ns
worst hold (fast corner)        +0.046 ns         +0.073 ns         +0.039 ns         +0.091 ns
static IR drop                  0.087%            0.320%            0.106%            0.348%
power_mw (typical corner)       26.460            118.01            28.586            128.83
synthesized, logic cells        21,358, 20,543    13,109, 12,586    21,610, 20,873    13,093, 12,562
placed cells                    26,548            16,884            26,737            17,229
die (um)                        976.80 x 967.68   4886.40 x 975.24  1094.40 x 1096.20 5505.60 x 1103.76
mutants caught (all, control)   27/30, 16/20      28/30, 16/20      26/30, 16/20      27/30, 16/20
lines, branches covered         99.87%, 99.66%    99.92%, 99.40%    99.87%, 99.66%    99.92%, 99.40%
=============================== ================= ================= ================= =================

Against release 2.1 (``release_10``) the partitions lost setup margin, +0.123 to +0.027 ns and +0.043 to
+0.029 ns, and grew by about 450 logic cells and by 4 to 12 um a side. The earlier release run of
this RTL (``release_11``) failed ``das_band_4k`` on its mutant bar with 25 of 30 caught, one short of 26:
the new survivors were the band's ``fresh`` bit with its clear condition inverted, which no simulation
reaches, and the band's reset synchronizer without a reset on its first stage. Section 13 of
``commit_paths``, which reads each band's STATUS at a ring edge placed in the clock in which its clear
ends, now catches the second, and section 12 catches an accept sent on a reference lane in every idle
cycle, which had survived in the top. The survivors of these draws are listed in the README (section
Known weaknesses).

Own checks
----------

.. code-block:: none

   FLOORPLAN PASS (4x)   utilization 0.571, 0.570 (2.0); 0.576, 0.558 (derivative); die 5.010:1, 4.988:1;
                         channels 19.2 um
   equiv-top             EQUIVALENT at both products (8 boxes compared at their pins)
   scan-shift            SCAN PASS: das_band 3367, das_top 16863, das_band_4k 3407, das_top_4k 17067 flops
   xprop                 XPROP PASS on rst and ring_rst, both products
   flat-timing           2.0: setup 0.026 ns, hold 0.049 ns; derivative: setup 0.126 ns, hold 0.095 ns;
                         all six scenes PASS at each product
   latency(-netlist)     sample broadcast 2/2/2/2 at both products on RTL and final netlists; reference
                         loop 7 cycles, at most 8 on the derivative's bins4096
   compare-release-netlist     PASS on all 18 runs against c4dfe21 with config_sets.patch
   compare-derivative-netlist  PASS on 18 runs, bins2048 and commit_paths against the model alone
   spare-reach           das_band 144.0, das_top 143.8, das_band_4k 143.5, das_top_4k 142.7 um

What was not run
----------------

The top's DRC with the kit's extra rules (``make drc-extra-top``) did not run on these layouts, and
density stays unchecked, as in ``release_10``.
