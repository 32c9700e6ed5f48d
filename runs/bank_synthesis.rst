.. ===========================================================================
.. bank_synthesis.rst : bank cell counts and the queue depth
.. ===========================================================================

==========================================
Bank synthesis and request queue depth
==========================================

1. Runs
=======

``make bank-synth`` and ``make bank-synth-depths`` ran ORFS synthesis of
``hfe_bank`` at SS (``CORNER = WC``, ``ASAP7_USE_VT = LVT RVT SLVT``, empty
adder map, ``-noabc``, hierarchical, scan-twin flops) on the full RTL. Each
depth was built from a run-time copy of the RTL under ``build/`` with its
default ``REQ_QUEUE_DEPTH`` edited. The counts come from
``build/hfe_bank/synth_cells.txt`` (logic excludes buffers, ties and macros).

2. First synthesis
==================

The first RTL gave 48,907 cells at depth 12 (43,342 logic), twice the planned
24,000 and close to the ceiling of 48,000 logic cells.

=======  ======  ======  ======
Depth    Cells   Logic   Flops
=======  ======  ======  ======
10       47,728  42,393  6,738
12       48,906  43,336  6,952
14       49,755  44,093  7,166
16       50,756  44,976  7,381
=======  ======  ======  ======

The largest units were the read-modify-write with its expiry flags (17,315,
of which the five flag tables were 12,869), the register file (7,894), the
row index (6,390), the row hash (6,379) and the request queue (6,299).

3. Changes and second synthesis
===============================

The queue now keeps the 16-bit fold and ``h[63:40]`` in place of the 64-bit
hash, the flag tables share their enables so each flag needs one AND-OR gate,
the feature-table lookups sit inside the register file, and the constant
multiply of the row hash is written in signed digits. No function changed and
the testbench passes unchanged.

=======  ======  ======  ======  ======
Depth    Cells   Logic   Flops   SLVT
=======  ======  ======  ======  ======
10       38,970  35,256  6,578   31.9%
12       39,767  35,830  6,744   28.0%
14       40,446  36,438  6,910   29.4%
16       41,247  37,175  7,077   29.3%
=======  ======  ======  ======  ======

The committed depth of 11, synthesized by CI on a clean clone, gives 39,577
cells (35,681 logic, 6,661 flops, SLVT 29.9%).

4. Choice
=========

Every depth is about 1.65 times the planned 24,000 cells, and two entries cost
about 700 cells, so the depth nearest 24,000 among those that reach 3.55 keys
per cycle is the smallest such depth. With ``res_ready`` admitting five
results per lane, the queueing model (queue model record) gives 3.526 keys per
cycle at depth 10 and 3.571 at 11, so the depth is 11. The bank stays off its estimate mainly because of the 2,048
expiry flags (9,010 cells) and the 16-entry feature table (part of the
register file's 10,141), which the specification requires. Nothing was padded
or cut.
