.. ===========================================================================
.. design_review.rst : review findings and their covering tests
.. ===========================================================================

==============================
Harlanbrook-HFE design review
==============================

1. Scope
========

The plan was reviewed from the requirements and the plan alone, in ordinary
operation, at limits, errors and mode changes, and against the budgets. Each
finding below was shown with a concrete case. The table gives the failing case,
its severity, the fix taken or the reason for none, and the test or run that
covers it. Test names are bench runs (``test=NAME``) of the top-level
testbench. Later findings, including those against the architecture changes
made in the specification, follow in section 3.

2. Findings on the plan
=======================

The findings of the first review of the plan are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - #
     - Severity
     - Failing case
     - Fix
     - Covering test or run
   * - R1
     - high
     - A two-cycle credit loop was assumed. The dispatch, request register,
       queue write, dequeue and registered credit make three cycles, which
       gives 3.39 keys per cycle at a queue depth of 8 and 3.53 at 10.
     - The queueing model follows the RTL's three-cycle loop cycle for cycle,
       and ``REQ_QUEUE_DEPTH`` is chosen from it.
     - Queueing model per depth (runs, queue model record); ``test=workload``
       prints ``keys_per_cycle``.
   * - R2
     - medium-high
     - Four-entry lane queues overflow in bursts of four results for one lane
       and block the banks, capping the rate near 3.6.
     - Lane queues hold eight entries, and ``res_ready`` admits four results
       per lane.
     - Queueing model with four and eight entries; ``test=workload``.
   * - R3
     - high
     - Full-width multiply-shift row hashes map to about 48,800 cells a bank,
       twice its planned size.
     - Row hashes on a 16-bit fold with a constant multiply, row index from a
       24-bit slice times a 24-bit size.
     - First synthesis of ``hfe_bank`` (runs), held by the ``cells`` ceiling.
   * - R4
     - high
     - The configuration reset was released on the same core edge as the
       first ``cfg_clk`` edge, so a zero-delay simulation left the AXI4-Lite
       outputs unknown.
     - Divider held at 0 during power-on, configuration reset stretched four
       core cycles after the divider restarts, core-to-configuration
       transfers launched after a ``cfg_clk`` edge and held two cycles.
     - Four-state reset simulation; ``test=power_on`` with ``cfg_rst_n``
       released 0 to 3 cycles before ``rst_n``.
   * - R5
     - high
     - The TAP and BIST controllers had no reset and no interlock, so BIST
       could own the macros at power-on, and a run in mid-traffic overwrote
       words that keys in flight read.
     - A core reset returns the TAP to Test-Logic-Reset and BIST to idle. A
       run holds the core domain as a reset does. A core reset aborts a run.
     - ``test=mbist`` (run during traffic, core reset in mid-run); four-state
       reset simulation.
   * - R6
     - medium
     - The 8-bit word epoch aliases after 256 epochs, and an epoch shift above
       16 wraps short at each timestamp wrap.
     - Expiry flags in flip-flops with in-order window ticks (specification
       section 2.7) in place of a scrub. ``epoch_shift`` limited to 7 to 16.
     - ``test=time``: pauses of 256 and 260 epochs at ``epoch_shift`` 7, the
       8-bit epoch wrap.
   * - R7
     - medium
     - The 16-bit age wrapped every 65,536 cycles and the timestamp table was
       not cleared, so first accesses gave random ages.
     - Expiry flags on every entry, cleared by a core reset. Age 0xFFFF at
       32,768 cycles or more and for a never-seen entry.
     - ``test=time``: gaps of 32,767, 32,768, 40,000 and 65,536 cycles;
       ``test=hazards``: first access after power-on and after a core reset.
   * - R8
     - medium
     - The timestamp table had the same-edge read and write hazard with no
       forwarding, so a key in consecutive cycles read an age from before its
       previous access.
     - One-cycle forward by word and slot, slot-only write through
       ``wmask_in``.
     - ``test=hazards``: one key in consecutive positions of a bank (age 1).
   * - R9
     - medium
     - An oversampled TAP at TCK = clk/8 left about 0.8 ns for the TDO round
       trip.
     - TCK at most clk/16, TDO latency stated in core cycles (specification
       section 9).
     - ``test=mbist`` with a TAP driver at clk/16 on RTL and netlists.
   * - R10
     - medium
     - ``s_axil_aclken`` has about 150 ps after its 710 ps budget, which an RVT
       register and port buffer miss. An RVT bank tree does not fit 250 ps.
     - A dedicated flip-flop at the pin, computed one cycle early. Low-Vt
       flops and clock buffers where needed, bank tree share 300 ps.
     - Placed timing at SS on ``s_axil_aclken`` (runs); insertion and skew
       script at each level.
   * - R11
     - low
     - A result-changing register written during traffic reaches each bank at
       a cycle unrelated to beat order.
     - Such registers are written only while ``STATUS.idle`` is 1, and the
       interface specification states the outcome of any other write as free.
     - ``test=config``: threshold written while idle, next beat checked.

3. Later findings
=================

The cases below came from a second reading of the plan against the
requirements. Each held for the plan, and each is answered by the
specification's expiry flags, in-order ticks and reset rules.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - #
     - Severity
     - Failing case
     - Fix
     - Covering test or run
   * - R12
     - high
     - A scrub that used the current time could visit a word after a key had
       been accepted but before its read-modify-write, clearing a count that
       the key should have kept. A scrub that used request time stopped while
       the bank was idle, so the epoch difference wrapped to 0 after 32,768
       idle cycles.
     - No scrub. Window ticks are generated at the input in cycle order and
       travel with the keys, so the flags follow request order and keep
       advancing while idle.
     - ``test=time`` (pauses over 256 epochs, dispatcher stalled over a
       stamp tick); ``test=backpressure`` (output stalled 4,000 cycles across
       an epoch tick with keys queued).
   * - R13
     - high
     - With one key per cycle in every bank no idle slot exists, so forced
       scrub slots lose one slot in 64 at ``epoch_shift`` 7, raise the latency
       past 20 cycles and cut the peak rate to 3.94.
     - Flags updated in parallel in flip-flops, with no macro port and no
       queue entry, counted in the bank's cells.
     - ``test=peak``: 9,200 conflict-free beats past the epoch tick at
       ``C`` = 8192, 4.0 keys per cycle, latency 17, no dispatch stall.
   * - R14
     - medium
     - A new ``epoch_shift`` written while idle reinterprets every stored
       epoch, so a count decays or survives depending on scrub timing.
       ``cfg_rst_n`` alone did the same by restoring the default.
     - The active shift and the row seeds load only when a core reset or BIST
       run ends, and a core reset clears every flag.
     - ``test=config``: write while idle, ``ACTIVE_EPOCH_SHIFT`` unchanged until
       a core reset; ``test=resets``: ``cfg_rst_n`` alone during traffic.
   * - R15
     - medium
     - A core reset during a bank register read dropped the request in the
       bank, and the AXI4-Lite slave waited for a reply that never came.
     - Both ends of the ``reg_`` port are reset only by the configuration
       reset, and the bank answers every access in two cycles in every state.
     - ``test=resets``: AXI4-Lite accesses across a core reset and resets at
       14 offsets of an access between the clocks; ``test=mbist``: a bank
       register read during a BIST run.
   * - R16
     - medium
     - A 16-bit entry with an expired bit left a 15-bit stamp, which cannot
       give the defined age for gaps between 16,384 and 65,535 cycles.
     - The entry holds a 16-bit stamp and the flags live in flip-flops. Age
       is exact below 32,768 cycles and 0xFFFF from there on, in the RTL and
       the reference model alike.
     - ``test=time``: gaps of 20,000, 32,767, 32,768 and 40,000 cycles.
   * - R17
     - medium
     - The tick rule named only non-zero multiples of the window, which loses
       the tick when the 24-bit ``C`` wraps to 0, so a stamp 65,536 to 98,303
       cycles old could read as live.
     - The specification now issues a tick whenever ``C`` reaches a multiple
       by counting, the wrap included, as the RTL already did.
     - ``test=wrap``, with ``C`` loaded 32,800 cycles before the wrap by a
       testbench deposit: a stamp written 10 cycles after the tick before the
       wrap reads 0xFFFF 65,541 cycles later (5 without the tick at the wrap),
       and gaps of 1, 20 and 32,767 cycles across the wrap read exact.
   * - R18
     - medium
     - ``res_ready`` high only at four results per lane, ignoring the write
       each lane makes in every cycle, stopped the rate at 3.52 keys per
       cycle at every queue depth.
     - The limit is five results per lane, which still fits four arrivals in
       eight entries. ``REQ_QUEUE_DEPTH`` 11.
     - Queueing model table; ``test=workload`` (3.586 keys per cycle).
   * - R19
     - high
     - One dispatcher flip-flop per bit drove the time and tag pins of all
       four slots of every bank. For a lower bank the net crossed the upper
       bank, where no repeater can stand, and then spread along the bank's
       edge: placed timing missed by 166 ps.
     - The bank takes one tag and one time per request, and each bank's
       copy of the request data is a register of its own behind a clock
       gate that opens only when the beat sends that bank a key.
     - Top placement on the placed bank's views (runs/top_placement.rst).
   * - R20
     - medium
     - Scan stitching removed the tie on a ``scan_out`` port only where it
       drove the port directly. Where synthesis had put a buffer between
       them, the written netlist drove the port twice.
     - Stitching removes every cell back to the tie.
     - Scan shift simulation of the bank's netlist (``make check-scan-bank``).
   * - R21
     - high
     - The north band was sized for the plan's 15,000 top cells; the top
       places 37,772. In the 24 um band the global router asks M2 alone for
       101% of its capacity, and horizontal demand over capacity reaches 2.5
       in the band's middle.
     - The band is 60 um (die 393.282 x 262.170 um at 1.5:1), with a soft
       placement blockage over its first 4 um above the bank array, where
       the bank nets turn into the band. Hold repair no longer adds cells
       that sign-off does not ask for. The register read data, which the
       taller band lengthened, is registered beside the banks (R25).
     - Single global routes of placed databases (runs/top_routing.rst
       sections 7 and 8); the committed flow's global route, no overflow
       (section 9).
   * - R22
     - high
     - With M7 as its top layer, the global router takes every M7 gcell over
       a bank as full, so the plan's route for the lower banks' nets, north
       over the upper banks on M7, does not exist for it, and those nets run
       over the banks on M5 as overflow.
     - M8 is in the global router's layer range at no capacity, and
       detailed routing is held to M7 (the top's ``TOP_GR_CEILING_LAYER``).
       In trials this opened M7 over the banks (M7 usable resource from
       663,783 to 1,073,040 gcell tracks, M8 unused).
     - Gcell capacity and usage read from the database after global routing
       (runs/top_routing.rst section 7.2).
   * - R23
     - high
     - The bank's grid of M1 rails and M5 straps every 5.4 um dropped 2.63%
       (VDD) and 2.52% (VSS) at the workload's power in the bank's whole
       sign-off run, against its 0.6% share, at the timestamp macro's clock
       buffer.
     - M2 rails beside the M1 rails and M5 straps every 2.7 um: the bank's
       own IR check on the final database with that grid read 0.549% against
       0.75% at 1.25 times power (3.291% before). The plan's bank grid gains
       the M2 rails.
     - The bank's whole sign-off run on the new grid: 0.44% (VDD) and 0.47%
       (VSS) against 0.6% (runs/bank_routing.rst section 8).
   * - R24
     - high
     - Each bank's ``req_dequeue`` arrives about 440 ps after the bank's
       clock pin and selected the credit check, whose outcome enabled the
       input slice, cross builder and hash unit (clock-gate enables over
       about 600 registers) and the four request-copy gates. After the top's
       clock tree at SS, ``u_bank2/req_dequeue`` missed the input slice's
       skid gate enable by 218 ps and the request gates by 126 ps, with about
       750 ps of top logic and wire against the 40% of the period that the
       bank's output budget leaves.
     - The upstream stages advance on a registered enable. A beat that has to
       wait moves to a one-entry skid of its bank selects, while its data
       stays in the request copies, which now load when a beat reaches the
       head whether or not it leaves, and its ticks are sent at that point.
       ``req_dequeue`` reaches only the credits, tags, request valids and the
       skid flag. Queue depth, latency and the bank are unchanged.
     - ``test=workload`` (3.583 keys per cycle), ``test=peak`` (4.0, latency
       17, no dispatch stall), ``test=time`` and ``test=backpressure`` (ticks
       of waiting beats); queueing model with the skid. Timing of the top is
       to be checked at its next placement and clock tree.
   * - R25
     - high
     - A lower bank's registered ``reg_rdata`` crossed about 250 um to the
       bridge through the read-bank select into the response register in one
       cycle, which missed by 189 ps at placement with a 48 um north band.
     - Each bank's read data is registered in the top before an OR of the
       four (a bank drives 0 outside a read's answer), and the response
       registers load two cycles later, keeping the ``cfg_clk`` phase rule.
       A bank access takes one ``cfg_clk`` cycle longer.
     - ``test=resets`` (accesses across each reset at 14 offsets),
       ``test=config`` and every register check of the bench. Placement of
       the top is to be repeated.
   * - R26
     - medium
     - The top's clock trunk was one net from the trunk buffer at the port,
       near the die's north-east corner, to the four bank drivers, the
       register tree's root and the divider's branch, 285 um long to the
       west banks' drivers. It read 389 ps of slew at those drivers on
       placement estimates and 694 ps on global routes, against a limit of
       320 ps.
     - Trunk repeaters of the trunk buffer's size at most 80 um apart
       (specification, section 7.2).
     - ``make top-global_route`` (the top's routing record, section 10): the
       bank clock pins read 279.8 to 287.2 ps after the clock stages, and no
       trunk pin is among the global route's slew misses.
   * - R27
     - high
     - A lower bank's output reached the band through the row channel on M2
       and the column channel on M3 (46 and 36 ohm/um) instead of over the
       upper bank on M7 (12.5 ohm/um), a route of the same length that the
       global router took for capacity: ``u_bank2/bist_fail[3]`` missed the
       sequencer by 432 ps on the fourth chain's global routes.
     - Global routing leaves 95% of M2 and M3 unused in the channels, and
       the sequencer registers the controllers' done and fail bits before
       it uses them (a run ends one cycle later). Open: the lower banks'
       nets still get repair buffers set down over the banks and lifted to
       the nearest row; their first or last top cell is to stand at the
       band's edge above the pin.
     - ``test=mbist`` and the MBIST runs of the bench; the top's routing
       record, section 13 (setup -262.1 ps at SS on global routes, from
       -432.0 ps).

4. Floorplan revision
=====================

The first routed top showed that every bank pin on its bank's north edge left
the lower banks' 950 signal pins and clock pin in the middle of the die,
about 110 um from any top row, behind an upper bank. The plan's floorplan
was rewritten as a ring of top rows around a compact array with outward pin
edges (specification, section 7.1), and the rewrite was read against the
requirements and the budgets. The cases below were found in that reading.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - #
     - Severity
     - Failing case
     - Fix
     - Covering test or run
   * - R28
     - high
     - A first rewrite put a 60 um band of top logic between the upper and
       lower banks, with the upper banks mirrored to face it. The banks
       were then 60 um apart, against the requirement of at most 12 um
       between partitions.
     - The array stays compact with 12 um channels both ways. The upper
       banks are R0 against a north band, the lower banks MX against a
       south band, joined by a west strip (front end, dispatcher) and an
       east strip (result side).
     - ``make top-check-floorplan`` (every gap between neighbouring banks at
       most 12 um, every bank's pins on its outer edge against a band of
       rows, stream ports spread over the west and east edges), with a
       planted bad floorplan in CI; the top's routing record, section 15.
   * - R29
     - high
     - Band height was judged at global route, which the first floorplan
       passed with no overflow before detailed routing left 11,153
       violations, densest under the 262 stream pins packed on 60 um of the
       west edge (4.4 pins per um).
     - The stream ports are spread over the whole west and east edges (one
       pin per um). Bands and strips are sized at global route with margin
       and confirmed by the first detailed-route iteration's violations per
       region.
     - The top's routing record, sections 15.3 and 15.6: no global-route
       overflow after at most 4 extra iterations, and the first
       detailed-route iteration by region (23,329 violations, 13,935 of
       them in the east strip). Open: the strips resized from it and a
       final route with no violation.
   * - R30
     - medium
     - A clock port on the north edge over the vertical channel gives a
       first trunk segment of 95 um down a channel that is a placement
       blockage, beyond the measured 80 um repeater reach (285 um
       unrepeated read 694 ps of slew).
     - The trunk buffer stands at the channel's north mouth, in the band.
       The channel holds two row islands for the spine's repeaters alone,
       so every trunk segment ends at a placeable repeater within 80 um
       (specification, section 7.2).
     - The top's routing record, section 15 (trunk slew and bank clock pins
       after the clock stages). Open: the project's clock-tree script on a
       routed ring top (bank pins at most 295 ps, 595 ps and 100 ps flat).

