fir_fold_trial: the compensation filter folded onto four multipliers
====================================================================

The committed ``band_comp_fir`` builds one constant multiplier for each of its 8 distinct coefficients
(15 taps) and uses each one for I in the clock after the line moves and for Q in the next. Those
multipliers idle in the other two clocks of a bin, so a trial folded it onto four multipliers that are busy
in all four. The trial has the committed filter's ports, integer result and cycle timing at every port.

Structure of the trial
----------------------

The fold has to meet the committed deadlines. ``fir_i`` loads 3 clocks after the line moves and
``fir_q`` 4 clocks after, and two samples can come 2 clocks apart where a switch restarts the grid. The
products cannot all wait for the newest sample in 3 clocks on four multipliers, so the trial forms
ahead of time every product that does not need the newest sample:

* After sample n moves into the line, the four multipliers form the sum S of the next sample's terms
  that use only older samples: h0 times the oldest tap, h1 to h6 times their tap pairs one place on,
  and h7 times the centre tap. I takes the first two clocks and Q the next two, four products a clock,
  and each multiplier takes one of two coefficients (h0 or h4, h1 or h5, h2 or h6, h3 or h7).
* When sample n+1 arrives, the result is S plus h0 times the new sample plus the rounding constant,
  in the clock after the line moves for I and the clock after that for Q. One constant multiplier for
  h0 serves both. The 20-bit results wait in two registers and move to ``fir_i`` and ``fir_q`` at the
  committed clocks, from the same valid and tag pipeline as before.
* A restart sample ignores S, since its line holds only the new sample. A sample without restart
  always finds S complete, because it comes at least 4 clocks after the sample before it, or 3 clocks
  after a restart sample whose line holds no term of the second group. An assertion in the trial checks
  this spacing.

Variant a forms the pre-adds and the products in the same clock. Variant b registers the pre-adds and
forms the products one clock later, which takes the tightest path off the multipliers.

Results
-------

Both variants were synthesized in ``das_band`` on the release 1.0 RTL (d60b139) with the committed
synthesis script and settings, in place of the committed filter:

=================== ============ ============= =========== ================== ===============
filter              u_comp_fir   u_comp_fir    partition   registers in the   standard cells
                    logic cells  area (um2)    logic cells partition          (um2)
=================== ============ ============= =========== ================== ===============
committed           5,012        84,485        23,078      3,666              376,367
fold, variant a     6,881        95,612        24,926      3,521              387,549
fold, variant b     6,402        93,909        24,391      3,600              385,466
=================== ============ ============= =========== ================== ===============

Both folds lose. Variant b is 1,390 logic cells larger than the committed filter and variant a 1,869.
The fold saves registers (66 in variant b, where the committed pre-add and group-sum registers go),
but its four multipliers with two coefficients each took 3,558 cells in variant b against 2,490 for
the committed constant multipliers and their sums. The operand selects, the two 35-bit sums of old
terms, the h0 multiplier and the result registers come on top. Synthesis also built the product tree for speed in
both variants, since it ends late in the clock even with the pre-adds registered. A fold over two
clocks would need eight multipliers and gains nothing over the committed sharing of I and Q.

Function
--------

A comparison bench drove the committed filter and each variant side by side from the committed CIC,
so the instants and tags have their real spacing (switches about every 200 pairs, a core reset every
40,000 clocks or so), with the samples drawn at random over the 18-bit range and runs at the rails.
Every output matched in every clock for both variants:

.. code-block:: none

   FIR compare: 200000 cycles, 49985 samples, 955 restarts, 0 mismatches
   FIR outputs: 49973 changes of fir_i
   FIR spacing: 2: 191, 3: 230, 4: 49199, 5 or more: 365

The bench was seen to fail on variant a with the h0 term taken from the wrong tap (15,743 mismatches
in 20,000 clocks), and the spacing assertion was seen to fire on samples 3 clocks apart without a
restart. With either variant in place, the testbench of ``das_top`` passed the runs ``workload``,
``rst``, ``min_stagger``, ``bins1000``, ``period8624``, ``switches``, ``drift`` and ``disabled`` on
the release 1.0 RTL, and the spacing assertion never fired there.

Not checked: timing beyond the synthesis estimate, equivalence, scan and layout. Other pairings of
the coefficients on the four multipliers were not tried. The trial lives outside ``rtl/``, and the
committed filter stays.
