release_14: release 2.3 with the run registers' new frames, from a clean clone
==============================================================================

From a clean clone of commit ccc463a with an empty build folder and an empty home folder, ``make -j2
signoff SIGNOFF_FLAGS=--release`` rebuilt all four levels from the RTL at 8.000 ns, signed them off with
the release bars and ran every own check of both products (79 minutes on eight threads a target), and
``make handoff`` then wrote 46 files, both products' 23. The commit changes only the bench (the run
``registers``, ``runs/ring_frames_1.rst``) and documents against ``release_13``'s commit 901fcb2, so the
RTL, the layouts and every sign-off figure repeat ``release_13``'s: GDS SHA-256 ``dbeb0b05b0f4c3e8``
(``das_band``), ``83589ca13e3cdd06`` (``das_top``), ``1d802ee8d5970360`` (``das_band_4k``) and
``baf81c0282ad2dbb`` (``das_top_4k``), equal to ``release_13``'s.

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
worst setup, slow corner        +0.027 ns         +0.556 ns         +0.029 ns         +0.309 ns
worst hold (fast corner)        +0.046 ns         +0.059 ns         +0.039 ns         +0.061 ns
static IR drop                  0.087%            0.320%            0.106%            0.348%
power_mw (typical corner)       26.460            118.10            28.586            128.56
synthesized, logic cells        21,358, 20,543    13,152, 12,630    21,610, 20,873    13,102, 12,594
placed cells                    26,548            17,013            26,737            16,999
mutants caught (all, control)   27/30, 16/20      28/30, 16/20      26/30, 16/20      27/30, 16/20
lines, branches covered         99.87%, 99.66%    99.92%, 99.40%    99.87%, 99.66%    99.92%, 99.40%
RTL simulation of the bench     7.7 s             10.6 s            9.4 s             12.2 s
=============================== ================= ================= ================= =================

The mutant draws are those of ``release_13``, since the RTL is the same, and the counts equal its counts.
No survivor of the top's draws (``build/signoff/LEVEL/mutants/mutants.csv``) lies in ``top_ring``, so the
new frames of ``registers`` could not answer one.

Own checks
----------

.. code-block:: none

   FLOORPLAN PASS (4x)
   equiv-top             EQUIVALENT at both products
   scan-shift            SCAN PASS: das_band 3367, das_top 16863, das_band_4k 3407, das_top_4k 17067 flops
   xprop                 XPROP PASS on rst and ring_rst, both products
   flat-timing           2.0: setup 0.026 ns, hold 0.049 ns; derivative: setup 0.126 ns, hold 0.069 ns;
                         all six scenes PASS at each product
   latency(-netlist)     sample broadcast 2/2/2/2 at both products on RTL and final netlists; reference
                         loop 7 cycles, 6 to 8 on the derivative's bins4096
   compare-release-netlist     PASS on all 19 runs against c4dfe21 with config_sets.patch
                               (registers: 27,996 clocks, every output equal)
   compare-derivative-netlist  PASS on 19 runs, bins2048, commit_paths and power_up against the model alone
                               (registers: 2 parts, 28,471 clocks, 86,453 ring values compared)
   spare-reach           das_band 144.0, das_top 143.4, das_band_4k 143.5, das_top_4k 142.8 um

What was not run
----------------

The top's DRC with the kit's extra rules (``make drc-extra-top``) did not run on these layouts, and
density stays unchecked, as in ``release_13``. Power and the drop at glitch power were not measured again:
the layouts equal those of runs ``power_release_13``, ``ir_glitch_8`` and ``ir_glitch_9``.
