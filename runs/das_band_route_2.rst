das_band_route_2 to route_4: port buffers, shift mode and setup margin
======================================================================

Three layouts followed das_band_route_1, each judged by ``signoff run --only slack,electrical``.

das_band_route_2
   The place stage buffers every port (``buffer_ports``), and repair from the clock tree on runs with
   both modes loaded: the SDC is read once for ``func`` and once for ``shift``, and shift gets a scene
   at each corner. Repair then saw the shift-mode reset tree and sized it (the recovery miss went from
   -1.55 ns to within margin at the clock tree stage). Left over:

   .. code-block:: none

      fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_w[7]
      fail setup/func/slow_1p08V_125C: -0.088654 ns, u_comp_fir.pre[1][0]$_DFF_P_/Q to u_comp_fir.partial[0][31]$_DFF_P_/D
      fail setup/shift/slow_1p08V_125C: -0.060695 ns, lch_e[0] to u_in.lch_edge$_DFF_PP0_/D

   Setup repair had taken out the buffer of ``scan_w[7]``, whose only path is timed in shift mode. The
   flow's own final timing met with nothing to spare on nominal extraction, while sign-off's slow corner
   takes the capacitance 12% higher.

das_band_route_3
   Port buffers are now kept through every repair, and the repair aims 0.15 ns past zero. Electrical
   passed. One register path still missed by 0.030 ns: at global route the repair had reached 0.14 ns,
   and detailed routing took half of that back.

das_band_route_4
   The repair on global routes aims 0.3 ns past zero. Only the sample feedthrough misses now (see
   das_band_route_1 for the cause).

================== ====================== ====================== ========================= ================
run                register paths, slow   sample feedthrough     shift recovery            port buffers
================== ====================== ====================== ========================= ================
das_band_route_1   met                    -0.484                 -1.078                    42 missing
das_band_route_2   -0.089 (6 ends)        -0.551                 met                       1 missing
das_band_route_3   -0.030 (1 end)         -0.685                 met                       all
das_band_route_4   met                    -0.679                 met                       all
================== ====================== ====================== ========================= ================

Slacks in ns from sign-off, slow corner, extracted. The feedthrough reads worse once its port buffers
stay at ``sg13g2_buf_4``, but its own delay is 0.62 to 0.65 ns against 1.0 ns; only the clock latency
that the constraint counts makes it fail. At the typical corner it fails by 0.06 ns for the same reason.

Cell area grew from 466,005 to 470,120 um2 (61.3% of the rows).
