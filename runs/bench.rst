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

The bench figures moved when the ``res_ready`` limit was raised from four
results per lane to five and ``REQ_QUEUE_DEPTH`` set to 11. One tag and time
per request left them unchanged. Section 7 gives them for ``res_ready``
decided from registers.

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

7. res_ready from registers
===========================

7.1 Cause
---------

In the revised floorplan the lane merge stands in the east strip, about
400 um along the bands from the pins of the west banks (``u_bank0`` and
``u_bank2``). ``res_ready`` was registered, but its next value was decided in
the same cycle from the banks' ``res_valid`` and ``res_lane`` pins: each lane
counted the results arriving for it and compared its fill with five less that
count. A path from a west bank's output pin therefore crossed the band and
that logic into the ``res_ready`` register in one cycle. On the routed top of
the first floorplan the worst setup path at SS was already of this kind
(``u_bank2/res_valid`` to ``u_lane_merge.res_ready``, -218.1 ps, in
``signoff/pending``).

7.2 Fix
-------

``res_ready`` is now decided from registers alone: each lane's queue count,
its captured results and ``res_ready`` itself. In a cycle with ``res_ready``
high, every lane is counted to receive one result from each of the four
banks. A lane's fill (queue plus captured results, less the result it writes
into its macro) must be at most the limit less four while ``res_ready`` is
high, and at most the limit while it is low. A lane that holds at most the
limit after an edge then holds at most the limit plus three after the next,
and its queue at most the limit plus two after its next write, so the limit
is the lane queue depth less two. The capture registers keep their
clock-gate enable from ``res_valid`` and ``res_ready`` beside the bank pins,
and the result path keeps its cycles, so the latency is unchanged. In Yosys,
the fan-out cone of the lane merge's ``res_valid`` and ``res_lane`` inputs,
stopped at flip-flops, reaches the D input of ``res_ready`` in the old lane
merge and only the lane capture registers in the new one.

At the old eight entries the rule costs 0.27 keys per cycle, because
``res_ready`` falls whenever a lane holds more than two results after its
write. The lane queues therefore hold twelve entries (limit 10), which cost
4 lanes x 4 entries x 71 bits = 1,136 flip-flops, plus 16 of read select and
4 of write pointer, 1,156 in all. Sixteen entries gain nothing in the
queueing model. The queue positions wrap at twelve, and the four write ports
are still shared by entries four apart, since twelve is a multiple of four.

An assertion in the lane merge checks after every edge, once a core reset has
been seen, that no lane queue holds more than twelve results, beyond which a
captured result would overwrite one not yet written to its macro. The bench
already fails when a result is missing or wrong at the output. Under uniform
keys no lane comes near the limit, so ``test=backpressure`` now sends runs of
beats that put banks 0 and 1 behind the others and then move every lane to
the next bank each eleven beats. Several banks then return one lane
together, a lane reaches nine results and ``res_ready`` is low in 6 cycles
(8 in the queueing model). These counts come from a copy of the RTL under
``build/`` that prints them.

7.3 Results
-----------

The table below gives the figures before and after the change. The middle
column is a copy of the new RTL under ``build/`` with eight entries and a
limit of 6. Bench runs used ``-j 3`` and synthesis ``HFE_THREADS=3``.

==========================================  ================  ================  ================
Figure                                      Before            Eight entries     After
==========================================  ================  ================  ================
``keys_per_cycle`` (``test=workload``)      3.583             3.308             3.565
``test=workload``, mean of seeds 1 to 8     3.572             not run           3.576
``peak_keys_per_cycle`` (``test=peak``)     4.000             4.000             4.000
``conflict_free_latency_cycles``            17                17                17
Queueing model, depth 11                    3.571             3.311             3.577
Lane queue flip-flops (RTL)                 2,272             2,272             3,408
Top cells (logic), ``make top-synth``       32,683 (29,585)   not run           34,351 (31,261)
Top flip-flops                              7,713             not run           8,869
Mutants caught, all                         28 of 30          not run           28 of 30
Mutants caught, control                     18 of 20          not run           18 of 20
Lines and branches covered, top             100%, 100%        not run           100%, 100%
Lines and branches covered, bank            100%, 100%        not run           100%, 100%
==========================================  ================  ================  ================

The "before" synthesis ran on a copy under ``build/`` with the parent
commit's lane merge, and gives the cells and flip-flops of the fifth top chain
(Top clock tree and routing, section 13). The flip-flops rose by exactly the
1,156 above, the cells by 1,668 and the clock gates from 59 to 75, one for
each new entry.

.. code-block:: text

   PASS  bench        14 of 14 items passed, 51 s
   figures: bench_keys_per_cycle=3.565 bench_peak_keys_per_cycle=4 bench_conflict_free_latency_cycles=17
   PASS  mutants      2 of 2 items passed, 676 s
   all 93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent)
   control 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)
   PASS  coverage     3 of 3 items passed, 64 s
   lines 100 % (at least 90), 929 of 929 covered
   branches 100 % (at least 90), 424 of 424 covered

The survivors are the four of section 3.3. ``make bench-bank`` passed its 14
items, and the bank's coverage read 313 of 313 lines and 126 of 126 branches.

The workload run's figure fell by 0.018 keys per cycle, which is the spread of
one 20,000-beat run. The bench draws ready and valid decisions every cycle,
so any change in timing gives another key stream. Over eight seeds the new
RTL is 0.004 faster, and the queueing model, which runs one stream for both
rules, gives 3.577 against 3.571. ``res_ready`` was low in 57 cycles of the
old workload run and in none of the new one. The figures of each seed are
given below.

=====  ======  ======
Seed   Before  After
=====  ======  ======
1      3.583   3.565
2      3.561   3.568
3      3.558   3.560
4      3.581   3.591
5      3.552   3.566
6      3.563   3.573
7      3.589   3.589
8      3.587   3.598
=====  ======  ======

7.4 Checks seen to fail
-----------------------

The assertion was seen to fail on a copy under ``build/`` with four-entry lane
queues and the limit left at 10. Seven of the eleven runs stopped on it, the
workload run first:

.. code-block:: text

   [526000] %Error: hfe_lane_merge.sv:205: Assertion failed in hfe_tb.dut.u_lane_merge.g_lane[1]: 'assert' failed.

Copies with a limit one too high (11), with a rule that ignores the arrivals,
and with a limit of 14 all passed on twelve entries, since no run takes a
lane above nine results. The bench therefore does not reach the bound, and the
rule rests on its derivation and on the models. The queueing model's overflow
check, which now counts the queue without the capture registers as the RTL
holds it, failed on four entries with a limit of 10 and passed with a limit of
2. The messages model's failures are given in Harlanbrook-HFE models,
section 6.

The burst phase of ``test=backpressure`` changed that run's random stream,
and mutant 94 (``skid_valid`` stuck at 0 in the load of ``hash_ticks``, so a
beat waiting in the last hash stage takes the ticks of the item behind it)
survived the first mutants run (control 17 of 20). It had been caught only by
the old stream's timing. In ``test=time`` the stamp tick at 32768 now rides the fourth of four
beats into one bank, so it waits in the last hash stage behind the beat in
the skid. On a copy with that mutant written into ``hfe_hash.sv`` the pair
from 1200 to 66736 reads age 0 in place of 65535, and the second mutants run
caught it in ``test=time``.

7.5 Not run
-----------

The top was not placed or routed with this RTL, so the setup gain at the
``res_ready`` register is not measured. ``signoff run --only size`` could not
run, because this build has no bank Liberty. The gate-level runs were not
made. The new rule and lane queue depth have not been through a design
review.

8. Survivors and counter wraps
==============================

8.1 Survivors
-------------

The mutants check at ``hfe_top`` drew the four survivors of section 3.3 again,
under the numbers below. No run of the signoff bench can catch them. Two were
proved equivalent with Yosys and SymbiYosys, one is caught by the preset run
of section 8.2, which the check cannot count, and one rests on an argument.

======================================================  ========================  ======================================
Mutant                                                  Status                    Evidence
======================================================  ========================  ======================================
6, ``hfe_sram_128x64`` (``u_bank1.u_row0_sram``): BIST  survives, equivalent at   argument below, not proved
read enable stuck at 1 in the macro input mux           the ports
17, ``hfe_axil_slave``: ``top_index[2]`` stuck at 0 in  proved equivalent         Yosys, 285 of 285 ``$equiv`` cells
``top_index <= 6'h0F``                                                            proven
90, ``hfe_bank_regs`` (``u_bank3``): bit 30 of the      caught by ``test=wrap``   ``ADMITTED`` of bank 3 reads
``ADMITTED`` adder stuck at 0                           in the preset run only    ``0000000a``, expected ``4000000a``
91, ``hfe_reg_bridge``: ``issue`` inverted as the load  proved equivalent         SymbiYosys (``abc pdr``), property
condition of ``access_local``                                                     proved in 14.1 s
======================================================  ========================  ======================================

Mutant 17 was proved on ``hfe_axil_slave`` alone, against a copy under
``build/`` in which bit 2 of ``top_index`` is cleared in that compare. Both
were read with ``read_slang`` and the clock gate cell as a black box, then
``equiv_make``, ``equiv_simple -seq 4`` and ``equiv_status -assert`` proved
every output and register of the slave equal. The slave has one instance, so
the top is unchanged. The same script with bit 4 cleared in place of bit 2
failed on ``target[1:0]``, so the proof does see the decode.

.. code-block:: text

   Found 285 $equiv cells in equiv:
     Of those cells 285 are proven and 0 are unproven.
     Equivalence successfully proven!

Mutant 91 was proved on the configuration path of ``hfe_top``: the reset
generator, the divider, the clock mux with ``test_mode`` at either constant,
the AXI4-Lite slave and two bridges, the RTL's and the mutated one, with the
RTL's bridge answering the slave. Both resets, the BIST inputs, every
AXI4-Lite input and all read data are free in every cycle, the registers
start at zero, and an assertion compares every output of the two bridges in
every step. ``abc pdr`` proved it in 14.1 s. With ``access_local`` held at 0
in the second bridge in place of the mutant, the same proof failed at step 39
on a read of a core register, so the harness reaches the path that the
register selects. The reason is that ``request_local`` changes only when the
slave executes a transfer, and the slave waits for the bridge's response
between two transfers, so it holds from the issue until the response stage
reads ``access_local``.

Mutant 6 only adds macro reads while ``bist_select`` is high and the
controller's read enable is low, which is the first March element (up, w0).
The controller compares read data in the cycle after its own reads, and the
first read of the next element replaces the macro output before that. The
datapath is held through the run, and its registers that take read data
load in every cycle. So after the run no register holds a value that the
extra reads made. A proof would need the bank and its five macro models
through a run of 768 cycles, and was not tried.

8.2 Preset run
--------------

The cycle counter ``C`` wraps after 16.7 M cycles and ``ADMITTED`` reaches
bit 30 after 2\ :sup:`30` admissions, and no port loads either. ``make
bench-preset`` builds ``hfe_preset_tb``, which holds the top-level testbench
and, when ``test=wrap`` asks, adds the requested amounts to
``u_tick_generator.cycle_count`` and to every bank's ``u_regs.keys`` and
``u_regs.admitted``. The deposit is made between two clock edges while the
block is idle, right after a core reset, and the testbench adds the same
amounts to its ``C`` and its model. Signoff's bench may not reach inside the
design, and its mutants check runs a flattened netlist in which these
registers have no names, so this run cannot be an extra bench of the signoff
configuration. It is its own make target in CI, built with Verilator and with
cell models written from the kit's Liberty by ``scripts/cell_models.py``.

``test=wrap`` sets the epoch shift to 16, so that the epoch wraps with ``C``,
and presets ``C`` to 2\ :sup:`24` - 32,800, ``KEYS`` to 2\ :sup:`32` - 10 and
``ADMITTED`` to 2\ :sup:`30` - 8 in every bank. The cases are listed below,
with ``W`` for 2\ :sup:`24`.

==============================================  ============================  ======================
Case                                            Accepted at                   Result
==============================================  ============================  ======================
stamp written after the tick before the wrap    W - 32,758, W + 32,783        age 0xFFFF
gap of 32,767 cycles over the wrap              W - 20,000, W + 12,767        age 32,767
gap of 20 cycles over the wrap                  W - 10, W + 10                age 20
key in the cycle of the wrap                    W - 1, W                      age 1
epoch 255 to 256                                ten beats at W - 100,         count 21
                                                one at W + 100
statistics, every bank                          three beats from W - 32,700   ``KEYS`` over 2\ :sup:`32`,
                                                                              ``ADMITTED`` over 2\ :sup:`30`
==============================================  ============================  ======================

Every beat is also checked against the model, and the counters are read
over AXI4-Lite at the end. The run takes 65,922 cycles:

.. code-block:: text

   bank 0: KEYS 00000036, ADMITTED 40000035 after the wrap
   bank 1: KEYS 00000002, ADMITTED 40000003 after the wrap
   bank 2: KEYS 00000012, ADMITTED 40000011 after the wrap
   bank 3: KEYS 0000000a, ADMITTED 4000000a after the wrap
   BENCH PASS

8.3 Seen to fail
----------------

The preset run was built against three copies of the RTL under ``build/``,
each with one fault. All three failed, and the RTL passed.

=============================================  ==================================================
Copy                                           First failure
=============================================  ==================================================
bit 30 of the ``ADMITTED`` adder stuck at 0,   register 4024 reads ``0000000a``, expected
in ``u_bank3`` only (mutant 90)                ``4000000a``
no tick of either kind when ``C`` wraps to 0   stamp written after the tick before the wrap:
                                               expected age 65535, got age 5
bit 23 of ``C`` never set                      key in the cycle of the wrap: expected count 3,
                                               got count 1, and 11 more
=============================================  ==================================================

The second copy gives the case of the specification's model findings, a
stamp read as live 65,541 cycles later.

8.4 Results
-----------

The checks below ran with two cores (``SIGNOFF_CORES=2``). The top's mutants
run before the change was made on the parent commit, and the bank's on a
clean copy of it with one core. The signoff bench is unchanged apart from
``test=time``, whose schedule is now handed over by a helper that
``test=wrap`` shares, so the counts are the same.

================================  ==============================  ==============================
Check                             Before                          After
================================  ==============================  ==============================
mutants, ``hfe_top``, all         28 of 30 (1 proved equivalent)  28 of 30 (1 proved equivalent)
mutants, ``hfe_top``, control     18 of 20 (0 proved equivalent)  18 of 20 (0 proved equivalent)
mutants, ``hfe_bank``, all        27 of 30 (0 proved equivalent)  27 of 30 (0 proved equivalent)
mutants, ``hfe_bank``, control    17 of 20 (0 proved equivalent)  17 of 20 (0 proved equivalent)
bench, ``hfe_top``                not run                         14 of 14 items
bench, ``hfe_bank``               not run                         14 of 14 items
coverage, ``hfe_top``             not run                         lines 943 of 943, branches
                                                                  422 of 422
coverage, ``hfe_bank``            not run                         lines 327 of 327, branches
                                                                  124 of 124
``make bench-preset``             no such run                     pass, 98 s
================================  ==============================  ==============================

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1016 s
   all 93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent)
   control 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)
   PASS  bench        14 of 14 items passed, 70 s
   figures: bench_keys_per_cycle=3.565 bench_peak_keys_per_cycle=4 bench_conflict_free_latency_cycles=17

The preset run adds 98 s to CI with two cores: 6 s for the cell models, about
80 s for the Verilator build and 9 s for the 65,922 cycles of the run.

The bank's own mutants check draws other mutants than the top's, and six of
them survive in both runs. They were judged by reading the RTL and were
neither proved nor tested further.

====================================================  ==============================================
Mutant (``hfe_bank`` draw)                            Reading
====================================================  ==============================================
4 and 19: clock inverted at the gate of queue entry   the register loads half a cycle early, which
6, and of the threshold of feature 6                  only a read in the cycle of the load could show
14: BIST write enable stuck at 1 (row 3)              adds writes of zeros to words that already
                                                      hold zeros in the last March element
90: ``count == 7'd127`` stuck at 0 in the logic of    the controller runs on after done until the
``running``                                           run request falls, before any key arrives
104: ``reg_rvalid`` stuck at 0                        the top leaves ``reg_rvalid`` open, so only a
                                                      bench of the bank alone could see it
105: functional read enable stuck at 1 (row 2)        adds reads whose data no key uses
====================================================  ==============================================

8.5 Not run or open
-------------------

Signoff's counts did not move: mutant 90 stays a survivor of every mutants
check, because the preset run cannot be one of its benches, and mutant 6
stays a survivor with no proof. The proofs of mutants 17 and 91 and the runs
on the faulty copies were made once from scripts under ``build/`` and are
not part of CI. The preset run is not simulated on netlists. ``FORWARDS`` and the top's counters were not
preset, because the model counts forwards exactly only for spaced beats. The
epoch expiry window at shift 16 (2\ :sup:`22` cycles) is not crossed at the
wrap, which would take 8.4 M cycles.

9. Response valids in a reset of both domains
=============================================

9.1 Cause and fix
-----------------

While ``rst_n`` and ``cfg_rst_n`` are both asserted, the reset generator holds
the divider, so ``cfg_clk`` has no edge. The slave cleared
``s_axil_bvalid`` and ``s_axil_rvalid`` only by its synchronous reset on
``cfg_clk``, so a pending response, or a power-up value, stayed on the port
until the divider restarted. The AXI protocol requires both low during reset.
The slave now gates both valids with ``response_enable``, a core-clock
register loaded with the inverse of the configuration domain's reset. It
falls four core cycles after ``cfg_rst_n`` falls and rises only after the
slave has seen its reset on a ``cfg_clk`` edge.

9.2 Test
--------

``test=resets`` gained four cases at its start. Each posts a write to
``LANE_SALT_LO[0]`` (0x020) or a read of ``ID`` (0x000) with the ready held
low, waits until the master sees the valid at a transfer edge, and then
asserts both resets for 20 core cycles, together or with ``cfg_rst_n`` two
cycles after ``rst_n``. The valid is counted in every cycle from seven cycles
after ``cfg_rst_n`` fell to the release. The bench was built with Verilator
from the working copy of the testbench, once against the RTL before the
repair and once after it. The table below gives the lines that each case
printed.

===========================  =========  ==============  ==============
Case                         Cycles     Before repair   After repair
===========================  =========  ==============  ==============
write, both pins together    13         13 high         0 high
read, both pins together     13         13 high         0 high
write, ``cfg_rst_n`` 2 late  11         11 high         0 high
read, ``cfg_rst_n`` 2 late   11         11 high         0 high
===========================  =========  ==============  ==============

Before the repair ``test=resets`` ended with 4 checks failed and BENCH FAIL,
and no other check of the test failed. After it the test passes with seed 1
and seed 2, and so do ``test=power_on`` and ``test=config``. The signoff bench
(``make bench-top``) then passed 14 of 14 items with 3.565 keys per cycle.
In a trial build the valids fell in the fourth cycle after the pins with both
together and in the sixth with ``cfg_rst_n`` late.

9.3 Output assertion
--------------------

The constraints give the paths from ``cfg_clk`` to the AXI4-Lite outputs two
core cycles (integration notes, section 2.2). An assertion in ``hfe_top``
checks that no output of the slave changes at a ``clk`` edge that starts a
cycle with ``s_axil_aclken`` high. On a copy of the RTL whose
``s_axil_aclken`` was computed from the inverted phase, ``test=config``
stopped at 26 ns on that assertion (``hfe_top.sv:219``).

9.4 Layout runs and not run
---------------------------

Ring 15's whole sign-off runs took the repaired RTL through ``bench``,
``coverage`` (100% of lines and branches), ``mutants`` (28 of 30 and 18 of
20, the same four survivors, numbers 6, 17, 90 and 91) and ``gatesim`` (22
of 22), and the project's four-state reset simulation of the top's final
netlist passed in its four orders with ``s_axil_bvalid`` and
``s_axil_rvalid`` among the control outputs (runs/top_routing.rst section
19). The equivalence proof of mutant 17 (section 8.1) was made on the slave
before the change to its response valids and was not run again.
