DAS demodulator core interface
==============================

This document gives what is seen at the ports and registers of ``das_top`` and ``das_band``, cycle by
cycle where it matters, so that a testbench can be written from it. The 4,096-bin derivative
(``das_top_4k`` with ``das_band_4k``) behaves the same way, except where section Products says otherwise.
The design itself, its arithmetic and its timing rules are in *DAS demodulator core specification*. Times
are counted in ``clk`` edges unless a ``ring_clk`` edge is named.

Products
--------

The block comes in two products, release 2.0 with 2,048 bins a band and the derivative with 4,096. Ports,
lanes, registers and their addresses, the ring, the commit, the stream's timing and every rule below are
the same in both. What differs is this table, which is the one in *DAS demodulator core specification*,
section Products, repeated word for word:

============================== ====================================== ======================================
item                           release 2.0                            derivative
============================== ====================================== ======================================
levels                         ``das_top``, ``das_band``              ``das_top_4k``, ``das_band_4k``, with
                                                                      the copies named ``u_band0`` to
                                                                      ``u_band3`` as in release 2.0
range bins a band, N           2,048                                  4,096
fiber covered at 3.27 m a bin  about 6.7 km                           about 13.4 km
band store, four SRAMs a copy  ``sram_1p_512x32``                     ``sram_1p_1024x32``
                               (RM_IHPSG13_1P_512x32_c2_bm_bist,      (RM_IHPSG13_1P_1024x32_c2_bm_bist,
                               416.64 x 191.34 um)                    416.64 x 336.46 um)
U store, four SRAMs in the top ``sram_2p_512x16``                     ``sram_2p_1024x16``
                               (RM_IHPSG13_2P_512x16_c2_bm_bist,      (RM_IHPSG13_2P_1024x16_c2_bm_bist,
                               402.61 x 219.77 um)                    402.61 x 385.37 um)
bin number, ``BIN_W`` bits     11, bank ``b[10:9]``, word ``b[8:0]``  12, bank ``b[11:10]``, word ``b[9:0]``
``out_bin``, stream word       11 bits, 30 bits                       12 bits, 31 bits
``N_BINS`` and ``N_BINS_k``    12 bits, 1 to 2,048, reset 2,048       13 bits, 1 to 4,096, reset 4,096
``SHOT_PERIOD`` reset          2,064 (P = 8,256 clocks, 66.05 us)     4,112 (P = 16,448 clocks, 131.58 us)
last bin at the reset values   sample 16,439 of 16,512                sample 32,823 of 32,896
start-up clears, wait W        512 cycles, 528 cycles                 1,024 cycles, 1,040 cycles
first launch after ``rst_n``   edge 532 at the earliest               edge 1,044 at the earliest
partition die                  976.80 x 967.68 um, 0.945 mm2 (goal    1094.40 x 1096.20 um, 1.200 mm2 (goal
                               1.13 mm2)                              1.22 mm2)
strip                          4886.40 x 975.24 um, 5.010:1, 4.765    5505.60 x 1103.76 um, 4.988:1, 6.077
                               mm2 (goal 5.56 mm2)                    mm2 (goal 6.10 mm2)
power of the worst copy        33.76 mW on the steady window with     at most 36.5 mW on the steady window
                               delays (target 35.93 mW)               with delays
power of the block             147.45 mW on the steady window with    at most 160.0 mW on the steady window
                               delays (target 156.31 mW)              with delays
============================== ====================================== ======================================

The first launch counts rising edges of ``clk`` after ``rst_n`` rises, for a set that the core has taken
again at least 64 clocks before the wait ends (section Resets). Where a table below gives two values, the
first is release 2.0's and the second the derivative's.

Ports
-----

All pins of ``das_top`` and ``das_top_4k`` are on the east edge.

============== ===== ====== =====================================================================
port           dir   width  function
============== ===== ====== =====================================================================
clk            in    1      core clock
ring_clk       in    1      ring clock, asynchronous to ``clk``
rst_n          in    1      core reset, active low, asserted asynchronously
ring_rst_n     in    1      ring reset, active low, asserted asynchronously
adc_s0         in    12     earlier sample of the pair, two's complement
adc_s1         in    12     later sample of the pair, two's complement
launch_strobe  out   4      launch strobe of band k on bit k
out_valid      out   1      a stream word is present
out_phase      out   17     ``{live, U[15:0]}`` (see the continuity loop)
out_bin        out   11, 12 bin number, 11 bits in release 2.0 and 12 in the derivative
out_band       out   2      band number
ring_in        in    8      ring bytes from the host, ``ring_clk`` domain
ring_out       out   8      ring bytes to the host, ``ring_clk`` domain
scan_en        in    1      scan shift enable
scan_mode      in    1      scan test mode (bypasses reset synchronizers)
scan_in        in    8      scan chain inputs
scan_out       out   8      scan chain outputs (tied low in the RTL, wired by the flow)
============== ===== ====== =====================================================================

``das_band`` ports are named ``<bus>_e`` on the east edge and ``<bus>_w`` on the west edge. The plain
names are east-edge inputs for the band's own use. ``das_band_4k`` has the same ports, since no lane
carries a bin number.

============================================= ===== ====== ===== =========================================
port                                          dir   width  edge  function
============================================= ===== ====== ===== =========================================
clk, ring_clk, rst_n, ring_rst_n              in    1      east  clocks and resets
scan_en, scan_mode                            in    1      east  scan controls
clk_w, ring_clk_w, rst_n_w, ring_rst_n_w,     out   1      west  the six above passed on (buffers only)
scan_en_w, scan_mode_w
smp_e                                         in    24     east  sample bus ``{s1, s0}``
smp_w                                         out   24     west  ``smp_e`` passed on
lch_e                                         in    4      east  launch lanes, lane 0 is this band's
lch_w                                         out   4      west  ``{1'b0, lch_e[3:1]}``
ref_e                                         in    72     east  reference lanes, 18 bits each
ref_w                                         out   72     west  ``{18'b0, ref_e[71:18]}``
res_w                                         in    108    west  result lanes 0 to 2 from the west
res_e                                         out   144    east  ``{res_w, own result}``
ringft_e                                      in    8      east  ring outbound feedthrough
ringft_w                                      out   8      west  ``ringft_e`` passed on
ring_w                                        in    8      west  ring input from the west neighbour
ring_e                                        out   8      east  ring output (node register)
scanft_e                                      in    8      east  scan outbound feedthrough
scanft_w                                      out   8      west  ``scanft_e`` passed on
scan_w                                        in    8      west  scan chain inputs
scan_e                                        out   8      east  scan chain outputs (tied low in the RTL)
============================================= ===== ====== ===== =========================================

Lane formats:

========= ======== ====================================================================================
bus       bits     lane ``L`` (bit 0 of the lane first)
========= ======== ====================================================================================
smp       24       ``smp[11:0]`` = s0, ``smp[23:12]`` = s1
lch       1        ``lch[L]``
ref       18       ``ref[18L+15:18L]`` = reference phase, ``ref[18L+16]`` = first, ``ref[18L+17]`` = valid
res       36       ``res[36L+15:36L]`` = xphi, ``[36L+31:36L+16]`` = dphi, ``[36L+32]`` = xok,
                   ``[36L+33]`` = dok, ``[36L+34]`` = first, ``[36L+35]`` = valid
========= ======== ====================================================================================

In ``das_top`` band 3's east inputs come from the top, and band k's east inputs come from band k+1's west
outputs. Band k's ``clk`` is band k+1's ``clk_w``, and the same holds for the other five pass-through
signals. At band 0's west edge the top joins ``ringft_w`` to ``ring_w`` and ``scanft_w`` to ``scan_w``, and
ties ``res_w`` low.

Lanes
-----

A band drives its result lane from the result register in ``band_out``. Bin b's beat (valid = 1) follows
bin b-1's by exactly 4 clocks, and ``first`` = 1 marks bin 0. The band announces each shot with one beat of
``first`` = 1 and ``valid`` = 0, exactly 6 clocks before bin 0's beat, so the announcement never shares a
cycle with a bin of the previous shot. The announcement's ``dok`` bit is 1 when the shot is the band's switch
shot, and its other bits are 0. All other cycles carry zeros. A disabled band (CONTROL bit 0 clear) keeps
running but drives no beats.

Bin b's beat is on lane 0 of ``res_e`` in clock m + floor((R + 7 + G) / 2) + 4b + 30, where m is the clock
in which the band's launch mark (its first cycle, for a switch mark) is on ``lch_e[0]``, and G = 4
(``COMP_TAPS`` - 1). This is the design's timing at every ``COMP_TAPS``, and it agrees with the stream's
T + 35 to T + 38 (section Output stream).

A reference beat on a reference lane (``valid`` = 1) carries U(b) of one bin. On bin 0 it carries ``first``
= 1 only when the result that produced it was live, except on the lane to band 0, where bin 0 always
carries it. Every announcement that reaches the top sends a restart beat (``valid`` = 0, ``first`` = 1, phase
0) on the reference lane of the next band, exactly 6 clocks ahead of bin 0's reference beat. The band
restarts its reference bin count there, so bin 0's beat is written to bin 0 whatever its ``first`` bit. A
restart beat writes nothing and does not count for ``xok``.

A launch lane carries a single-cycle mark, or a two-cycle mark for a switch mark.

The top tells every band of each set that it accepts with an accept on the band's reference lane, a cycle
with ``valid`` = 0 and phase bit 0 set, or phase bit 1 set for a late accept (section Commit). It leaves the
top in the second clock after the verdict, or one clock later where a reference beat holds the lane, and
may share a cycle with a restart beat. The band decodes it one register stage later than the reference
beats, so that an accept and a launch mark that leave the top in the same clock reach the band's shot
timing in the same clock.

Output stream
-------------

Each stream word is one result of one band, in the band's bin order. ``out_band`` is the band, ``out_bin``
the bin and ``out_phase`` is ``{live, U(b)}`` after the update that the result made, where ``live`` is the
result's ``dok`` and ``xok``.
Each lane's update goes into a one-entry buffer in ``top_stream``. Lane m (band 3 - m) owns the stream
slot in which the slot counter equals m, so a word waits at most 3 clocks, and with all four bands
streaming the stream carries one word per clock. The slot counter counts up, so lane m's slot follows
lane m - 1's by one clock. ``out_valid`` is 1 exactly in the cycles that carry a word.

When ``out_valid`` is 0 the other stream outputs are 0. The order of words of different bands
is free within the slot rule, so a checker should compare each band's words in order on their own.

A word leaves a fixed number of clocks after its bin, plus the wait for its lane's slot. For bin b of a
shot of band k, with R the band's ``RANGE_ZERO`` for that shot:

========================= =============================================================================
clock                     value
========================= =============================================================================
L                         the clock in which ``launch_strobe[k]`` rises for the shot
bin time T                L + floor((R + 63) / 2) + 4b
the word leaves           in one of the clocks T + 35 to T + 38
========================= =============================================================================

The 63 samples are the decimation offset of 7 and the compensation filter's group delay of 56 samples
(*DAS demodulator core specification*, section Bins). The last 3 clocks are the slot wait. The slot
counter's phase against the launches is left open, so a checker should accept any of the four clocks. With
R = 0, for example, bin 0 leaves 66 to 69 clocks after its band's strobe rises.

Live words only
~~~~~~~~~~~~~~~

CONTROL bit 1 of the top, ``LIVE_ONLY``, keeps results that are not live out of the stream. A word is
live when its result's ``dok`` and ``xok`` are both 1, which the stream shows as ``out_phase[16]``. While
``LIVE_ONLY`` is in force, a word whose live bit is 0 is not sent: in the clock in which it would have
left, ``out_valid`` is 0 and ``out_phase``, ``out_bin`` and ``out_band`` are 0. A live word leaves in the
same clock as it would with ``LIVE_ONLY`` = 0, so the words that remain keep their timing and order, and
the stream then carries fewer than one word a clock. Nothing else depends on the bit: the continuity
loop, the references, the strobes and the bands run exactly as they would without it.

Like every top register, the bit takes effect only through a commit, and it is applied with the rest of
its set. The top applies an accepted set in the clock in which the running shot ends (or, when no shot
runs, once the clears are done), and the active set loads at the next rising edge of ``clk``. With
``RUN`` = 1 in the set, that is the edge at which the first shot of the new set starts, and
``launch_strobe[0]`` rises one clock later. The stream's output registers load from the active set from
the edge after that. A new ``LIVE_ONLY`` value therefore judges every word that leaves in or after the
clock C in which ``launch_strobe[0]`` rises for the set's first shot (with ``RUN`` = 0, the clock in which
it would rise). Setting and clearing act the same way. A refused set changes nothing. A commit that the
ring reset cuts is dropped whole, so ``LIVE_ONLY`` keeps its value.

Counted from the word's bin time T (section Output stream), a word is judged as follows:

========================= =============================================================================
word                      judged by
========================= =============================================================================
T + 35 >= C               the new value
T + 38 < C                the old value
T + 35 < C <= T + 38      either, depending on the slot wait, which is left open
========================= =============================================================================

Only a word of live = 0 shows the difference, and a checker must accept either outcome for such a word
in the last case. For example, take ``SHOT_PERIOD`` = 80 (P = 320 clocks), the reset offsets (band 3
launches 36 clocks after band 0), ``RANGE_ZERO`` = 0 and ``N_BINS`` = 64, and a set that changes
``LIVE_ONLY`` at the next shot start C. Band 3's last shot under the old set launched at L = C - 284, so
its bin b has T = C - 253 + 4b and leaves from C - 218 + 4b to C - 215 + 4b. Bins 0 to 53 are judged by
the old value and bins 55 to 63 by the new one, although their shot ran on the old set. Bin 54 can leave
from C - 2 to C + 1, so it can go either way.

The bit reads back at CONTROL bit 1 as written into the ring node, whether or not a commit has carried
it yet. What each reset does to it is in section Resets.

Ring
----

The ring is an 8-bit bus on ``ring_clk``. It enters the top at ``ring_in``, passes the entry register,
goes west on the ``ringft`` feedthrough lane to band 0's west edge, turns back, and passes the nodes of
band 0, 1, 2 and 3 and the top node before the exit register drives ``ring_out``. Every node adds one
register stage, so a byte takes 7 ``ring_clk`` cycles from ``ring_in`` to ``ring_out``.

Frames
~~~~~~

Between frames the host sends idle bytes (0x00). A frame is seven consecutive bytes:

====== =========================================================================================
byte   content
====== =========================================================================================
0      ``{1'b1, write, target[2:0], hop[2:0]}``, the host sends hop = 0
1      ``{1'b0, addr[6:0]}``
2 to 6 ``{1'b0, data[6:0]}``, least significant group first, 35 data bits of which 31:0 are used
====== =========================================================================================

Each node adds 1 to ``hop`` as byte 0 passes. A node is addressed when ``target`` equals ``hop`` on
arrival, so band 0 is target 0, band 3 is target 3 and the top is target 4. Target 7 addresses every node.
A byte with bit 7 set starts a new frame wherever it comes, and the counting of bytes 1 to 6 follows byte 0
whatever their values. So a frame may follow byte 6 of the last one with no idle byte between them, and a
frame that a new byte 0 cuts short is dropped: a cut write changes no register and none of the top's
shadows.

A write takes effect when byte 6 has passed the node, and bits of ``data`` above the register's width are
ignored. A read makes the addressed node replace bytes 2 to 6 with the register's value, zero-extended to
35 bits, and a read of a write-only register or an unused address returns 0. Writes to read-only
registers and unused addresses are ignored.

Band registers (targets 0 to 3)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

====== ============ ===== ===== ========== ==================================================
addr   name         bits  type  reset      function
====== ============ ===== ===== ========== ==================================================
0x00   NCO_FREQ     32    RW    0          NCO frequency word F
0x01   RANGE_ZERO   16    RW    0          range zero R in samples
0x02   N_BINS       12,   RW    2048,      number of bins, 1 to N
                    13          4096
0x03   CONTROL      1     RW    1          bit 0: enable (results on the lane)
0x04   STATUS       3     RO    0          bit 0: clear done, bit 1: pending set, bit 2: running
0x7F   COMMIT       0     WO    -          commit (normally written with target 7)
====== ============ ===== ===== ========== ==================================================

Top registers (target 4)
~~~~~~~~~~~~~~~~~~~~~~~~

====== ============= ===== ===== ========== ==================================================
addr   name          bits  type  reset      function
====== ============= ===== ===== ========== ==================================================
0x00   SHOT_PERIOD   16    RW    2064,      shot period P in units of 4 clocks
                                 4112
0x01   OFFSET1       16    RW    12         band 1 launch offset in clocks
0x02   OFFSET2       16    RW    24         band 2 launch offset in clocks
0x03   OFFSET3       16    RW    36         band 3 launch offset in clocks
0x04   STROBE_WIDTH  8     RW    8          strobe width in clocks
0x05   CONTROL       2     RW    0          bit 0: RUN, bit 1: LIVE_ONLY
0x06   STATUS        4     RO    0          bit 0: REFUSED, bit 1: clears done,
                                            bit 2: running, bit 3: commit busy
0x10+k RANGE_ZERO_k  16    RO    0          shadow of band k's RANGE_ZERO
0x14+k N_BINS_k      12,   RO    2048,      shadow of band k's N_BINS
                     13          4096
0x7F   COMMIT        0     WO    -          commit
====== ============= ===== ===== ========== ==================================================

A read returns a register zero-extended, so after ``ring_rst_n`` the ring reads back ``N_BINS`` and
``N_BINS_k`` as 2,048 and ``SHOT_PERIOD`` as 2,064 in release 2.0, and as 4,096 and 4,112 in the
derivative. A write drops the bits above a register's width. Writing 4,096 to ``N_BINS`` of release 2.0,
for example, leaves 0 in the register, and the top refuses the set, while in the derivative 4,096 is
legal and 4,097 is refused.

STATUS bits other than busy are core bits. Each passes a two-stage ``ring_clk`` synchronizer (a band's after
one more ``clk`` register), so a read shows the core's state of two ``ring_clk`` edges before byte 2 of the
read passes the node. Busy is the node's own bit.

Commit
~~~~~~

A write to COMMIT copies the node's registers into a commit register and starts a four-phase request
and acknowledge into the ``clk`` domain. The commit register holds still until the handshake ends. The
core captures it when the synchronized request is first seen high, and keeps the capture only if the
synchronized request is still high three cycles later. It then stores the capture as its pending set and
raises the acknowledge. A capture that fails the test is discarded whole. The ring node drops the
request when it sees the acknowledge, and the core drops the acknowledge when it sees the request low.
STATUS bit 3 of the top (and the handshake in each band) is busy from the COMMIT write to the end of the
handshake, and a COMMIT written while busy is ignored. A band shows no busy bit, so a COMMIT to one band
alone must come at least 16 ``ring_clk`` cycles after the last COMMIT that reached that band, and after a
release of ``rst_n``. The top node copies the band's shadows at every COMMIT to the band that passes it,
also at one that the band ignores, so an ignored COMMIT must be repeated.

No node requests while ``rst_n`` holds its core in reset, and a handshake that the reset cuts ends without
a take. After each release every node requests once by itself, with the registers as they stand a few
``ring_clk`` cycles after the release, and the core takes them as if a COMMIT had been written. Busy reads
1 during that request. A COMMIT written during the reset, or one whose handshake the reset cuts, waits for
it, and busy reads 1 from that COMMIT on. Without one, busy reads 0 through the reset. The nodes request at
about the same ``ring_clk`` edge, but a write passes band k's node 4 - k cycles before the top's, so a band
register written around that edge can reach the band's request and not the top's. The host therefore
writes no band register from the release of ``rst_n`` until the top's busy bit reads 0.

In the top, the pending set goes straight to the configuration check. The check judges each band's
``RANGE_ZERO`` and ``N_BINS`` as that band last committed them. The top node copies a band's shadows when
a COMMIT to that band (or to every node) passes it, and after a release of ``rst_n`` the request carries
them as they stand. ``RANGE_ZERO_k`` and ``N_BINS_k`` read back the shadows, which follow every write, so a
band register written without a COMMIT to its band reads back but is neither checked nor run. A ring reset
clears the copies while every band keeps what it took, so after ``ring_rst_n`` the check refuses every set
until a COMMIT to each band has passed the top node. A COMMIT to every node does that at once, and the
request after a release of ``rst_n`` counts as one. Counted from
the ``ring_clk`` edge that follows byte 6 of the COMMIT at the top node, the verdict comes about 9 clocks
later, and a set accepted while no shot runs and the clears are done starts 65 clocks after it is taken.
At 8 ns, with no shot running and the clears done, ``launch_strobe[0]`` therefore rises one ``ring_clk``
cycle and about 75 ``clk`` cycles after byte 6 passes the top node: 80 clocks at 40 ns, 79 to 80 at 37 ns
and 87 to 88 at 100 ns. A set accepted while an earlier accepted set still waits for its shot start
replaces it, and the earlier set never runs. Every register takes effect only through a commit, ``RUN``
included, so a set with ``RUN`` = 0 stops the launch generator at the end of its current shot period.
Target 7 reaches every node at the same address, so a broadcast write to any address other than COMMIT
writes a band register and the top register that shares its address.

A band holds the set that its own node last committed as its pending set, and STATUS bit 1 of the band is
set from that take until the band's next switch mark. Each accepted set reaches every band as an accept
(section Lanes), and the band copies its pending set then for its next switch mark. Where the band still
owes a switch mark to the set that the top already runs, because the top switched at a shot start and the
band launches at its offset, the accept is a late one, and the copy waits until that mark has applied the
set before. Each switch mark therefore applies the band values of the set that the top accepted for it. A
set that the top refused reaches no band, and a band's pending set that was not accepted waits for the
next accept. The ring passes the band nodes before the top node, so a COMMIT to every node is in each
band's pending set before its accept arrives. The first set that a band takes after a release of
``rst_n`` becomes its next set by itself, since the top's accept can arrive before the band's take.

Requests that meet
------------------

================================================= =========================================================================
case                                              outcome
================================================= =========================================================================
band SRAM: own read and own phase write           never in one cycle, since they own slots 0 and 2 of the frame
band SRAM: reference beat in slot 0 or 2          waits one cycle in the one-entry register and is written in slot 1 or 3
band SRAM: read and reference write of one bin    the read returns the old reference (the 12-clock rule keeps this out of a
in one frame                                      legal set)
band: ``first`` reference beat and bin 0 read     a beat that reaches the input register by the CORDIC output cycle of bin 0
                                                  counts for this shot's ``xok``, one that arrives at the read edge counts for
                                                  the next shot (also outside a legal set)
band: single mark before any switch mark          the band has no decimation grid yet and gives no bins for that shot
U store: prefetch and a waiting write of one bin  the prefetch takes the waiting value, from the lane's own write register or
                                                  another lane's
top: new ``W[k]`` and band k's last old results   the new value is taken at the announcement of band k's switch shot, so results of
                                                  its old shot that are still on the way use the old value
U store: two bands on one bin                     results of one bin reach the top at least 12 clocks apart in band order, so
                                                  each update reads the one before it
stream: words of several lanes in one cycle       each lane waits for its own slot, at most 3 clocks, none is dropped
stream: a word of live = 0 while ``LIVE_ONLY``    dropped in the clock in which it would have left, with every stream
is in force                                       output 0; a live word in the same or the next slot leaves as before
ring: COMMIT while a handshake is busy            ignored, the running handshake goes on
ring: COMMIT and ``ring_rst_n``                   the commit is dropped whole, or taken whole if the core's hold test had
                                                  passed before the reset, never taken torn, so ``LIVE_ONLY`` in force is
                                                  the old or the new set's bit; this holds node by node, and a broadcast
                                                  COMMIT can reach bands and not the top, so the check refuses every set
                                                  until each band has committed again
ring: a band register write and the requests      the write can reach band k's request and not the top's, or the other way
after a release of ``rst_n``                      round, so the host writes no band register from the release until the
                                                  top's busy bit reads 0
top: a refused set                                ``REFUSED`` is set, launches and every band's running set stay as they were,
                                                  and the bands' pending sets wait for the next accepted commit
top: REFUSED and the busy bit                     the check runs when the handshake ends, and ``REFUSED`` reads valid from 4
                                                  ``ring_clk`` edges after busy has cleared
band: a COMMIT and a switch mark                  the mark applies the set of the last accept before it, or of the late
                                                  accept that it owed; a set that the band takes in the same clock or later
                                                  waits for its own accept and the band's next switch mark
band: an accept and a switch mark in one clock    the mark applies the set before, and the accept's copy is for the next mark
ring: ``ring_rst_n`` during the request after a   a handshake cut before the core's hold test passed is dropped whole, and the
release of ``rst_n``                              node requests again with its registers at their reset values, so the core
                                                  holds the ring's reset values; one cut after the test is taken whole, and
                                                  the core holds the set of that request
top: busy during the request after a release of   busy reads 1 from the request until its handshake ends, and a COMMIT
``rst_n``                                         written then is ignored like any COMMIT written while busy
================================================= =========================================================================

Resets
------

==================== ===================================================================================
event                behaviour
==================== ===================================================================================
``rst_n`` alone      The datapath stops, lanes and stream are cleared, the launch generator stops and
                     the core's committed configuration, U, the offsets and the SRAM contents are lost.
                     While it is asserted ``out_valid`` and ``launch_strobe`` are 0 and the ADC inputs
                     are ignored. No node requests during the reset. After release each node requests
                     the ring's configuration once, with the registers as they stand then, whether or
                     not a COMMIT was written during the reset, while the core runs the clears, and the
                     core then starts with switch marks if ``RUN`` is 1. The ring keeps working
                     throughout, and the band STATUS bits read 0 until the clears are done.
                     ``LIVE_ONLY`` is out of force from the assertion. The ring node keeps the written
                     bit, and it takes force again with the first set that the core applies.
``ring_rst_n`` alone The ring nodes, their registers, shadows and the shadows' copies return to their
                     reset values, and ``ring_out`` shows 0x00. The core keeps running on its committed
                     configuration, so CONTROL bit 1 reads 0 while ``LIVE_ONLY`` stays in force until
                     the next accepted commit. The top's core keeps the band values that it last took
                     for the check, and the check refuses every set until a COMMIT to each band has
                     passed the top node. A commit whose handshake is cut is dropped whole and never taken
                     torn. A ring reset does not change the STATUS bits that come from the core, so every
                     read after it shows the core's state. Busy reads 0.
==================== ===================================================================================

Bytes at ``ring_in`` before the third rising edge of ``ring_clk`` after ``ring_rst_n`` is released are
ignored, and a frame whose byte 0 arrives at that edge is taken. ADC pairs before the third rising edge
of ``clk`` after ``rst_n`` is released are ignored.

After a release of ``rst_n``, ``launch_strobe[0]`` rises for the first time at the later of two edges,
counted as rising edges of ``clk`` after ``rst_n`` rises. One is edge W + 4, where W is the start-up wait
of section Products: edge 532 in release 2.0 and edge 1,044 in the derivative. The other is the edge at
which the accepted set starts its first shot, which comes at least 64 clocks after the top accepted it. A
set that the host wrote before the release, before or during the reset and with or without a COMMIT, is
taken by the core early in the wait, and it launches at edge W + 4 exactly. A set committed later in the
wait or after it may launch later. With the same sets the two products therefore launch 512 clocks apart
after a reset in mid-stream, and fewer or none apart where the first set is accepted late. *DAS
demodulator core specification*, section Start-up, derives the rule.

Band STATUS reads 0 from the assertion of ``rst_n`` until the band's clear is done. Its ``running`` bit is
set by the first switch mark that the band applies and cleared only by ``rst_n``, and ``pending`` is set
by each set that the band takes and cleared by its next switch mark, so it reads 0 after a mark that applied
an earlier set while a later one still waits. A reference beat that arrives during the clear is dropped.

