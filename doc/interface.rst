.. ===========================================================================
.. interface.rst : ports, registers and access outcomes of Harlanbrook-HFE
.. ===========================================================================

===============================
Harlanbrook-HFE interface
===============================

1. Top-level ports
==================

The top level ``hfe_top`` has the ports below. Every data port is on ``clk``
except the AXI4-Lite data ports, which are on ``cfg_clk`` and transfer on the
``clk`` edges where ``s_axil_aclken`` is high.

=====================  =====  ====  ====================================================
Port                   Width  Dir   Description
=====================  =====  ====  ====================================================
``clk``                1      in    core clock, 1.125 GHz; scan shift clock in mode shift
``rst_n``              1      in    core reset, asynchronous, active low
``cfg_rst_n``          1      in    configuration reset, asynchronous, active low
``s_axis_tdata``       256    in    four 64-bit field IDs, field ``i`` in bits 64i+63:64i
``s_axis_tvalid``      1      in    input beat valid
``s_axis_tready``      1      out   input beat ready, from a flip-flop
``m_axis_tdata``       256    out   four 64-bit results, lane ``l`` in bits 64l+63:64l
``m_axis_tvalid``      1      out   output beat valid
``m_axis_tready``      1      in    output beat ready
``s_axil_awaddr``      16     in    write address (byte address)
``s_axil_awvalid``     1      in    write address valid
``s_axil_awready``     1      out   write address ready
``s_axil_wdata``       32     in    write data
``s_axil_wstrb``       4      in    write strobes
``s_axil_wvalid``      1      in    write data valid
``s_axil_wready``      1      out   write data ready
``s_axil_bresp``       2      out   write response
``s_axil_bvalid``      1      out   write response valid
``s_axil_bready``      1      in    write response ready
``s_axil_araddr``      16     in    read address (byte address)
``s_axil_arvalid``     1      in    read address valid
``s_axil_arready``     1      out   read address ready
``s_axil_rdata``       32     out   read data
``s_axil_rresp``       2      out   read response
``s_axil_rvalid``      1      out   read data valid
``s_axil_rready``      1      in    read data ready
``s_axil_aclken``      1      out   high in the core cycle that ends at a ``cfg_clk`` edge
``tck``                1      in    TAP clock, at most clk/16
``tms``                1      in    TAP mode select
``tdi``                1      in    TAP data in
``tdo``                1      out   TAP data out
``test_mode``          1      in    1 in scan shift: the clock mux selects ``clk``
``scan_en``            1      in    scan shift enable, also the clock gates' test enable
``scan_in``            8      in    scan chain inputs
``scan_out``           8      out   scan chain outputs
=====================  =====  ====  ====================================================

2. Bank partition ports
=======================

``hfe_bank`` has one clock pin. Every port is on ``clk``. Resets reach the bank
already synchronized and registered, and act at clock edges.

=====================  =====  ====  ====================================================
Port                   Width  Dir   Description
=====================  =====  ====  ====================================================
``clk``                1      in    core clock
``rst_n``              1      in    core reset, synchronous, active low
``cfg_rst_n``          1      in    configuration reset, synchronous, active low
``epoch_shift``        5      in    active epoch shift (7 to 16), changes only in reset
``req_valid``          4      in    lane slot valid
``req_hash``           256    in    key hash ``h``, slot ``l`` in bits 64l+63:64l
``req_tag``            7      in    tag of the request's beat, shared by its valid slots
``req_feature``        16     in    feature, slot ``l`` in bits 4l+3:4l
``req_time``           24     in    timestamp of the request's beat, shared by its valid slots
``req_ticks``          4      in    epoch ticks in 1:0, stamp ticks in 3:2 (0 to 2 each)
``req_dequeue``        1      out   registered pulse, one per key dequeued
``res_valid``          1      out   result valid
``res_data``           64     out   ``{age, count, row}``
``res_tag``            7      out   tag of the key's beat
``res_lane``           2      out   lane of the key
``res_ready``          1      in    top can take a result
``reg_valid``          1      in    register access, one-cycle pulse
``reg_write``          1      in    1 for a write
``reg_addr``           8      in    word address inside the bank
``reg_wdata``          32     in    write data
``reg_rvalid``         1      out   one-cycle pulse, two cycles after ``reg_valid``
``reg_rdata``          32     out   read data with ``reg_rvalid`` (0 for a write), else 0
``bist_run``           1      in    memory BIST request, held high for the whole run
``bist_done``          1      out   high once the run has ended, while ``bist_run`` is high
``bist_fail``          5      out   fail per macro: rows 0 to 3, then the timestamp table
``scan_en``            1      in    scan shift enable and clock-gate test enable
``scan_in``            8      in    scan chain inputs
``scan_out``           8      out   scan chain outputs
=====================  =====  ====  ====================================================

A request slot whose ``req_valid`` bit is low carries no key. The bank enqueues
the valid slots of one request in lane order. The keys of one request come from
one input beat, so they share one tag and one timestamp. ``req_hash``,
``req_feature``, ``req_tag`` and ``req_time`` are read only where a slot is
valid. The top changes them only to the data of a beat that sends the bank a
key, which can happen one or more cycles before that beat's request, with no
slot valid in between. ``req_ticks`` can likewise come alone, ahead of the
request of the beat whose ticks they are. The top relies on ``reg_rdata``
being 0 in every cycle but a read's answer. While ``rst_n`` is low or
``bist_run`` is high the bank drops every key and pending tick, clears its
expiry flags and statistics, and holds ``res_valid`` and ``req_dequeue`` low.
The register port is reset only by ``cfg_rst_n``, and ``reg_rvalid`` follows
every ``reg_valid`` by exactly two cycles in every state.

3. Stream ports
===============

Both streams follow AXI4-Stream: a beat transfers at a rising ``clk`` edge where
valid and ready are both high, and valid, once high, holds with its data until
the transfer. ``s_axis_tready`` does not depend on ``s_axis_tvalid``. Output beats
leave in input order. Lane ``l`` of an output beat is the result of lane ``l``
of the matching input beat: row in bits 39:0, count in 47:40, age in 63:48.

4. AXI4-Lite
============

4.1 Transfers
-------------

The slave runs on ``cfg_clk``. A transfer on any of its channels happens at a
rising ``clk`` edge where ``s_axil_aclken`` was high in the cycle before it and
valid and ready are both high. The master changes its outputs only after such
edges, and samples the slave's outputs only at them. The slave takes one
transaction at a time. A write needs both address and data, which may come in
either order or together. Responses are ``OKAY`` (0) for a mapped address and
``SLVERR`` (2) for an unmapped one, whose read data is 0. Writes to read-only
registers and the bits of a register above its width are ignored. ``s_axil_wstrb``
must be all ones; other strobes give ``SLVERR`` and write nothing. An address that
is not a multiple of 4 is unmapped.

When a read and a write are both waiting, the write is taken first. A write is
waiting once its address or its data is valid, and a read then waits until that
write's response. While the configuration domain is in reset, ``s_axil_aclken``
is low and no transfer happens.

4.2 Register map
----------------

Addresses are byte addresses. Top registers are at 0x0000 to 0x00FF. Bank
``b`` is at ``0x1000 * (b + 1)`` (b = 0 to 3). A write to 0x5000 plus an offset is
written to the same offset in all four banks; a read there returns bank 0's.
Bank register accesses take the ``reg_`` port, whose address is the word offset
(``offset / 4``).

The top registers are listed below.

=========  ======================  ======  ===========  ==========================================
Offset     Register                Access  Reset        Fields
=========  ======================  ======  ===========  ==========================================
0x000      ``ID``                  RO      0x48464531   block identifier
0x004      ``STATUS``              RO      --           0 ``idle``, 1 ``core_ready``
0x008      ``EPOCH_SHIFT``         RW      7            4:0 epoch shift, 7 to 16; writes clamp
0x00C      ``ACTIVE_EPOCH_SHIFT``  RO      --           4:0 epoch shift in use
0x010+4l   ``LANE_CTRL[l]``        RW      see below    1:0 ``first``, 3:2 ``second``,
                                                        4 ``pair``, 11:8 ``feature``
0x020+8l   ``LANE_SALT_LO[l]``     RW      0            salt bits 31:0
0x024+8l   ``LANE_SALT_HI[l]``     RW      0            salt bits 63:32
0x040      ``BEATS_IN``            RO      0            beats accepted
0x044      ``BEATS_OUT``           RO      0            beats sent
0x048      ``DISPATCH_STALLS``     RO      0            cycles a beat waited for credits or a tag
0x04C      ``OUTPUT_STALLS``       RO      0            cycles with ``m_axis_tvalid`` high and
                                                        ``m_axis_tready`` low
=========  ======================  ======  ===========  ==========================================

``LANE_CTRL[l]`` resets to ``first = l``, ``second = 0``, ``pair = 0`` and
``feature = l``. ``STATUS.idle`` is 1 when no accepted beat is anywhere in the
block. ``STATUS.core_ready`` is 1 when the core domain is out of reset and no
BIST run is active. Bits 31:5 of an ``EPOCH_SHIFT`` write are ignored, and bits
4:0 then clamp to 7 to 16, so a value below 7 stores 7 and one above 16 stores
16. Bits 7:5 of ``LANE_CTRL[l]`` are ignored and read 0. The four statistics
counters are 32 bits, wrap, and are cleared by a core reset or a BIST run.

The bank registers are listed below, as byte offsets from the bank's base.

==============  ==================  ======  =================  ==================================
Offset          Register            Access  Reset              Fields
==============  ==================  ======  =================  ==================================
0x000+4r        ``ROW_SEED[r]``     RW      0x1234 + 0x1111r   15:0 seed, r = 0 to 4
0x020           ``KEYS``            RO      0                  keys processed
0x024           ``ADMITTED``        RO      0                  keys admitted (count above threshold)
0x028           ``FORWARDS``        RO      0                  keys that took a one-cycle forward
0x100+0x20f     ``THRESHOLD[f]``    RW      1                  7:0
0x104+0x20f     ``SIZE[f]``         RW      0x010000           23:0
0x108+0x20f     ``BASE_LO[f]``      RW      f * 0x100000       base row bits 31:0
0x10C+0x20f     ``BASE_HI[f]``      RW      0                  7:0, base row bits 39:32
0x110+0x20f     ``SHARED_LO[f]``    RW      f * 0x100000       shared row bits 31:0
                                            + 0xFFFFF
0x114+0x20f     ``SHARED_HI[f]``    RW      0                  7:0, shared row bits 39:32
==============  ==================  ======  =================  ==================================

Feature ``f`` runs from 0 to 15. ``FORWARDS`` counts keys for which any sketch
row or the timestamp table used the one-cycle forward. Bank statistics are
cleared by a core reset or a BIST run.

5. Test access port
===================

The TAP follows IEEE 1149.1 state transitions, with an instruction register of
four bits and no TRST pin. A core reset returns it to Test-Logic-Reset, where
``IDCODE`` is selected.

================  =======  ========  ==================================================
Instruction       Code     DR bits   Function
================  =======  ========  ==================================================
``IDCODE``        0b0001   32        0x1A5E0001
``MBIST_RUN``     0b0100   1         entering Run-Test/Idle starts a BIST run
``MBIST_STATUS``  0b0101   26        bit 0 ``done``, bit 1 ``running``, bits 25:2 fail
``BYPASS``        0b1111   1         bypass, also every other code
================  =======  ========  ==================================================

The Capture-IR value is 0b0001. Data registers shift from TDI towards TDO with
bit 0 leaving first. ``MBIST_STATUS`` fail bits are bank 0 rows 0 to 3 and
timestamp table (bits 6:2), then banks 1, 2 and 3 in the same order, then the
top's reorder macros for lanes 0 to 3 (bits 25:22).

A BIST run starts when the TAP enters Run-Test/Idle with ``MBIST_RUN`` in the
instruction register and no run is active. It holds the core domain as a core
reset does: ``s_axis_tready`` is low, every beat in flight is dropped, and the
expiry flags are cleared. All 24 macros are tested in parallel by March C-
(10 operations a word, solid backgrounds of all zeros and all ones, with read
and write of one address in one cycle). A run takes under 1,000 core cycles.
When every controller has ended, ``done`` is set, ``running`` clears, the fail
bits hold, the core domain is released and ``C`` restarts at 0 with
``s_axis_tready``. A core reset aborts a run and clears ``done``, ``running``
and the fail bits.

6. Outcomes where requests meet
===============================

The cases below are where two requests meet on one address or resource. Each
gives the outcome, or states that the order is free.

=================================================  ==============================================
Case                                               Outcome
=================================================  ==============================================
One sketch word used by keys in consecutive        exact: each key sees the word as written by the
cycles of a bank (two or three in a row)           key before it (one-cycle forward)
One timestamp entry used in consecutive cycles     exact: the age is T - T_last (block
                                                   specification, section 2.8), so 1 for beats
                                                   accepted in consecutive cycles
Same timestamp word, other slot, consecutive       exact: the other slot is not affected
One sketch word used twice in one beat (two        exact: applied in lane order
lanes to one bank)
Two results for one lane queue in one cycle        order in the queue is free; the output is by tag
Reorder write and head read on one macro           cannot meet on one tag; a tag is reused only
                                                   after its beat has been read out
Configuration write that changes results while     the first key that sees the new value is free,
the block is not idle                              and every beat accepted after the write's
                                                   response sees it
``cfg_rst_n`` alone during traffic                 as a write of every default during traffic;
                                                   counts and ages stay exact, and every beat
                                                   accepted eight or more core cycles after
                                                   ``cfg_rst_n`` falls sees every default
``EPOCH_SHIFT`` or ``ROW_SEED`` write              no effect until the next core reset or BIST end
Statistics read while counting                     the value of one cycle between the access's
                                                   address transfer and its data transfer
AXI4-Lite read and write both waiting              write first
AXI4-Lite access during a core reset or a BIST     completes with its normal response
run
Tick and key in one cycle                          the tick applies before the key
=================================================  ==============================================
