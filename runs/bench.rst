.. ===========================================================================
.. bench.rst : testbench, figures and mutants
.. ===========================================================================

================================
Testbench figures and mutants
================================

1. Runs
=======

``make bench`` runs ``signoff run --only lock,design,bench`` at ``hfe_top``
and at ``hfe_bank`` (tested where it stands, as ``dut.u_bank0`` to
``dut.u_bank3``). ``make mutants`` runs ``signoff run --only mutants`` at
``hfe_top``. Eleven bench runs take about 16 s of simulation together.

2. Figures
==========

The bench figures moved once, when the ``res_ready`` limit was raised from four
results per lane to five and ``REQ_QUEUE_DEPTH`` set to 11.

==================================  =====================  =====================
Figure                              depth 12, limit four   depth 11, limit five
==================================  =====================  =====================
``keys_per_cycle``                  3.520                  3.586
``peak_keys_per_cycle``             4.000                  4.000
``conflict_free_latency_cycles``    17                     17
==================================  =====================  =====================

The queueing model gave 3.518 and 3.571 for the same two cases, so the model
and the RTL agree within 0.02 keys per cycle.

3. Mutants
==========

The mutants check passed at every run. On the final RTL (depth 11, limit
five, run by CI on a clean clone) it caught 27 of 30 mutants over all modules
(two more were proved equivalent) and 16 of 20 in control logic. An earlier
run on the depth-12 RTL caught 27 of 30 and 18 of 20. The survivors of the
final run are:

- ``hfe_sram_128x64``, BIST read enable stuck at 1: extra reads during BIST,
  which no output uses.
- ``hfe_mbist``, ``!last_check`` stuck at 1 in the start term: no port
  difference found.
- ``hfe_reg_bridge``, ``issue`` inverted: the fields load without an access,
  and no port difference was found.
- ``hfe_axil_slave``, ``top_index[2]`` stuck at 0: needs a test of the top
  address decode boundary (open).
- ``hfe_bank_regs``, bit 30 of the ``ADMITTED`` adder: a short run never
  reaches bit 30 (open).
- ``hfe_hash``, ``dispatch_stall`` stuck at 0 for the tick counts: needs a tick
  at hash stage 1 while the dispatcher stalls (open).
- ``hfe_reset_gen``, ``!core_sync_n`` inverted in the divider hold: needs a
  check of the divider while only the core reset is asserted (open).

The testbench was also seen to fail on eight hand-made mutants of the RTL and
on a wrong expected age planted in the bench itself.

4. Not run
==========

Gate-level simulation (``gatesim``) and coverage were not run in this pass.
The 24-bit wrap of the cycle counter (16.7 M cycles) is not simulated.
