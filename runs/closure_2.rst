closure_2: release 1.1 laid out and signed off, and the flat hold miss at the outputs
=====================================================================================

With the CIC and filter changes in (commit 1ada893), both levels went through every stage
(``das_band_route_11``, ``das_top_route_10``), and ``make signoff`` ran on them at commit 3fd7779
(``signoff_1``, 25 minutes).

Sign-off
--------

Every check of both levels passed except ``record``, whose figures belong to release 1.0, and the top's
``levels``, which follows the partition's verdict:

.. code-block:: none

   fail cell_area_um2: 4.2246e+05, recorded as 4.7099e+05 (within 9.42e+03)
   fail die_area_um2: 9.4384e+05, recorded as 1.0188e+06 (within 2.04e+04)
   fail power_mw: 29.288, recorded as 32.719 (within 0.654)
   fail synth_cells: 21137, recorded as 24177 (within 484)
   SIGNOFF FAIL das_band (not signed off): 29 passed; failed: record
   fail das_band: build/signoff/das_band/report.json says FAIL
   fail die_area_um2: 4.7645e+06, recorded as 5.0666e+06 (within 1.01e+05)
   SIGNOFF FAIL das_top (not signed off): 29 passed; failed: levels, record

The partition's excepted endpoints rose from 6,322 to 6,380 with the same 17 exceptions. The record check
holds such a change to 2%, and the new figure is recorded with the others.

Flat timing
-----------

The own checks stopped at flat timing, which failed hold at the fast corner in both modes:

.. code-block:: none

   FLAT func fast: FAIL, setup 3.657 ns, hold -0.000 ns, negative hold slack

The worst path ran from ``u_ring.ring_out[7]`` (on ``ring_clk``) to the output ``scan_out[7]``. Its
hold requirement counted from the clock arrival at ``u_band2/u_ring.u_crossing.commit[54]``, 0.548 ns,
and the data arrived at the same 0.548 ns (the place-and-route tool's path report is in
``tools/logs/closure_2.txt``).

The top's own sign-off had passed the same path at +0.067 ns. Output budgets count from the mean clock
arrival at the block's registers. The top's sign-off sees only the top's registers, with the copies as
timing views, and takes a top register as the reference (``u_ring.u_commit.commit[48]``). Flat timing sees
every register, and the copies' ring registers stand one to four pass-throughs behind band 3's clock pin,
so the mean lies in band 2. At the fast corner the top's ring registers arrive at 0.343 ns on average and
the copies' at 0.363, 0.487, 0.613 and 0.739 ns. The ring outputs come straight from registers through
two buffers and had nothing to spare. Release 1.0's flat run had passed the same ports by 31 ps.

The fix stays in the top's layout. Its tree stage repairs hold at the outputs against a reference 0.2 ns
later than the constraints give, and then reads the constraints again as they stand (commit 253d5aa). A
first layout with the ring outputs alone (``das_top_route_11``) left ``scan_out[4]`` at +0.014 ns, so every
output is now repaired that way (``das_top_route_12``).

================================ ============ ============ ============ ============
run                              top setup    top hold     flat setup   flat hold
                                 (ns)         (ns)         (ns)         (ns)
================================ ============ ============ ============ ============
signoff_1, route_10              +1.100       +0.067       +0.080       -0.000
route_11, ring outputs           +1.144       +0.071                    +0.014
route_12, every output           +1.119       +0.071       +0.080       +0.063
================================ ============ ============ ============ ============

The top's figures of route_11 and route_12 are sign-off's slack check alone, and the flat runs took its
parasitics. The flat run of route_11 covered the fast corner only. Setup inside the copies is the worst
flat path (+0.080 ns, the partition's own figure), and the typical corner, new in 1.1, reads +3.324 ns of
setup and +0.130 ns of hold.

The whole sign-off then ran again with ``--record`` on these layouts (``signoff_2``), which writes the
new figures to ``runs/signoff.csv``. ``das_band`` passed every check and its figures were written. Two
commands run beside it then disturbed the top's run. ``make equiv-top`` wrote both levels' layouts
again, since the tool layer had changed (the files came out the same to the byte), and a dry run of
``make signoff`` started a second sign-off of ``das_band`` into the same folder, because make runs a
recipe that calls ``$(MAKE)`` even under ``-n``. That emptied the partition's report, and the top's run
no longer found the copies judged:

.. code-block:: text

   fail das_band: no run of its own has judged this GDS; see 'signoff help levels'
   SIGNOFF FAIL das_top (not signed off): 27 passed; failed: drc, lvs, levels

Its DRC therefore took the copies flat, 88 MB of GDS against 59 MB with the copies as black boxes. The
main deck listed 8,192 ``metal1_pin_Offgrid`` markers, all inside the kit's single-port SRAMs of the
copies (the first at 3855.639, 809.94, in band 3's north row), which every level takes as black boxes.
Of the kit's six extra decks five finished with no marker, and the sixth was stopped after two hours.
The top's placement, routing, power and slack figures were written by runs of those checks alone on
the same layout instead, and the release run (``release_3``) judged both levels from a clean clone. The
own checks of signoff_2 all passed. Its failed top run also wrote the top's power without the copies
(23.9 mW) to ``runs/signoff.csv``, and the figure of the record runs (141.051 mW) was kept.
