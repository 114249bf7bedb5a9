ring_frames_1: the top's shadows after cut frames and frames with no idle byte between them
============================================================================================

The top node keeps a shadow of each band's ``RANGE_ZERO`` and ``N_BINS`` from the write frames that pass
it, on the node's ``snoop_done`` strobe, which marks the clock after byte 6. A one-line fault in
``rtl/common/ring_node.sv``, line 86, raises that strobe in every byte but byte 6
(``count != 3'd6`` for ``count == 3'd6``). In the partitions the snoop outputs drive nothing, so only the
top's ports can show it. On commit 6017ded the fault passed every test of CI: the bench sent one idle byte
after every frame, so a shadow written on the wrong bytes still took the whole value in the idle byte, and
the only cut frame of the run ``registers`` was a write to ``NCO_FREQ``, which has no shadow.

Test
----

Commit ccc463a. The run ``registers`` now also sends, after its cut write to ``NCO_FREQ``:

* a write of 0xA55 to band 2's ``N_BINS`` cut after byte 5 by the next frame's byte 0;
* at once, a write of 0x2B6D to band 1's ``RANGE_ZERO`` and one of 0x693 to band 3's ``N_BINS``, each
  followed by the next frame's byte 0 with no idle byte, then a write of 0xD4B2 to band 0's
  ``RANGE_ZERO`` followed by an idle byte;

and then reads every register of every node and every shadow. Each value differs from the register's
value before it in every 7-bit group within the register's width. The rule that the run checks stands in
*DAS demodulator core interface*, section Ring, Frames: a frame may follow byte 6 of the last one with no
idle byte, and a cut write changes no register and no shadow.

Runs
----

The bench ran at 8.000 ns with the argument file of ``tests/latency/sources.sh`` and the simulator command
of ``tools/tools.mk``, on ``rtl/`` and on a copy of ``rtl/`` with line 86 changed, in both products. With
the fault, both products fail with three shadows read back wrong (band 0's write, followed by an idle byte,
reads back right):

.. code-block:: none

   ERROR registers t=171573.300ns: READ target 4 addr 0x11: 0x000002b6d expected (mask 0x7ffffffff), 0x00000b680 returned
   ERROR registers t=173173.300ns: READ target 4 addr 0x16: 0x000000123 expected (mask 0x7ffffffff), 0x000000a80 returned
   ERROR registers t=173493.300ns: READ target 4 addr 0x17: 0x000000693 expected (mask 0x7ffffffff), 0x000000980 returned
   BENCH FAIL 3 errors

The same lines stand in ``das_top`` and ``das_top_4k``. The RTL passes in both (``0 ring errors``, 27,997
and 28,507 cycles), and the bench of commit 6017ded passes the fault (``BENCH PASS``, ``das_top``).
