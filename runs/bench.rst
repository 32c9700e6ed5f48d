.. ===========================================================================
.. bench.rst : testbench, figures, mutants, coverage and gate-level runs
.. ===========================================================================

================================
Testbench figures and mutants
================================

1. Runs
=======

``make bench`` runs ``signoff run --only lock,design,bench`` at ``hfe_top``
and at ``hfe_bank`` (tested where it stands, as ``dut.u_bank0`` to
``dut.u_bank3``). ``make mutants`` runs ``signoff run --only mutants`` at
``hfe_top``. The eleven bench runs take about 30 s of simulation together,
measured with four runs at a time. The figures below are for the RTL in which
each bank request carries one 7-bit tag and one 24-bit time, and each bank's
copy of the request data is clocked, through its own clock gate, only when the
beat sends that bank a key.

The run lengths of the last bench run are given below.

=======================  ==========  =========
Run                      Cycles      Seconds
=======================  ==========  =========
``test=workload``        23,734      2.4
``test=peak``            9,474       1.0
``test=hazards``         5,050       0.5
``test=time``            73,066      6.0
``test=backpressure``    27,226      2.7
``test=config``          31,038      2.3
``test=resets``          56,063      4.5
``test=power_on``        24,195      1.7
``test=mbist``           17,263      1.1
``test=random`` seed 1   41,830      3.5
``test=random`` seed 2   39,420      3.8
=======================  ==========  =========

2. Figures
==========

The bench figures moved once, when the ``res_ready`` limit was raised from four
results per lane to five and ``REQ_QUEUE_DEPTH`` set to 11. One tag and time
per request left them unchanged.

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

3.1 Result
----------

The mutants check was run at ``hfe_top`` before and after the tests of section
3.2. Both runs pass the bars. The first run read the dispatcher whose request
copies load through an enable, and the second the one whose copies sit behind
their own clock gates, so the two draws are not identical.

================  ==============================  ==============================
Draw              Before                          After
================  ==============================  ==============================
all               27 of 30 (3 proved equivalent)  28 of 30 (2 proved equivalent)
control           17 of 20                        18 of 20
================  ==============================  ==============================

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 673 s
   all 93.333 % (at least 85), 28 of 30 caught (2 others proved equivalent)
   control 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)

Mutant 13 of the first draw, a bit of ``req_time`` in the load condition that
the clock gates replaced, was proved equivalent. In the second draw it is a
TAP shift mutant, which ``test=mbist`` catches. The six survivors of the first
draw are all in the second, with the same numbers.

3.2 Tests added
---------------

The table below lists the mutants that the new tests catch.

==================================================  ==================  =====================================
Mutant                                              Caught by           Check that fails
==================================================  ==================  =====================================
``hfe_hash``: ``dispatch_stall`` stuck at 0 in the  ``test=time``       ages of the pairs 1,200 to 66,736 and
load condition of ``hash_ticks``                                        1,300 to 66,837 read 0 and 1, not
                                                                        0xFFFF
``hfe_mbist`` (bank 1): ``!last_check`` stuck at 1  ``test=mbist``      ``MBIST_STATUS`` with faults in
in ``start``                                                            ``c35a69`` reads ``30d6025``
``hfe_reset_gen``: ``!core_sync_n`` inverted in     ``test=resets``     ``s_axil_aclken`` changed phase across
``divider_hold``                                                        a configuration reset alone
==================================================  ==================  =====================================

The tick mutant lets a waiting beat in the second hash stage take the ticks of
the item behind it. The old stall at the stamp tick of 65,536 only moved the
tick one beat earlier, which no result can show, because a tick that arrives a
few beats early only expires words and entries a full window old. The tick is
lost when the beat that carries it waits with nothing behind it. In
``test=time`` the beat accepted at 32,768 is now the third of three beats with
all their keys in one bank, so it waits for credits in that position, and the
pairs over two stamp windows read live without the tick.

The BIST mutant restarts a bank's controller in the cycle after its last read,
which clears its fail bits as the sequencer captures them. The earlier fault
runs placed faults only in banks 2 and 3. ``test=mbist`` now also runs with
stuck bits in two complementary sets of the 24 macros (``c35a69`` and
``3ca596`` as fail-bit masks), so every fail bit must be set once and clear
once.

The divider mutant holds the divider during a configuration reset alone. The
old run caught it only through the random start of ``test=power_on``. The
monitor now keeps the phase of ``s_axil_aclken`` and checks it when
``s_axil_aclken`` resumes after a configuration reset that did not overlap a
core reset. The reset in each cycle of an access in ``test=resets`` meets both
phases.

Each new check was seen to fail on its mutant before the second run, on the
first run's mutated netlist (``+signoff_mutant=94``, ``18`` and ``101``).

3.3 Survivors
-------------

The four mutants that survive cannot be caught by a short test at the ports,
for the reasons in the table below.

==================================================  ==================================================
Mutant                                              Reason
==================================================  ==================================================
``hfe_sram_128x64`` (bank 1, row 0): BIST read      The extra reads fall only in the first March
enable stuck at 1 in the macro input mux            element, which only writes. The controller compares
                                                    read data only in the cycle after one of its own
                                                    reads, which replaces what an extra read left at
                                                    the macro output. After a run or an abort the
                                                    datapath uses read data only in the cycle after a
                                                    key's own read.
``hfe_axil_slave``: ``top_index[2]`` stuck at 0 in  Equivalent. Clearing bit 2 of a 6-bit index never
``top_index <= 6'h0F``                              moves it across 15, so the decode is the same for
                                                    all 64 indexes. The proof did not end within its
                                                    time on the whole top. The boundary offsets 0x03C,
                                                    0x040, 0x04C and 0x050 are read in ``test=config``.
``hfe_bank_regs`` (bank 3): bit 30 of the           Shows only after 2\ :sup:`30` admitted keys in one
``ADMITTED`` adder stuck at 0                       bank since a core reset, about 0.95 s of operation
                                                    at 1.125 GHz. The counter cannot be preset.
``hfe_reg_bridge``: ``issue`` inverted as the load  ``request_local`` changes only when the AXI4-Lite
condition of ``access_local``                       slave starts an access, which is after the response
                                                    of the access before. Loaded in the cycles after the
                                                    issue, the register holds the same value when the
                                                    response stage reads it three cycles later.
==================================================  ==================================================

4. Coverage
===========

The coverage check was run at both levels with the eleven runs. The table below
gives the figures before and after the tests of this section, both with the
tests of section 3.2 in place. The bank level was not measured before them.

=========  ============================  ============================
Level      Before                        After
=========  ============================  ============================
hfe_top    lines 917 of 920 (99.7%)      lines 920 of 920 (100%)
           branches 404 of 415 (97.3%)   branches 415 of 415 (100%)
hfe_bank   not measured                  lines 313 of 313 (100%)
                                         branches 126 of 126 (100%)
=========  ============================  ============================

The eleven branches missed before were in two modules. In ``hfe_tap`` no scan
had passed through Exit2-DR, Pause-IR or Exit2-IR, nor gone from Capture-IR
straight to Exit1-IR. ``test=mbist`` now loads ``BYPASS`` by a scan with two
pauses, updates the instruction from Capture-IR through Exit1-IR (which must
select ``IDCODE``), and shifts ``IDCODE`` out in two halves around Pause-DR.
In ``hfe_axil_slave`` the master had never held ``s_axil_bready`` low against a
write response. ``test=config`` now holds ``s_axil_bready`` and
``s_axil_rready`` low for one to four transfer edges after a top and a bank
register response. Nothing is left uncovered, and no exclusion is used.

5. Gate-level simulation
========================

``signoff run signoff/hfe_bank.toml --only gatesim`` simulates every run with
the synthesized bank netlist (``build/hfe_bank/synth.v``) in all four banks,
from three random starts and from all ones, and then the same on the final
netlist.

.. code-block:: text

   FAIL  gatesim      10 of 12 items passed, 226 s
   error final/build: files.odb: there is no file build/hfe_bank/final.odb
   fail synth/test=mbist: fails from seed1, seed2, seed3, ones: BENCH FAIL, after:
   CHECK FAIL cycle 8185 C 656: MBIST_STATUS with a stuck bit in bank 2 row 1 reads 0000001

The ``test=mbist`` failure was in the bench. The macro model put its stuck bit
into the macro whose path matched the RTL name
``hfe_tb.dut.u_bank2.u_row1_sram.u_macro``, but the flattened netlist names it
``u_bank2.\u_u_row1_sram.u_macro``, so no fault was injected and the run read
clean. The model now names each macro by its bank and its wrapper
(``u_bank2.row1_sram``, or ``reorder_sram3`` at the top), found in the path
whatever the netlist's escaping, flattening and prefixes.

=================================  ======================  ======================
Item                               Before                  After
=================================  ======================  ======================
synth, 10 runs other than mbist    pass from every start   pass from every start
synth, ``test=mbist``              fail from every start   pass from every start
final netlist                      no netlist              no netlist
=================================  ======================  ======================

On the synthesized netlist all 44 simulations pass (312 s of simulation), so
no design-side cause, such as an unreset register that an output reads, was
seen from these four starts. The final netlist item fails because the bank has
not reached its final database, so ``gatesim`` is not passed.

At the top, ``signoff run signoff/hfe_top.toml --only gatesim`` (with a bank
timing view at the typical corner written from the placed bank, which the
synthesis step needs) passed 11 of its 12 items: every run on the top's
synthesized netlist, with the banks as RTL, from all four starts. The final
netlist item fails because the top has no final database yet.

6. Not run
==========

The gate-level runs on the final netlists of both levels were not run,
because neither exists for this RTL. Mutants were run at the top only,
as CI does. The 24-bit wrap of the cycle counter (16.7 M cycles) is not
simulated.
