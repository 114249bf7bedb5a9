power_copies_1: the partition's power with each copy's own activity
====================================================================

At the top, sign-off counts every copy of ``das_band`` with the power of the partition's own run, and
that run takes its activity from one copy of the locked bench's ``workload`` run (``u_band0``, as
``designs/das_band.json`` names it). The four bands run at different mixer frequencies and range zeros,
so the four copies count alike although their activity differs. This run measures each copy.

``make probe-power-copies`` (``tests/probes/run.sh power-copies``) writes, for each copy, a copy of the
design file whose bench instance names that copy, and a copy of ``signoff/das_band.toml`` that points to
it, into ``build/probe``, and runs ``signoff run --only power`` on it. The layout is the release layout
of ``das_band`` (``build/das_band/final.gds`` and its DEF equal to the byte to those of run
``release_3``). It ran by hand at commit e82cc1e with two threads a run, and through the make target
before it was committed, with four; both gave the same figures:

.. code-block:: none

   probe power u_band0: power_mw=29.288
   probe power u_band1: power_mw=29.406
   probe power u_band2: power_mw=29.479
   probe power u_band3: power_mw=29.428

Each run passed its four items: 100% of 87,991 pins annotated, the workload at 8.696 ns against the
signed-off 8.695 ns, typical corner, mode ``func``. ``u_band0`` gives the partition's sign-off figure
of run ``release_3`` (29.29 mW).

The other copies draw 0.12 to 0.19 mW (0.4 to 0.6%) more than band 0. The top's sign-off figure of
141.051 mW holds 4 x 29.288 mW for the copies and so 23.899 mW for the top's own logic and SRAMs; with
each copy at its own figure the block draws 141.50 mW. Like sign-off's figures, these are zero-delay
estimates that leave glitch power out.
