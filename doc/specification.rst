.. ===========================================================================
.. specification.rst : Harlanbrook-HFE block specification
.. ===========================================================================

===================================
Harlanbrook-HFE block specification
===================================

1. Design
=========

Harlanbrook-HFE is the sparse-feature hashing and admission front end of a
recommendation training accelerator. Every core cycle it can take one
256-bit AXI4-Stream beat of four 64-bit field IDs, form four keys from them,
count each key in a four-row count-min sketch with sliding-window decay, and
return for each key an embedding row index, its count and its age. Keys that
have been seen often enough are admitted to a hashed row of their feature's
table. The others share one row per feature.

The block is built in ASAP7 at 1.125 GHz. It is a top level (``hfe_top``)
holding four copies of one hardened count-table bank partition
(``hfe_bank``, instances ``u_bank0`` to ``u_bank3``), 24 SRAM macros in all.
The accelerator carries eight of these blocks, one per embedding shard.

The main figures are given in the table below.

=====================================  ======================================
Figure                                 Value
=====================================  ======================================
Core clock ``clk``                     1.125 GHz (888.9 ps)
Configuration clock ``cfg_clk``        562.5 MHz, ``clk`` divided by 2
Scan shift clock ``scan_clk``          200 MHz on port ``clk``
Peak rate                              4 keys per cycle
Sustained rate, uniform random keys    at least 3.5 keys per cycle
Latency, no bank conflicts             17 cycles (limit 20)
Banks                                  4, each 4 sketch rows of 128 words
Counters                               8 bits, 7 to a word, saturating at 255
Age                                    cycles since last access, below 32,768
Memories                               24 ``fakeregfile_128x64`` (1R1W)
Test                                   full scan, 8 chains, MBIST by a TAP
Bank size                              about 39,600 cells, 139.104 x 95.040 um
                                       (goal at most 13,350 um2)
Top size, own cells                    about 34,400 cells (planned 33,000,
                                       size check at 44,000 cells)
Die                                    405.000 x 270.000 um (goal at most
                                       110,000 um2)
=====================================  ======================================

The plan's first estimate of the top's own logic was 15,000 cells. The frozen
RTL synthesizes to about 33,000, and the size check's figure was corrected to
44,000 cells. The twelve-entry lane queues of the register-decided
``res_ready`` (section 3.4) add 1,156 flip-flops.

The RTL is frozen at the dispatcher skid and the registered register read
data (the bench's 3.583 keys per cycle, peak 4.0, latency 17, with 100% line
and branch coverage at both levels). It changes from here on only for a
reason from a report, a review or a failing test, and each change gives that
reason in its commit and in the run records.

2. Function
===========

2.1 Order of keys
-----------------

Every accepted beat makes exactly four keys, one per lane. Each key is sent
to one of the four banks. Each bank applies its keys to its sketch in beat
order, and within a beat in lane order. This order, together with the
configuration and the cycle in which each beat was accepted, defines every
result, so a reference model can predict each result exactly.

2.2 Acceptance time
-------------------

A core cycle counter ``C`` (24 bits, wrapping) is 0 in the first cycle in which
``s_axis_tready`` is high after a core reset or a memory BIST run, and counts
every core cycle from then on. The timestamp ``T`` of a beat is the value of
``C`` in the cycle in which the beat is accepted
(``s_axis_tvalid`` and ``s_axis_tready`` both high). All four keys of a beat
carry the same ``T``. In the text below, ``T`` is taken unwrapped (the true
number of cycles since ``C`` was 0); the hardware holds it modulo 2\ :sup:`24`,
which gives the same results as explained in section 2.7.

2.3 Cross builder
-----------------

The four fields of a beat are ``F[i] = s_axis_tdata[64*i+63 : 64*i]``. Lane
``l`` is configured by ``LANE_CTRL[l]`` (fields ``first``, ``second``,
``pair`` and ``feature``) and a 64-bit salt ``LANE_SALT[l]``. Its key is

.. code-block:: text

   k = (pair ? F[first] ^ rotl64(F[second], 32) : F[first]) ^ LANE_SALT[l]

and its feature number is ``LANE_CTRL[l].feature`` (4 bits).

2.4 Key hash and bank
---------------------

Each key is mixed by one 64-bit hash over two pipeline stages. All arithmetic
is modulo 2\ :sup:`64`.

.. code-block:: text

   C0 = 0x9E3779B97F4A7C15
   C1 = 0xC2B2AE3D27D4EB4F
   t1 = k ^ C0
   t2 = t1 + rotl64(t1, 25)
   t3 = t2 ^ (t2 >> 31)
   t4 = (t3 ^ C1) + rotl64(t3, 47)
   h  = t4 ^ (t4 >> 29) ^ (t4 << 11)

The key goes to bank ``h[1:0]``. Every slice used below is taken from ``h``.

2.5 Row hashes
--------------

Each bank has five 16-bit seeds: ``ROW_SEED[0]`` to ``ROW_SEED[3]`` for the
sketch rows and ``ROW_SEED[4]`` for the timestamp table. The row hashes work
on a 16-bit fold of ``h``.

.. code-block:: text

   fold = h[15:0] ^ h[31:16] ^ h[47:32] ^ h[63:48]
   x    = fold ^ ROW_SEED[r]                     (r = 0 to 4)
   p    = x * 0x9E37                             (32-bit product)
   g    = p[31:16] ^ p[15:0]

For sketch row ``r`` (0 to 3) the key uses word ``g[6:0]`` and counter
``(g[15:7] * 7) >> 9``, which lies in 0 to 6. For the timestamp table
(``r`` = 4) it uses word ``g[6:0]`` and slot ``g[8:7]``.

The seeds in use are loaded from the registers when a core reset or a memory
BIST run ends, because a seed change would move keys to other words while the
sketch holds counts placed by the old seeds.

2.6 Sketch word and decay
-------------------------

A sketch word holds seven 8-bit counters and an 8-bit epoch.

============  ==========================================
Bits          Field
============  ==========================================
8*j+7 : 8*j   counter ``j`` (j = 0 to 6)
63 : 56       epoch of the last write
============  ==========================================

The epoch of a key is ``e = T >> epoch_shift``, where ``epoch_shift`` is the
active epoch shift (7 to 16, section 2.9). Every counter decays by halving once
at each epoch boundary. When a key reaches a word whose last write had epoch
``e_w`` (both unwrapped), each counter ``c`` of the word becomes

.. code-block:: text

   d = e - e_w
   c = (d >= 8) ? 0 : c >> d

then the key's counter becomes ``min(c + 1, 255)``, and the word is written back
with epoch ``e``. A word that has never been written since the last core reset
or BIST run reads as seven zero counters. The key's count in this row is the
new value of its counter, so the first access of a word returns 1.

2.7 Expiry flags
----------------

The word's epoch field holds ``e`` modulo 256, which gives the true difference
only while it is below 256 epochs. Each bank therefore keeps two flags in
flip-flops for every sketch word (``cur`` and ``prev``, 4 rows x 128 words)
and for every timestamp entry (128 words x 4 slots). Time is cut into windows:

======================  ===========================  ====================
Table                   Window                       Tick
======================  ===========================  ====================
Sketch rows             ``2^(epoch_shift + 6)``      epoch tick
                        cycles (64 epochs)
Timestamp table         32,768 cycles                stamp tick
======================  ===========================  ====================

A tick is issued in each cycle in which ``C`` reaches a multiple of the window
by counting. The 0 that ``C`` starts at after a reset gives no tick, and a wrap
of ``C`` to 0 gives one, because every window divides 2\ :sup:`24`. On a tick
every ``prev`` flag of that table takes its ``cur`` flag and every ``cur`` flag
is cleared. A write sets the written item's ``cur`` flag. A core reset or a
BIST run clears every flag.

A word or entry whose two flags are both clear is expired. It was written
last before the previous window began, more than one window ago, so a sketch
word is at least 64 epochs old (fully decayed) and a timestamp entry at least
32,768 cycles old. A word or entry with a flag set was written less than two
windows ago, so its modulo difference (8-bit epoch, 16-bit stamp) is exact. The
decay of section 2.6 is then computed from the stored epoch for a live word and
is a clear for an expired one, which equals the rule on unwrapped time. No
result depends on when anything other than a key touched a word: there is no
scrub and no clear sweep.

Ticks travel to the banks in order with the keys. Every tick reaches every
bank after all keys accepted before the tick's cycle and before all keys
accepted in that cycle or later, and is applied in the bank's read-modify-write
stage ahead of the key that follows it. Ticks of one kind that meet at one
point are counted up to two, since two ticks clear every flag. A tick never
uses a queue entry or a macro port. The flags therefore stay correct through
idle time, a full-rate stream and back-pressure of any length.

2.8 Timestamp table and age
---------------------------

The timestamp table word holds four 16-bit entries, slot ``i`` in bits
``16*i+15 : 16*i``. Each entry holds ``T[15:0]`` of the last key that used it.
Only the key's slot is written (``wmask_in``). The age returned for a key is

.. code-block:: text

   age = (entry live and T - T_last < 32768) ? T - T_last : 0xFFFF

where ``T_last`` is the timestamp of the last key that used the same entry.
An entry never written since the last core reset or BIST run, or expired,
gives 0xFFFF. The age is therefore exact below 32,768 cycles and 0xFFFF from
there on. Note that keys of one bank share the 512 entries by hash, as they
share sketch words.

2.9 Minimum, admission and row index
------------------------------------

The key's count is the minimum of its four row counts. Feature ``f`` has a
threshold ``THRESHOLD[f]`` (8 bits), a table size ``SIZE[f]`` (24 bits), a base
row ``BASE[f]`` (40 bits) and a shared row ``SHARED[f]`` (40 bits).

.. code-block:: text

   hashed = (BASE[f] + ((h[63:40] * SIZE[f]) >> 24)) mod 2^40
   row    = (count > THRESHOLD[f]) ? hashed : SHARED[f]

The result word of a key is ``{age[15:0], count[7:0], row[39:0]}``.

The active epoch shift is loaded from ``EPOCH_SHIFT`` when a core reset or a
BIST run ends. While the configuration domain is itself in reset at that
moment, the default of 7 is loaded. It changes only while the core is held,
and the banks leave their flush one core edge after the core is released, so
the constraints give the paths from the active epoch shift to the banks'
``epoch_shift`` pins two core cycles; an assertion in the top checks that the
value never changes at the edge before a cycle in which a bank is out of
flush.

3. Architecture
===============

3.1 Pipeline and latency
------------------------

The pipeline and its share of the 20-cycle latency cap are given below, from
the input handshake (cycle 0) to ``m_axis_tvalid`` of the same beat, with no
bank conflict and the output ready.

===================  ======  ======  ==============================================
Stage                Level   Cycles  Work
===================  ======  ======  ==============================================
Input slice          top     1       two-entry register slice, ``s_axis_tready`` from a flop
Cross builder        top     1       per lane: field or pair, XOR lane salt
Hash unit            top     2       the mix of section 2.4
Dispatcher           top     1       whole-beat credit and tag check, request register, skid
Request queue        bank    1       four enqueue ports, one dequeue, ``REQ_QUEUE_DEPTH`` entries
Row hash             bank    2       five seeded hashes on the fold
Read-modify-write    bank    1       read data, forward, flags, decay, increment, write
Minimum, admission   bank    1       minimum of four counts, age, threshold compare
Row index            bank    2       multiply, base or shared row
Result FIFO          bank    1       output register, ``res_ready`` back-pressure
Lane merge           top     1       per-lane queue, four write ports, twelve entries
Reorder buffer       top     2       write by tag, read the head beat when complete
Output stage         top     1       output register and skid entries
Total                        17      three cycles spare
===================  ======  ======  ==============================================

The row-index multiply may start as early as the row hash stage, because it
needs only ``h`` and the feature. The stage boundaries above fix the latency,
not where each gate sits.

The input slice, cross builder and hash unit advance together on one
registered enable. A beat that cannot be dispatched from the hash stage is
moved to a one-entry skid at the dispatcher, and the stages behind it advance
once more and then wait until the skid is empty. The skid holds only the
beat's four bank selects, because its data is already in the request
registers (section 3.2). The stall therefore reaches the upstream stages one
cycle after the credit check, and ``req_dequeue`` reaches only the
dispatcher's credits, tags, request valids and skid flag. A beat that is not
stalled passes the skid by, so the latency and the peak rate are unchanged.

3.2 Request bus and credits
---------------------------

The dispatcher sends a beat only when every bank has credits for all of the
beat's keys that go to it and a reorder tag is free, so each bank sees its
keys in order with no reordering logic. Each bank has its own request bus of
four lane slots, a tag and time shared by the slots, and a tick field.

================  =====  ================================================
Field             Bits   Meaning
================  =====  ================================================
valid             1      per slot: the lane's key goes to this bank
hash              64     per slot: ``h``
feature           4      per slot: feature number
tag               7      once: reorder-buffer index of the beat
time              24     once: ``T`` modulo 2\ :sup:`24`
================  =====  ================================================

The four slots make 276 bits and the shared fields 31. The tag and time are
sent once because every key of a request comes from one beat; one pin for
each keeps the top's driver of a lower bank to one load. Each bank's copy of
the request data loads when a beat that sends that bank a key comes from the
hash stage to the head of the dispatcher, whether or not the beat is
dispatched in that cycle, so the four copies stay apart in synthesis and each
stands near its own bank. A beat that waits keeps its copies unchanged until
it is dispatched, since no other beat reaches the head before it. The copy's
clock-gate enable therefore does not depend on the credit check.

``req_ticks`` (4 bits, epoch tick count in bits 1:0 and stamp tick count in
bits 3:2) is sent in the cycle in which an item comes from the hash stage to
the head: with the beat's keys when it is dispatched in that cycle, and alone
when it has to wait. Every earlier key has been dispatched by then, so the
ticks reach each bank between the same keys as they would with the beat, and
they apply ahead of its keys.

The credit loop is three cycles. The credit check runs in the dispatch cycle,
the request register loads at its end, the queue entry is written one cycle
later and can leave in the next, and the bank's registered dequeue pulses
(``req_dequeue``) are added into the top's credit count in the cycle after the
dequeue. Each bank starts with ``REQ_QUEUE_DEPTH`` credits. A beat whose keys
reach four different banks needs one credit from each.

The bank dequeues one key per cycle when it holds one and has room for its
result: the bank counts keys between the queue and the result FIFO's output,
and dequeues only while that count is below 8, the FIFO's depth. With
``res_ready`` high the count stays at 7, so a bank keeps one key per cycle.

3.3 Read-modify-write and forwarding
------------------------------------

Each sketch row and the timestamp table has its own 1R1W macro. The read
address is presented at the end of the second row-hash cycle, the data
arrives in the read-modify-write cycle, and the new word is written at its end.
The macro reads old data when a read and a write meet on one address at the
same edge, so the key one cycle behind a key of the same word reads a stale
word. It takes the pending write data instead (the one-cycle forward). A key
two cycles behind reads the new word from the macro. The timestamp table
forwards the pending stamp only when both word and slot match, because a write
to another slot of the same word leaves the key's own slot unchanged.

The sketch forward is the critical path of the bank: macro clock to output
(218 ps typical, taken as 240 ps with the 10% derate of a typical-only view),
forward mux, decay, increment and merge, into the write-data pin with its
50 ps setup. About 530 ps of logic remain at SS after uncertainty. The decay
amount is taken from a parallel epoch compare, the counter select from
registered indices, and the flags from flip-flops read in parallel.

3.4 Result side
---------------

Each bank returns at most one result per cycle (data 64 bits, tag 7, lane 2,
valid) and holds it while ``res_ready`` is low. ``res_ready`` is registered in
the top and is common to the four banks. A result taken in a cycle with
``res_ready`` high is registered beside its bank's pins at the end of that
cycle and enters its lane's queue in the next. Each lane queue holds twelve
entries. A lane writes one result per cycle into its reorder macro at the
result's tag, in every cycle in which it holds one in its queue or its
capture registers, and sets that tag's present bit for the lane.

A west bank's result pins are about 400 um from the lane merge, so
``res_ready`` is decided from registers alone: each lane's queue count, its
captured results and ``res_ready`` itself. A lane's fill is its queue count
plus its captured results, less the result it writes in the cycle, which is
what it holds after the edge apart from new arrivals. While ``res_ready`` is
high, every lane is counted to receive one result from each bank in that
cycle. The rule for the next cycle is given in the table below, with a limit
of 10.

=================  ======================================  ================
``res_ready`` now  High in the next cycle when every lane  Fill at most
=================  ======================================  ================
high               fill + 4 is at most the limit           6
low                fill is at most the limit               10
=================  ======================================  ================

A lane that holds at most 10 results after an edge receives at most four in
the next cycle and writes one, so it holds at most 13 after the following
edge and at most 12 in its queue after one more write. The limit is
therefore the queue depth less two. It is also at least the number of banks,
so ``res_ready`` stays high while every lane is empty. With eight entries
(limit 6) the same rule held the rate at 3.31 keys per cycle in the queueing
model and 3.308 on the bench, and sixteen entries gain nothing over twelve
(Testbench figures and mutants, section 7).

The reorder control reads the head tag from all four macros when its four
present bits are set and the output stage has room, clears them, returns the
tag to the dispatcher and moves to the next tag. The output stage holds up to
three beats, counting the one being read, so the output runs at one beat per
cycle while ``m_axis_tready`` is high.

3.5 Request queue depth
-----------------------

``REQ_QUEUE_DEPTH`` (4 to 16) is the number of entries in each bank's request
queue and its starting credits. It is set from the project's cycle-level
queueing model (section 8) and the bank's cell count to 11, the depth nearest
the planned 24,000 bank cells among those that reach 3.55 keys per cycle in the
model (3.58 at 11, 3.53 at 10). Its default value in the RTL is the only one
built; no parameter override is used.

3.6 Queue writes and row-index arithmetic
-----------------------------------------

The request valids arrive at the bank 55% of the period after the clock, so
the queue's write logic is arranged to put as little behind them as
possible. The valids steer the four lane keys into four places (the first to
the fourth key of the request) and count the keys. An entry takes place
``d`` when the tail pointer is ``d`` entries behind it, which comes from
registers alone, and its clock gate opens when more than ``d`` keys arrive.
The tag and time are common to the keys of a request and go to every entry
without a select.

Synthesis maps every path of a module to about the delay of its longest
path, and it takes each input of the module as arriving at the clock edge.
The row index therefore starts each cycle's arithmetic at its own registers
and keeps every carry chain short. Its cycles do the following work.

=========  ===========================================================
Cycle      Work
=========  ===========================================================
1          four 24 x 6 partial products of the slice and ``SIZE[f]``
2          their sum, of which bits 47:24 are kept, and the lookup of ``BASE[f]``
3          ``BASE[f][23:0]`` plus the scaled product, with bits 39:24
           taken as ``BASE[f][39:24]`` or that plus one by the carry out
           of bit 23
=========  ===========================================================

4. Clocks, resets and modes
===========================

4.1 Clocks
----------

``clk`` enters on the north edge. ``cfg_clk`` is the output of a divide-by-2
flip-flop behind a clock mux that selects ``clk`` when ``test_mode`` is 1. The
generated clock is defined on the mux output. Only the top holds ``cfg_clk``
registers (the AXI4-Lite slave and the register file). The banks have one clock
pin and see only ``clk``. Register paths between ``clk`` and ``cfg_clk`` are
synchronous and timed, with no exceptions. The AXI4-Lite ports are timed on
``clk``, and the paths from ``cfg_clk`` to the slave's outputs have two core
cycles, since the master samples them only at the second ``clk`` edge after a
``cfg_clk`` edge. An assertion in the top checks that they never change at
the edge before.

``s_axil_aclken`` is high in the core cycle that ends at a rising ``cfg_clk``
edge. It is the divided clock's phase at the boundary, and the AXI4-Lite
master transfers on the ``clk`` edges where it is high. It comes from a
dedicated flip-flop beside its pin, computed one cycle early with the reset
term folded in, because its 710 ps output budget leaves about 150 ps.

Every transfer from ``clk`` to ``cfg_clk`` is launched in the core cycle after
a ``cfg_clk`` edge and held for two core cycles, so it is captured a full core
cycle after it changes. This also keeps a zero-delay simulation free of the
race in which the divided clock rises a delta after its launching edge.

4.2 Resets
----------

Both resets are asynchronous at their pins, active low, and synchronized on
``clk`` by two-stage synchronizers. Every register has a synchronous reset or
none, so every register can be a scan flop. The table below gives what each
reset does alone.

===============  =============  =====================================================
Reset            Domain         Alone it does
===============  =============  =====================================================
``rst_n``        core           flushes every pipeline, queue, credit, tag and reorder
                                state, clears every expiry flag (so the sketches and
                                timestamp tables read as empty), returns the TAP to
                                Test-Logic-Reset and every BIST controller to idle,
                                loads the active epoch shift and seeds at its end,
                                and keeps configuration and ``cfg_clk`` running
``cfg_rst_n``    configuration  returns every configuration register (top and banks)
                                to its default, resets the AXI4-Lite slave and the
                                register port, and keeps the core running
===============  =============  =====================================================

The divider is held at 0 only while both synchronized resets are asserted
(power-on), which also sets its state for a four-state simulation. The
configuration domain's internal reset stays asserted for four core cycles after
the divider restarts, so at least two ``cfg_clk`` edges see it.
``s_axil_aclken`` stays low while the configuration domain is in reset.
``s_axis_tready`` stays low while the core domain is in reset or under memory
BIST. ``m_axis_tvalid`` is low in reset.

The register port between the top and the banks (``reg_``) is reset only by
the configuration reset at both ends. It answers every access during a core
reset and a BIST run, so an AXI4-Lite access that is in flight when ``rst_n``
is asserted always completes.

A configuration register that changes results (lane control and salt,
thresholds, sizes, bases, shared rows) takes effect at a key that is not
defined when it is written while the block is not idle, and so does
``cfg_rst_n`` alone during traffic. The epoch shift and the row seeds take
effect only when a core reset or BIST run ends, so neither a write nor
``cfg_rst_n`` alone can change the meaning of counts already stored.

4.3 Minimum reset lengths
-------------------------

The clock must run during a reset. The minimum lengths are set by the
two-stage synchronizers, the one-cycle reset register in front of each bank and
the four-cycle stretch of the configuration reset.

==============================  ===========================================
Reset                           Minimum low time at the pin
==============================  ===========================================
``rst_n`` alone                 4 core cycles
``cfg_rst_n`` alone             4 core cycles
both together (power-on)        4 core cycles
==============================  ===========================================

``s_axis_tready`` and ``m_axis_tvalid`` are low from four core cycles after
``rst_n`` falls, and a beat accepted before then is dropped with the flush.
``s_axil_aclken`` is low from four core cycles after ``cfg_rst_n`` falls, and
``s_axil_bvalid`` and ``s_axil_rvalid`` from seven, for as long as the
configuration domain is in reset, whether ``rst_n`` is low as well or not.
After ``rst_n`` rises, ``s_axis_tready`` rises within 6 core cycles. After
``cfg_rst_n`` rises, ``s_axil_aclken`` resumes within 10 core cycles.

4.4 Modes
---------

======  ===========  =========  ====================================================
Mode    test_mode    scan_en    Use
======  ===========  =========  ====================================================
func    0            0          normal operation, ``clk`` and ``cfg_clk``
shift   1            1          scan shift at 200 MHz (``scan_clk`` on port ``clk``)
======  ===========  =========  ====================================================

In mode ``shift`` the clock mux selects ``clk``, every register of both
domains is on a chain, and every clock gate passes the clock through its test
enable, which ``scan_en`` drives.

5. Memories
===========

Every macro is the kit's two-clock 1R1W ``fakeregfile_128x64`` (8.36 x 33.6 um,
pins on the left edge in M4, typical-only Liberty). ``rclk`` and ``wclk`` both
take ``clk``. Each sits behind ``hfe_sram_128x64``, which holds the macro and the
BIST input mux and nothing else. Enables and the write mask are active high.
A read and a write of one address at one edge return the old word.

===========  =======  =============================
Level        Macros   Use
===========  =======  =============================
hfe_bank     4        sketch rows 0 to 3
hfe_bank     1        timestamp table
hfe_top      4        reorder buffer, one per lane
===========  =======  =============================

6. Configuration and statistics
===============================

The AXI4-Lite slave and the top register file run on ``cfg_clk``. Bank
registers live in the banks on ``clk`` and are reached over the ``reg_`` port,
driven from a bridge in the top. Statistics counters run on ``clk``. Each
event is registered at the edge of the port that drives its source and once
more beside the counters, so a count follows its event by two cycles, and
``STATUS.idle`` also waits for the beats accepted in the last two cycles. The
register map and the rules for concurrent accesses are in the
interface specification. Registers that change results are written while
``STATUS.idle`` reads 1 (nothing accepted and not yet returned) where the first
key to see the new value must be known. A write at another time is allowed,
with the outcome given in the interface specification, section 6.

The bridge starts a bank access in the core cycle that ends at a rising
``cfg_clk`` edge, and the bank answers two cycles later. The access's write
flag, address and data reach the banks' ``reg_write``, ``reg_addr`` and
``reg_wdata`` straight from the slave's request registers, which load them at
the ``cfg_clk`` edge that starts the request and hold them until its
response. ``reg_valid`` is registered from the request in the bridge, so a
bank's access registers load the fields at least two core edges after they
change, and the constraints give these paths two core cycles: the wire from
the slave to a lower bank's pins is about 700 um. An assertion in the top
checks that the fields never change at the edge that sets ``reg_valid``. Each bank's
``reg_rdata`` is registered in the top at that answer, near the bank's pins,
because a lower bank's pins are about 250 um from the bridge. A read goes to
one bank and every other bank drives 0, so the four registers are joined by an
OR, which is registered one cycle later. The response registers that ``cfg_clk`` samples load two cycles after
the capture, in a core cycle that follows a ``cfg_clk`` edge (section 4.1), so
a bank access takes one ``cfg_clk`` cycle longer than with the read data taken
straight from the bank's pins.

7. Floorplan, clocking and power
================================

7.1 Floorplan
-------------

The top is a rectangle of 1.5:1 with its origin at the lower-left corner. The
four banks form a compact 2 x 2 array with 12 um channels between them in both
directions, and every bank's pin edge faces outward. The upper banks are in
orientation R0 with their pins on their north edges, against a north band of
top rows. The lower banks are in orientation MX with their pins on their south
edges, against a south band. A west strip and an east strip join the bands, so
the top's logic stands in a ring around the array. The channels carry routes
only (placement blockage), except for two row islands in the vertical channel
that hold the clock trunk's spine repeaters (section 7.2).

================  ==========================================  ==============================
Region            Contents                                    Pins
================  ==========================================  ==============================
West strip        input slice, cross builder, hash unit,      ``s_axis_`` over the whole
                  dispatcher and credit check, clock and      west edge
                  reset generation
North band        request copies and result capture of        ``s_axil_``, resets, TAP and
                  ``u_bank0`` and ``u_bank1``, each against   test ports on the north edge's
                  its bank's pins; AXI4-Lite slave, register  west end, ``clk`` over the
                  file and TAP at the west end                vertical channel
South band        request copies and result capture of        none
                  ``u_bank2`` and ``u_bank3``
East strip        lane merge, reorder control, 4 reorder      ``m_axis_`` over the whole
                  macros along the east edge with pins        east edge
                  facing west, output stage
Bank array        ``u_bank0`` (NW, R0), ``u_bank1``           each bank's pins on its outer
                  (NE, R0), ``u_bank2`` (SW, MX),             edge, against its band
                  ``u_bank3`` (SE, MX)
================  ==========================================  ==============================

No top net is meant to cross a bank, and no bank pin is reached through a
channel. The dispatcher stands at the west strip's east edge, level with the
row channel, because its credit check takes ``req_dequeue`` from all four
banks in one cycle. Each bank's request copies are registered in its band,
beside the pins they drive, and results travel along the bands to the east
strip. Banks route to M6 and the top to M7. M8 and M9 carry only power. The
global router counts M8 in its layer range with no capacity, because with M7 as
its top layer it treats M7 over a hardened block as full; detailed routing
stays on M2 to M7.

The stream ports are spread in bit order over the whole west and east edges,
about one pin per micron on alternate M4 and M6 tracks. In the first
floorplan the 262 stream pins stood on 60 um of the west edge, and detailed
routing left its densest violations under them (Design review, R29).

The sizes follow from the bank and the routing. Banks are 139.104 x 95.040 um.
The east bank column stands 150.768 um east of the west column, on a common
multiple of the site width and the M5 pitch, so the vertical channel is
11.664 um and the horizontal channel 11.880 um, and the array is 289.872 x
201.960 um. Each band carries its two banks' request and result buses along
its length. At the busiest point, over the east bank's request pins, about
510 nets run along the band: that bank's request bus (about 310 nets from
the west strip), the west bank's results (74), the register bus (75) and
resets, ticks and test nets. M4 and M6 give 36 horizontal tracks per micron,
and with half of them left for the straps, vias and pin access the bus needs
28 um. The 2 um halo and the 4 um routing strip along the pin edge make a
band of 34 um. The west strip sends about 620 request nets each way, north and
south, which takes about 20 um of its vertical tracks, beside about 4,000 um2
of cells at 40% density (37 um over the die's height), so it is 60.048 um. The
1.5:1 outline then gives the east strip 55.080 um, which holds the reorder
macros (8.36 um wide, 6 um from the east edge) and the result side. The die is
405.000 x 270.000 um, or 109,350 um2 against the specification's goal of
110,000 um2. The sizes are the floorplan's settings ``TOP_NORTH_BAND``,
``TOP_SOUTH_BAND`` and ``TOP_WEST_STRIP``, and are confirmed at global route
and by the first detailed-route iteration's violations per region.

In a bank, the request pins, result pins and register port lie on the north
edge, and the five macros stand on the south edge, paired pin edge to pin edge
(one MY, one R0) around a channel that holds those rows' forwarding and merge
logic, with the timestamp macro alone. The request queue and result FIFO sit
under the north edge. A bank starts at 53% utilization (cells and macros over
the core) and is about 1.5:1.

7.2 Clocking
------------

The clock insertion delay is at most 595 ps to any core-clock flip-flop or
macro pin and 714 ps through the divider, with at most 100 ps of skew over all
core-clock sinks, flat. The bank's own tree takes at most 300 ps from its clock
pin and the top's path to each bank's clock pin at most 295 ps.

At the top, the clock port stands on the north edge over the vertical channel
and feeds one trunk buffer at the channel's north mouth, between the upper
banks' clock pins (each at 69.55 um along its bank's pin edge, about 75 um
either side of the channel). The trunk buffer drives the upper banks'
drivers, the divided clock's source, the roots of the northern register
trees and a spine of repeaters down the channel to its south mouth, between
the lower banks' clock pins. The channel is a placement blockage, and the
spine of about 206 um would exceed the 80 um reach of one repeater
(``TOP_CTS_TRUNK_REACH``; unrepeated, a trunk net of 285 um read 694 ps of
slew on global routes), so the channel holds two row islands, spaced evenly
between the bands, for the spine's repeaters alone. Each island is
10.6 x 6.5 um, with its own M5 and M6 straps under the M7 pair that crosses
the channel. The spine's south end drives the lower banks' drivers and the
south band's register trees. Every bank driver stands in its band just
outside the bank's pin edge, beside the clock pin.

The top's registers are clocked by eight trees, one for each half of every
band and strip. Each tree has a root buffer at the centre of its sinks, and
the tree builder draws each tree below its root alone. A single tree over
the ring put its branch points beside the banks and spread the registers
over 190 to 666 ps. Each root is fed by a chain of its own from the trunk
buffer or the spine's south end, with a repeater beside the tap and one at
least every 80 um, along the band first and then down the strip. A strip's
southern half is fed along the north band and down the strip, which is
shorter than through the spine. Clock gates are copied so that each copy
drives at most 20 registers within a half perimeter of 25 um
(``TOP_CTS_GATE_GROUP``, ``TOP_CTS_GATE_SPAN``), and each copy drives its
registers without a tree of its own. The divider register (the strongest
scan flop, with its feedback logic behind a buffer of its own), its inverter
and the clock mux stand beside the trunk buffer, and the divided clock's
registers have a root of their own at their centre, fed from the mux by a
chain of repeaters. With the divider where the placer left it, 170 um down
the north band, the divided clock's registers came 80 ps after the core
registers, against 40 ps beside the trunk.

Delay buffers then balance the trees at the slow corner. The bank pins are
brought to the latest of them. Inside each tree, the free registers are
brought to the mean of the gated registers, each early gate copy and each
early leaf buffer gets delay buffers of its own, and each root is then
delayed to the banks' registers: the bank's latest latency in its Liberty,
less 20 ps. Where a tree cannot come that early, the bank pins are delayed
instead, up to 255 ps (``TOP_CTS_BANK_PIN_LIMIT``). The divided clock's
registers follow the core registers.

The bank's clock pin and the east column's orientation are kept. The clock
pin stands at the middle of the bank's pin edge, so mirroring the east column
(MY) alone would not shorten the trunk, and it would turn those banks' result
pins away from the east strip.

7.3 Bank port budgets
---------------------

The bank's port budgets follow from where the top's registers sit. They were
set for the first floorplan, where the dispatcher's request registers stood in
the north band up to about 300 um of M7 from a lower bank's pins and the result
capture up to about 350 um from the south-west bank's pins. In the ring, each
bank's request copies and capture registers stand in its band beside its pins,
so those paths are short. The budgets are kept because two paths still cross
the ring in one cycle at the bank's pins: ``req_valid`` from the dispatcher's
control registers at the west strip's edge, and ``req_dequeue`` into its
credit check, up to about 390 um from the east banks' pins.

=========  ============================  ===================================
Ports      Outside the bank              Left to the bank at SS
=========  ============================  ===================================
inputs     55% of the period (489 ps)    373 ps after uncertainty
outputs    60% of the period (533 ps)    329 ps from clock to pin
shift      40% of 5 ns, both ways        3 ns
=========  ============================  ===================================

Minimum delays are 0 both ways. Every input is driven by ``BUFx4_ASAP7_75t_R``.
Every output is loaded with 30 fF, about 150 um of M4 and M5. In the first
floorplan a lower bank's outputs crossed that much of a row-free channel before
the top could buffer them. In the ring the band's rows begin about 6 um from
the pins, so the load has margin. The bank buffers every port beside its pin.

7.4 Power grid
--------------

Supply enters at a 50 um area array of bumps, alternating VDD and VSS, with its
origin at the top's lower-left corner. Each bump has a 16 um pad. M9
(vertical) and M8 (horizontal) carry VDD and VSS straps over the whole die,
ten pairs to a bump pitch, so every pad lies over three straps of its own rail
on M9 and feeds them. M7 straps drop to the banks' M6 pins and to the top's
M5 and M6. Banks have M1 and M2 rails, M5 straps in pairs every 2.7 um and M6
straps every 5.4 um, with the M6 straps as their power pins. With M1 rails
alone and M5 straps every 5.4 um, the bank's drop was 2.63% of its 0.6% share
(Design review, R23).

The top's straps are listed below. Straps are drawn in VDD and VSS pairs, and
the pitch is that of a pair.

======  ==========  =========  =========  ==========================================
Layer   Direction   Width um   Pitch um   Extent
======  ==========  =========  =========  ==========================================
M9      vertical    1.5        5.0        whole die
M8      horizontal  1.5        5.0        whole die
M7      vertical    0.544      10.8       top region and channels
M7      vertical    0.544      11.459     each bank, pairs at both edges and centre
M7      vertical    0.544      one pair   middle of each reorder macro
M6      horizontal  0.288      5.4        top region, 2.7 over reorder macros
M5      vertical    0.12       5.4        top region, 1.08 over reorder macros
M1, M2  horizontal  0.018      0.54       cell rows
======  ==========  =========  =========  ==========================================

Straps on M8 and M9 stand 1 um apart, the deck's least spacing beside a strap
of 1 um or wider, and M8 and M9 carry no signals. The drop analysis feeds a
hardened block at the centre of each of its pin shapes, which for a bank is
both ends and the middle of every M6 pin strap. The banks' own grid therefore
draws their M7 straps, with a pair over each of those points and 13 pairs
across the bank, as many as the top's pitch gives. M7 keeps the share of its
tracks that the straps took before (two 0.544 um straps in each pitch, about
12% of the tracks over a bank), but the straps over a bank move, so the top's
M7 routes over the banks must be routed again after a grid change.

The requirement of 3% per rail at 1.25 times the workload's power equals 2.4%
at its power, because a static solve is linear in current. The specification
shares it as 1.8% at the top and 0.6% in a bank.

8. Throughput model
===================

The project's cycle-level queueing model follows the RTL's dispatcher skid,
credit loop, bank queue, bank result credit, ``res_ready`` rule, lane queues
and reorder output cycle for cycle. Its figures for each ``REQ_QUEUE_DEPTH``
are recorded with the runs, and the depth is set from them.

8.1 Protocol models
-------------------

Two Murphi models (``make model``) check the credit, queue, result and tag
messages at the smallest size where requests collide, and the bank's
read-modify-write pipeline cycle by cycle against the decay rule on unwrapped
time. Both pass. Their findings, each kept in this specification, are:

- A tick must also be issued when ``C`` wraps to 0. Without it a stamp written
  shortly before the wrap stays live, and a key 65,541 cycles later reads age
  5 in place of 0xFFFF.
- ``res_ready``, decided from registers, must count one result from every
  bank for a cycle in which it is high, and each lane writes one result per
  cycle, so its limit is the lane queue depth less two. A limit below the
  number of banks lets ``res_ready`` fall while every lane is empty.
- Ticks stay in order with keys only as bubbles in the top pipeline (no credit,
  no tag) and at the bank's tail, leaving as a bubble only when the queue is
  empty. A tick count that saturates at two is enough.
- The stamp forward needs word and slot to match, the sketch forward the word
  alone. The data of an expired word or entry is never used, so no clear sweep
  is needed.
- ``REQ_QUEUE_DEPTH`` must be at least four (the lanes of a beat), and the
  output stage's room check must count the beat at the macro outputs.

The message model carries one tick kind and no core reset, and the pipeline
model holds one sketch row and no epoch shift. The tick order, forwarding and
``res_ready`` findings are exercised by ``test=time``, ``test=backpressure``,
``test=hazards`` and ``test=workload``. The tick at the wrap of ``C`` is
exercised by ``test=wrap``, which starts 32,800 cycles before the wrap because
the testbench loads ``C`` there by a deposit. No port can load ``C``, so this
run is made outside the signoff bench.

9. Test
=======

Full scan with clock gating. There are eight top chains (``scan_in[7:0]``,
``scan_out[7:0]``). Each bank has eight chains on its own scan ports, declared
in its RTL. The top's flops are stitched in sectors around the ring, and the
two top chains that pass a bank take its eight chains, four each: chains 0
and 1 take ``u_bank0``'s, 2 and 3 ``u_bank1``'s, 4 and 5 ``u_bank3``'s and 6
and 7 ``u_bank2``'s. Each bank chain joins where the ring comes nearest its
scan pins. No chain ends on a synchronizer's first stage.

The TAP (``tck``, ``tms``, ``tdi``, ``tdo``) is sampled on ``clk`` through
two-stage synchronizers. TCK must stay at or below 1/16 of the core clock, with
each phase at least 8 core cycles. TMS and TDI must be stable from 4 core
cycles before a rising TCK until 4 core cycles after it. TDO changes at most
4 core cycles after a falling TCK at the pin, so it is stable at the next rising
TCK.

One March C- controller in each bank and one at the top test all 24 macros in
parallel. A run holds the core domain as a core reset does. A core reset aborts
a run, and the status then reads not done. Each bank's done and fail bits are
registered as they leave its pins, in its band, and once more in the top's
sequencer before the end of a run is decided, since a lower bank's bits travel
around the array to the sequencer: a run ends two core cycles after the last
bank controller reports done (one after the top's controller), and the
sequencer's copies are cleared while no run is going.
