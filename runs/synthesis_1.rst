synthesis_1: first synthesis, cell counts and the compensation filter length
==============================================================================

Both levels were synthesized at 8.695 ns with the slow corner's views, ``das_top`` with ``das_band``
as a black box. The first full synthesis of the partition, with the planned 23 taps, came to 26,480
cells against the planned 17,000. The filter length was then swept on one RTL snapshot, holding the
rest of the design fixed (``make synth COMP_TAPS=N``):

========== ======== ======== ======== ======== ========
taps       15       19       23       27       31
========== ======== ======== ======== ======== ========
cells      22,999   23,852   25,027   26,525   27,660
========== ======== ======== ======== ======== ========

Fifteen taps come nearest the plan, so ``COMP_TAPS`` is 15 (``das_pkg``). With 15 taps the compensation
passband stays within 0.961 to 1.005 of flat over the lower eighth of the output band. The partition is
still about 45% over its planned size, and the count is not padded or cut to meet it.

Cells per unit of the committed RTL (commit cd0537a, ``build/<level>/cells.txt``):

============== ======== ============ =================
das_band unit  cells    area (um2)   note
============== ======== ============ =================
u_cic          6,348    104,550      two samples a clock, 27-bit integrators
u_cordic       5,539    77,706       16 iterations in 8 stages
u_comp_fir     5,187    84,595       15 taps, one multiply-add for I and Q
u_nco_mix      4,361    49,724       four lookups and four 12 x 12 products
u_ring         1,253    24,929
u_phase        630      334,151      with the four SRAMs
u_realign      595      11,589
u_out          332      4,581
u_in           69       3,380
other          273      2,159
total          24,587   697,363
============== ======== ============ =================

============== ======== ============ =================
das_top unit   cells    area (um2)   note
============== ======== ============ =================
u_front        5,471    94,675       with the configuration check
u_ring         3,102    61,147       with the commit crossing of 185 bits
u_loop         2,486    399,142      with the four SRAMs
u_stream       578      10,998
u_merge        256      7,125
other          187      1,811
total          12,080   574,897      4 copies of das_band aside
============== ======== ============ =================

The top's own logic comes to 12,080 cells against the planned 13,000. After scan, the clock tree,
repair and fill aside, the placed counts are 28,870 cells per partition and 15,040 in the top, so the
block holds 130,520 placed cells against the planned 81,000.
