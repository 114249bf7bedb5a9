Partition timing at 8.000 ns: clock, filter split, repair margin (run clock_8000)
==================================================================================

Three changes taken from run start_8000, cheapest first, each laid out to a routed partition and timed
by sign-off's ``slack``, ``clocks`` and ``electrical`` groups (``build/signoff/das_band-slack``).

Gated branches
--------------

Every bank behind a clock gate whose worst incoming path is within 1 ns of missing is checked after the
first repair: its launch and capture clock arrivals and the common-path credit are read from that
path's report, and buffers go ahead of the gate while the capture is early and the worst path out of
the bank keeps the added delay plus 0.2 ns (``flow/common/gated_branches.tcl``). A second repair mends
hold. At the tree the stage found these banks early::

    Gated branch u_comp_fir.u_partial_gate.u_cell: 70 sinks, worst path in 0.279 ns from u_comp_fir.pre[4][7]$_DFF_P_/Q, captured 0.068 ns early
    Gated branch u_comp_fir.u_partial_gate.u_cell: -0.020 ns early after buffer 1
    Gated branch u_comp_fir.u_pre_gate.u_cell: 152 sinks, worst path in 0.638 ns from u_comp_fir.line_loaded$_DFF_PP0_/Q, captured 0.081 ns early
    Gated branch u_phase.g_bank\[3\].u_read_gate.u_cell: 32 sinks, worst path in 0.269 ns from u_phase.g_bank[3].u_sram.u_macro/A_DOUT[31], captured 0.084 ns early

Five buffers in all. The filter's capture is no longer early, and the partition's worst path moved
from ``partial[0][34]`` (+0.046 ns) to ``partial[0][27]`` (+0.091 ns).

Filter products split 4 + 4
---------------------------

``band_comp_fir`` formed ``partial[0]`` from six constant products and ``partial[1]`` from two. With four
products a group both partial sums take four, in the same clock, and the total and every output are
unchanged. Before repair the filter's worst endpoint went from -2.819 to -1.292 ns, and the partition's
worst unit became the CORDIC (-0.791 ns before repair). The repair then stops at its margin, so the
routed slack is set by that margin rather than by the RTL: +0.055 ns, on the CORDIC's
``step[0][4]`` to ``work[0][61]``, with the filter at +0.13 ns. The cell area after the tree fell from
415,285 to 412,825 um2.

Repair margin
-------------

The repair at the tree kept 0.15 ns in hand, and routing took about 0.1 ns of it. With 0.3 ns, as the
global-route repair already keeps, no register path of the partition ends below 0.3 ns in sign-off's
extraction, and the worst path is the sample bus's input port to ``u_in.smp_edge`` (its budget leaves
1.0 ns inside the copy). The cell area after the tree is 411,257 um2.

Results
-------

=========================== ============ ========== ============ ================
partition layout            setup (ns)   hold (ns)  area after   worst path
                                                    tree (um2)
=========================== ============ ========== ============ ================
start_8000 (1.3's RTL)      +0.046       +0.060     415,285      filter
gated branches              +0.091       +0.064     not kept     filter
and 4 + 4 split             +0.055       +0.046     412,825      CORDIC
and repair margin 0.3 ns    +0.110       +0.050     411,257      ``smp_e`` port
=========================== ============ ========== ============ ================

The top, laid out against the last partition with the same tree step, needed no balance buffer and signs
off its timing groups at +0.618 ns setup and +0.061 ns hold (SRAM read data of ``u_loop``).

Not checked here
----------------

These are partial sign-off runs (timing, clocks, electrical). With the filter change in, ``make
unit-compare`` compared ``band_comp_fir`` with release 1.3's unit, bound beside all four instances, on
all sixteen bench runs with no mismatch (run ``ci_10``; a unit one clock late fails it, run
``compare_release_4``), and the release run compared both levels with release 1.3 on the RTL and the
final netlists and ran the mutants (run ``release_9``). The mixer, CIC and CORDIC
were left as they are, since no register path of theirs ends within 0.3 ns.
