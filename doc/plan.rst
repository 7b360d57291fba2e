LLC slice specification
=======================

The Nannygai LLC slice is one of the 64 last-level cache slices of a 64-core server processor. It is a
decoupled-sector, skew-associative cache. Its 512 sector tags, in four skewed ways of 128, cover 2,048 line frames,
and 1,024 lines of data (64 KiB) are held in four data banks. A sector is four 64-byte lines that share one tag,
while each line is placed in whichever bank has room, so tags and data are sized apart. The slice is built on ASAP7
for 800 MHz at the slow corner (SS, 0.63 V, 100 C) as three hardened levels.

What you see at the ports and registers is specified in *Interface of the LLC slice*. The partitions, the pipeline
and the bank operations are in *Microarchitecture*, the floorplan in *Floorplan*, and the partition budgets in
*Timing budgets*.

Levels and units
----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Instances
     - Units
     - Macros
   * - ``llc_bank``
     - ``u_bank0`` to ``u_bank3``
     - command decode, ECC encode and decode (eight SECDED 72/64 words), read-modify-write, meta update, write-bus feedthrough, return-bus merge
     - 4 ``fakeram_256x128``, 1 ``fakeram_256x64``, 1 ``fakeram7_256x32``
   * - ``llc_tag``
     - ``u_tag``
     - request hashes and modulo-127 fold, four tag ways with tag-update buffers, match, reuse-counter and pending-bit arrays, sector victim, pending-sector table, hold-off queue, miss and fill sequencing, tag clear walk
     - 4 ``fakeram7_128x64``
   * - ``llc_slice``
     - top
     - mesh port registers, write-data pool, fill buffers, bank scheduler, read-data and eviction buffers, miss queue, AXI4-Lite slave and registers, clock divider, reset synchronizers
     - none of its own

The four banks are one netlist, placed four times. SRAMs, clock gates and synchronizers are instantiated only
through the wrappers ``llc_sram_*``, ``llc_clock_gate`` and ``llc_sync``. The sizing parameter is ``PST_ENTRIES`` of
the tag partition, the number of fill entries of the pending-sector table (planned 32, accepted 16 to 40). It is set
once, after the first synthesis of every level, so that the placed total comes nearest the planned 112,000 cells.

Addresses and state
-------------------

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Use
   * - line address ``la``
     - 42 (physical address bits 47 to 6)
     - unit of data, fill and eviction
   * - sector address ``sa``
     - 40 (``la[41:2]``)
     - unit of tags and of the pending-sector table
   * - line in sector
     - 2 (``la[1:0]``)
     - selects the per-line state of a tag entry
   * - data set
     - 8 (``la[7:0]``)
     - the row in every bank; the bank is the data way

A tag entry is 64 bits: the sector address (40), sector valid (1), four lines of valid, dirty and data way (4 x 4),
and 7 spare bits written as zero. A meta row of a bank is 32 bits: frame valid, back-pointer (tag way 2, tag set 7,
line 2), data count 2, and spare bits written as zero. The 512 sector counts (2 bits) and 512 pending bits are flops
beside the tag ways, read and written at the four ways' own indices in one cycle.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Macro
     - Count
     - Size (um)
     - Level
     - Use
   * - ``fakeram7_128x64``
     - 4
     - 16.72 x 21.60
     - tag
     - tag ways
   * - ``fakeram_256x128``
     - 16
     - 16.72 x 84.00
     - banks, 4 each
     - line data, 128 bits each
   * - ``fakeram_256x64``
     - 4
     - 16.72 x 42.00
     - banks
     - check bits, 8 for each 64-bit word
   * - ``fakeram7_256x32``
     - 4
     - 8.36 x 42.00
     - banks
     - meta rows

Every pin of these macros lies on one edge, on M4, and needs about 50 ps of hold. Their Liberty views are typical
only, so they carry a 10% derate at every corner, and every figure that rests on them is an estimate. The kit's
behavioural models are not used. The project's own models (one read or one write per cycle, read data in the next
cycle, a write replaces the word) stand in simulation and sign-off.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Domain
   * - ``clk``
     - port, west edge
     - 1.25 ns (``func``), 10 ns (``shift``)
     - everything but the AXI4-Lite slave
   * - ``clk_axi``
     - ``clk`` through the divider's clock gate, enabled by the registered inverse of ``div_phase``
     - 2.50 ns (``func``)
     - AXI4-Lite slave

The two clocks are related, so every transfer between them is timed and none needs a synchronizer. The register
file is on ``clk``. A register access from the slave acts in the ``clk`` cycle that ends on a ``clk_axi`` edge, so it
acts once. Resets ``rst_n`` and ``rst_axi_n`` are each synchronized in their own domain and distributed as
synchronous resets. Every flop outside the two synchronizers has a synchronous reset or none, because the kit's scan
flops have no asynchronous reset.

In mode ``shift``, ``test_mode`` and ``scan_en`` are 1, every clock gate passes the clock (so ``clk_axi`` equals
``clk``), the reset synchronizers' outputs are held inactive and ``clk`` runs at 100 MHz. There are 40 scan chains,
each under 1,000 flops, with ports on the east edge: twelve through the top's own flops (chains 0 to 11), twelve
through the tag partition (12 to 23) and four through each bank (bank *n* has chains 24 + 4\ *n* to 27 + 4\ *n*).
The plan's four chains a level could not hold the tag partition's and the top's flops (about 7,900 and 9,350)
under the limit, so those two levels have twelve each.

Clock tree budget of the top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's insertion delay is set by the banks. Each bank's ``clk`` pin carries the latency of the bank's own tree,
and the top's registers are balanced with the registers inside the banks, so the top's registers are reached
about 300 ps after the ``clk`` pin at the fast corner and about 430 ps at the slow corner (run hold-s5, extracted).
What the tree can still choose is its skew, and the mesh inputs bound it.

A mesh input has a minimum input delay of 0 ps from the mean clock arrival, which the constraints take at the
register nearest that mean (the reference register). The timer credits no clock path that the reference register
and the capture register share, so both 5% derates act on the whole insertion delay and not only beyond the
point where the two paths divide. With *L* the insertion delay at the reference register, *s* the capture
register's latency beyond it, *d* the delay from the pin to the register, *u* the hold uncertainty of 10 ps and
*t*\ :sub:`h` the register's hold time, the hold slack of a mesh input is:

.. math::

   \mathrm{slack} = 0.95\,(L + d) - 1.05\,(L + s) - u - t_h = 0.95\,d - 0.10\,L - 1.05\,s - u - t_h

Hold binds at the fast corner. There *L* is 300 ps, the input buffer gives *d* about 15 ps and the scan flop needs
about 6 ps, so a mesh input misses hold by 32 ps at *s* = 0 and by another 1.05 ps for each picosecond of skew. At
the slow corner the same paths keep more than 40 ps, because the flop's hold time is negative there. Every mesh
input that goes straight to its register therefore needs delay whatever the tree does, and the budget decides how
much:

.. list-table::
   :header-rows: 1

   * - Term at the fast corner
     - Value
   * - derates on the insertion delay, 0.10 *L*
     - 30 ps
   * - uncertainty and hold time, *u* + *t*\ :sub:`h`
     - 16 ps
   * - input buffer, 0.95 *d*
     - -14 ps
   * - hold repair's margin
     - 10 ps
   * - delay to add at *s* = 0
     - 42 ps
   * - two delay cells (HB3xp67, about 30 ps each)
     - 60 ps
   * - skew left for the capture registers, (60 - 42) / 1.05
     - 17 ps

The tree is built with its skew bounded to 30 ps at the slow corner (``MAX_SKEW``). In run hold-s5 the capture
register of ``mesh_wdat_data[116]`` is reached 16 ps after the reference register at the fast corner and 19 ps at
the slow corner, within this budget, and the mesh inputs that need delay have about two delay cells each. One cell
each would need 0.10 *L* + 1.05 *s* under 18 ps, an insertion delay under 180 ps at the fast corner with no skew,
which the banks' latency rules out. Each 100 ps of insertion delay at the fast corner costs every mesh input 10 ps
of added delay.

Main sizes
----------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
     - Derivation
   * - hit bandwidth
     - 25.6 GB/s
     - one 64-byte line every two cycles at 800 MHz; the port carries a 32-byte beat a cycle
   * - hit latency
     - 9 cycles
     - request register, tag, scheduler, write bus, SRAM, ECC, return bus, output register; the limit is 10
   * - data capacity
     - 64 KiB
     - 4 banks x 256 sets x 64 bytes; 4 MiB over 64 slices
   * - tag reach
     - 2,048 lines
     - 512 sectors x 4 lines, twice the data, so sectors with few lines in use do not waste data frames
   * - mesh pins on the west edge
     - 1,064
     - request 98, write data 290, fill 264, read data 278, miss 66, eviction 66, ``clk`` and ``rst_n``
   * - track use at the west edge
     - 42%
     - 1,064 pins over the hub's 70 um: 1,458 M4 tracks (48 nm) and 1,093 M6 tracks (64 nm)
   * - bank macro area
     - 6,671 um2
     - 4 x 16.72 x 84 + 16.72 x 42 + 8.36 x 42
   * - tag macro area
     - 1,445 um2
     - 4 x 16.72 x 21.6
   * - outstanding misses
     - ``PST_ENTRIES``
     - one fill entry per missing line; hits are not limited by it
   * - reserve for ``mesh_req_ready``
     - 2 requests
     - the ready register and the top's request register hold requests that the tag has not yet counted

The first placed run of every level (placement at the slow corner, before the clock tree) gave these cell
counts, taps left out:

.. list-table::
   :header-rows: 1

   * - Level
     - Planned cells
     - Placed cells, 32 fill entries
     - Placed cells, 40 fill entries
   * - ``llc_bank`` (each of four)
     - 20,000
     - 12,477
     - 12,477
   * - ``llc_tag``
     - 22,000
     - 31,669
     - 33,728
   * - ``llc_slice`` (own)
     - 10,000
     - 27,202
     - 27,202
   * - total
     - 112,000
     - 108,779
     - 110,838

At 40 the total comes nearest the plan, but the placed tag partition could then no longer be proved equal to its
RTL: the equivalence search found no relation between the registers within its 600 s budget, where at 32 it
proves the partition in about a minute. ``PST_ENTRIES`` therefore stays at the planned 32, and the total is 3%
under the plan. The estimates were off level by level. A
bank holds little beyond its SRAMs, its ECC and about 1,750 flops of bus registers. The tag partition and the top
hold their tables, queues and line buffers in flops: about 7,900 in the tag at 32 fill entries (PST, hold-off queue, update buffers,
counters and pending bits) and 9,350 in the top (write-data pool, read-data queue, fill and eviction buffers). No
logic was added or removed to move these figures.

The outlines of the partitions follow from the first synthesis at 46% utilization (bank) and 44% (tag), counting
cells and macros over the core. The channels between partitions are at most 12 um wide. The static IR-drop limit
of 2% is shared: 0.8% inside a partition and 1.2% at the top, because the drops add. SLVT cells stay at or below 35%
of each level's cells.

Revisions
---------

The slice is delivered in three revisions. The base revision is the design described in these documents and closed
at netlist freeze. Revision ECO adds two functional changes to it after freeze, each made as an ECO on the base routed
layout of one level (see *ECO revision*). Each of these changes stays within 200 added or resized cells and 400 moved
cells in its level, on the frozen floorplan, pins, macros, power grid and clock tree, and its new flops join existing
clock leaves and scan chains. Placement around the counter array and the scheduler keeps room for both. Revision C
adds change c to revision ECO. It is made in the top alone, as a metal-only ECO on the routed top of revision ECO:
no cell is added, removed, resized or moved, so the change must be wired from spare cells placed in that layout.
The bank partition is the same in all three revisions, and the tag partition is the same in revisions ECO and C.

.. list-table::
   :header-rows: 1

   * - Change
     - Level
     - Base revision
     - Revision ECO
     - Revision C
   * - a, prefetch insertion
     - ``llc_tag``
     - A sector allocated by any lookup enters at count 1.
     - A sector allocated by a prefetch enters at count 0. Reads and writes still allocate at count 1.
     - As revision ECO
   * - b, fill priority
     - ``llc_slice``
     - Hit operations win the bank scheduler over fills in every cycle.
     - A fill that has lost to hits in eight cycles running is issued in the ninth.
     - As revision ECO
   * - c, first error log
     - ``llc_slice``
     - ERR_ADDR_LO/HI hold the last line read with an uncorrectable word. VALID is read-only and only a core reset
       clears it.
     - As the base revision
     - ERR_ADDR_LO/HI hold the first such line since VALID was last cleared, and writing 1 to VALID clears it.

Change a lets a prefetched sector that is never used leave before a sector filled on demand. For example, when a
sector P brought in by a prefetch and a sector D filled by a demand miss, both untouched since and neither pending,
are candidates of one miss, D is in the lower way and the other two candidates have higher counts, the base revision
evicts D and revision ECO evicts P. Change b bounds how long a complete fill holds its fill buffer while hits keep the
other banks busy. For example, for a prefetch fill with a hit to another bank ready in every cycle, the base revision
writes the fill only when a cycle has no hit, and revision ECO writes it in the ninth cycle at the latest. At most one
fill waits at the bank scheduler, because each fill starts with a probe that waits for every bank queue to empty, so
the rule acts on one bank at a time. *Interface of the LLC slice* gives both rules as they are seen at the ports
(*Reuse counters and victims*, *Fill data*).

Change c keeps the first uncorrectable error that follows the last clear, which is usually the one that explains
the later ones, and lets software clear the log without resetting the core. For example, when lines X and then Y
are read with uncorrectable words after a core reset, the base revision and revision ECO show Y, and revision C
shows X. Software then writes 1 to VALID in revision C, and the next such line, Z, is logged. In the other two
revisions VALID stays set until the next core reset. *Interface of the LLC slice* gives the rule at the registers,
including a clearing write and a new line in one cycle (*Error log*).

The counter update stays within one cycle in revision ECO, so back-to-back lookups of one set still issue on
successive cycles. Change b needs nine states for each bank (no loss, one to eight losses), one more than the
3-bit count planned for it holds. The eighth loss is therefore taken as the cycle in which the fill acts: the count
stops at seven, and a fill that loses an eighth cycle holds every other bank that would be free in the ninth cycle
busy for that cycle through its busy timer, so that it is the only request in the ninth. Each bank gets a 3-bit count, 12 flops in all. A count per
bank, where one shared count would do while one fill waits, keeps the rule correct if the fill sequencing ever lets
fills of several banks wait together. The request select, the round robin and the grant stay as in the base
revision, so the top's path from the tag partition's operation port to the command register (98.7 ps of slack in
the base top at ``func`` SS) keeps its depth, and the hold adds a parallel path into the timers.

Change c needs no new flop and no new pin. The log's 42 address flops and VALID exist in every revision, and the
register block already receives each write's address, data and byte strobes on ``clk``. Only the next state of these
43 flops changes: the address loads only while VALID is clear or being cleared, and VALID gets a clear term
decoded from the register write. The new logic is a 10-bit address compare and a few gates, so it fits the spare
cells that a metal-only change can use (two-input NAND and NOR, inverters, AOI21 and OAI21, XOR2, buffers and tie
cells). *ECO revision* gives the RTL change and the cone that synthesis makes of it.
