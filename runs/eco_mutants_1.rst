eco_mutants_1: sign-off's mutant draw of das_top_eco
====================================================

Sign-off's mutant check of ``das_top_eco`` draws its mutants from the changed RTL, the partition's
included, and runs the ECO's twelve bench runs on each. The first run (the ``--record`` run of the
ECO's sign-off) had ``bins2048`` and ``period8624`` out of the list to make room for ``live_only`` and
``live_rst``:

.. code-block:: none

   survivor 18 (all): u_band2.u_phase.g_bank[3].u_sram.ren stuck at 0 at pin A_REN
   survivor 90 (control): 'port_b_bin[10:9] == j' stuck at 0, in the logic of u_loop.bank_write

Both act only on bins whose number has bit 10 or 9 set in a way that only ``bins2048`` reaches among the
ECO's runs, so ``bins2048`` went back into the list and ``min_stagger`` left it (the shortest stagger
still runs in the latency bench on the final netlists, and in ``das_top``'s own list). Sign-off run again
with ``--only design,bench,mutants``:

=============================== ================= =================
draw                            first list        with ``bins2048``
=============================== ================= =================
all modules, caught of 30       27                28
control logic, caught of 20     16                17
=============================== ================= =================

The survivors left are of kinds that the README already argues: the previous-phase mask bit of band 0,
band 2's first comb delay without its reset, the top's staged weights taken with ``take`` stuck at 0,
the filter's ``fir_valid`` without its reset, and the CORDIC's phase gate held open. No survivor is in
the change's own logic.
