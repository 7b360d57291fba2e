Interface of the LLC slice
==========================

The slice is one of 64 last-level cache slices. It holds 512 sector tags in four skewed ways of 128 and 1,024
lines of data in four banks. You send it requests, write data and fills on the mesh port, and it answers with read
data, misses and evictions. Software configures it through an AXI4-Lite slave. This document gives what you see at
the ports and registers, fully enough to verify the slice from. Every channel uses a valid/ready handshake: a
transfer happens in a cycle in which both are high, and a source never withdraws valid or changes its payload while
valid is high and ready is low.

The slice comes in three revisions: the base revision, revision ECO and revision C (see *ECO revision*). Revision ECO
changes the reuse count of a prefetched sector and the priority of a waiting fill. Revision C is revision ECO with
a change to the error log. Where the revisions differ, this document names them.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - Core clock, 800 MHz (10 ns in scan shift). Every mesh port is on ``clk``.
   * - ``div_phase``
     - in
     - High in the ``clk`` cycle before each rising edge of the chip's 400 MHz AXI4-Lite clock. Driven by a ``clk`` register of the chip divider.
   * - ``rst_n``
     - in
     - Core reset, active low, asynchronous assertion.
   * - ``rst_axi_n``
     - in
     - AXI4-Lite reset, active low, asynchronous assertion.
   * - ``test_mode``, ``scan_en``
     - in
     - Both 0 in functional mode, both 1 in scan shift.
   * - ``scan_in[39:0]``, ``scan_out[39:0]``
     - in, out
     - Scan chains, on ``clk``.

The AXI4-Lite slave runs on ``clk_axi``, which the slice derives from ``clk`` with a clock gate. The gate enable is
the inverse of ``div_phase``, registered on ``clk``. Because ``div_phase`` alternates every ``clk`` cycle, the gate
then passes exactly the ``clk`` edges on which the chip's 400 MHz clock rises, so ``clk_axi`` and the AXI4-Lite
master's clock rise together. Registering ``div_phase`` itself would put ``clk_axi`` one ``clk`` period late. Every
AXI4-Lite output of the slice changes only just after such a shared edge.

Each reset is synchronized in its own domain and must be held low for at least its minimum length, with ``clk``
running and ``div_phase`` toggling:

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - What it clears
   * - ``rst_n``
     - 8 ``clk`` cycles
     - All core state: tags, pending bits, reuse counters, PST, hold-off queue, write-data pool, fill buffers, scheduler, read and eviction buffers, and every register (keys, enable, counters, error log, injection).
   * - ``rst_axi_n``
     - 8 ``clk`` cycles (4 ``clk_axi`` cycles)
     - The AXI4-Lite slave alone. A transaction in progress is abandoned without a response. Registers and core state keep their values, and mesh traffic goes on.

Eight ``clk`` cycles cover the two-stage synchronizer and one further edge on which every synchronous reset acts,
in both domains, with margin. The reset synchronizers assert at once and release after two edges of their own
clock, so a port stays closed for two or three cycles of its clock after its reset input rises.

After ``rst_n`` rises, the slice clears its tags and the meta rows of every bank in a walk of about 520 cycles, and
then sets ``STATUS.INIT_DONE``. The slice comes out of reset disabled. It accepts no request until software has
written the keys and set ``CTRL.ENABLE``, and until the walk has finished. Only a core reset disables it again.

The port registers have synchronous resets, so a reset reaches the ports on the first edge of their clock at which
its input is low. From the first ``clk`` edge at which ``rst_n`` is low, every mesh ``*_ready`` and ``*_valid``
output is low, and from the next ``clk_axi`` edge the AXI4-Lite slave accepts no address or data (``awready``,
``wready`` and ``arready`` are low). A mesh transfer that completes on the edge at which the core reset starts is
lost. An AXI4-Lite transaction accepted before the core reset started still completes with an OKAY response. If its
register access falls while the core is in reset, a write has no effect and a read returns 0. The core reset falls
at any point of a ``clk_axi`` cycle, so the slave samples it in one flop for each of these decisions: an access is
either taken and answered or not taken with the slave left free, and a read returns either the whole register word
or 0. After the core reset, the next access is taken as usual. From the first
``clk_axi`` edge at which ``rst_axi_n`` is low, every AXI4-Lite ready and valid output is low. A core reset abandons every outstanding miss: the memory side must be reset with the slice, or drop the fills
of misses sent before the reset. An eviction whose last word has not been accepted when the core reset starts is
abandoned too, and the memory side must discard the words of it that it has. A fill whose ID names no miss that is waiting is accepted and dropped. Dirty data
in the slice is lost.

Mesh port
---------

Every ``mesh_*`` port is registered next to its pin. A line is 64 bytes. Byte *j* of a line is bits
``[8j+7:8j]`` of the 512-bit line. A 256-bit beat carries 32 bytes: beat 0 bytes 0 to 31, beat 1 bytes 32 to 63.

.. list-table::
   :header-rows: 1

   * - Channel
     - Ports
     - Direction
   * - request
     - ``mesh_req_valid``, ``mesh_req_ready``, ``mesh_req_data[95:0]``
     - in
   * - write data
     - ``mesh_wdat_valid``, ``mesh_wdat_ready``, ``mesh_wdat_data[255:0]``, ``mesh_wdat_be[31:0]``
     - in
   * - fill data
     - ``mesh_fill_valid``, ``mesh_fill_ready``, ``mesh_fill_data[255:0]``, ``mesh_fill_id[5:0]``
     - in
   * - read data
     - ``mesh_rdat_valid``, ``mesh_rdat_ready``, ``mesh_rdat_data[255:0]``, ``mesh_rdat_id[17:0]``, ``mesh_rdat_last``, ``mesh_rdat_err``
     - out
   * - miss
     - ``mesh_miss_valid``, ``mesh_miss_ready``, ``mesh_miss_data[63:0]``
     - out
   * - eviction
     - ``mesh_evict_valid``, ``mesh_evict_ready``, ``mesh_evict_data[63:0]``
     - out

Request
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits of ``mesh_req_data``
     - Field
     - Description
   * - ``[41:0]``
     - ``la``
     - Line address, physical address bits 47 to 6
   * - ``[53:42]``
     - ``txn``
     - Transaction ID of the requester
   * - ``[59:54]``
     - ``node``
     - Requesting node
   * - ``[61:60]``
     - ``op``
     - 0 read, 1 write, 2 prefetch, 3 full-line write
   * - ``[95:62]``
     - reserved
     - Ignored

The sector address ``sa`` is ``la[41:2]`` and the line in the sector is ``la[1:0]``. The data set is ``la[7:0]``.
A read returns the line with ``mesh_rdat_id = {node, txn}``. A write (op 1) takes two beats on the write-data
channel and writes the bytes whose enables are set. A full-line write (op 3) also takes two beats, and writes all 64
bytes whatever the enables say. A prefetch brings the line in and returns nothing. Writes get no response.

``mesh_req_ready`` is registered. It is low during reset, until ``CTRL.ENABLE`` and ``STATUS.INIT_DONE`` are both
set, while the four-line write-data pool could not give a slot to every request already in flight (for every
opcode), and while the hold-off queue or the tag pipeline's input queue could not take every request already in
flight. A request accepted in the cycle before counts as in flight, so with one slot free the ready can be high in
every other cycle only. A stream of hits that takes no pool slot is accepted at one request a cycle. That holds for
prefetch hits, and for reads that come no faster than the read data channel returns lines (one every two cycles).
A write holds its pool slot until its line is written, so a stream with writes in it is accepted at less than one
request a cycle.

Write data
~~~~~~~~~~

Each accepted write or full-line write takes a pool slot, and its two beats arrive in the order in which the writes
were accepted, beat 0 first. ``mesh_wdat_ready`` is high only while an accepted write still lacks data, so you may
send data only for writes that were already accepted. The slice may wait for a write's data before it serves later
requests to the same bank, so the memory side must send write data without waiting for read data, misses or
evictions.

Fill data
~~~~~~~~~

A fill answers a miss. Its ID is the fill ID of that miss. The two beats of a fill are consecutive on the channel,
beat 0 first, with the same ID. No beat of another fill may come between them, but idle cycles may. Fills may come back in any order. ``mesh_fill_ready`` is high while a fill buffer
is free. The memory side must accept evictions and send fills without waiting for further requests from the slice.

A fill buffer is freed when its line is written into its bank. The bank scheduler issues one bank operation a cycle
and prefers hit operations (reads, writes and eviction reads) to fills, so a fill whose bank is free waits in every
cycle in which a hit operation for another bank is issued. At most one fill waits in this way at a time, because the
slice writes fills one at a time and starts each with a probe of all four banks, which waits until every operation
accepted before it has been issued. A waiting fill is written in the first cycle with no hit operation ready to
issue. It is also written once a second operation for its own bank is waiting (its own request's read or write, or
any later operation for that bank), and once the next fill's probe is waiting, because the slice then stops taking
operations until those ahead of it have been issued. In revisions ECO and C a fill that has lost to hits in eight
cycles running is also written in the ninth, which takes one issue cycle from the hits. A cycle is lost when the fill
could have been written in it and a hit was issued instead.

For example, a prefetch P misses and its line is placed in bank 0, and nothing else waits for bank 0. Suppose a hit
operation for banks 1 to 3 is ready in every cycle from the cycle in which P's fill could first be written. The base
revision then writes P's fill only in the first cycle with no hit ready, and revisions ECO and C write it in the
ninth cycle at the latest, after which P's fill buffer is free again. Note that the read data and write data channels
carry one line every two cycles each, so a stream of hits from the mesh port keeps a hit ready in every cycle only
briefly, and the revisions differ only where it does so for eight cycles.

Read data
~~~~~~~~~

A read returns two consecutive beats, beat 0 first, with ``mesh_rdat_last`` high on beat 1 and the request's ID
on both. ``mesh_rdat_err`` is high on a beat whose 32 bytes hold an uncorrectable ECC error. ECC corrects each
64-bit word on its own, so the uncorrectable word of such a beat is returned as stored and the other words are
corrected. Reads of different lines may return in any order. Reads of one line return in the
order in which they were accepted.

On an idle, enabled slice a read hit is accepted in cycle 0 and its first beat is valid on the port in cycle 9 (the
limit is 10). With ``mesh_rdat_ready`` high, hits return a line every two cycles, which is 25.6 GB/s at 800 MHz.

Miss
~~~~

One 64-bit word per line miss: ``[41:0]`` the line address, ``[47:42]`` the fill ID, ``[63:48]`` zero. A fill ID is
not reused until the fill for it has been accepted.

Eviction
~~~~~~~~

A dirty line leaves as nine consecutive 64-bit words. The header is ``[41:0]`` line address, ``[42]`` error,
``[63:43]`` zero. Data word *k* (1 to 8) carries bytes ``8(k-1)`` to ``8(k-1)+7`` of the line. The error bit is set
when the line holds an uncorrectable word. That word then leaves as stored, and the other words are corrected. Clean lines
leave no message. The evictions that one lookup or one fill causes may leave in any order.

The slice never sends a miss for a line while an eviction of that line is outstanding, that is, until its last word
has been accepted. The memory side must apply an accepted eviction before any miss to that line that it accepts
later, even though the two travel on different channels. The memory side must not hold the eviction channel for
long: while an eviction waits, later hits may wait behind it, because bank operations leave the tag partition in
lookup order.

Function
--------

Tag lookup
~~~~~~~~~~

A tag entry holds a 40-bit sector address, a sector valid bit and, for each of the four lines, a valid bit, a dirty
bit and the data way (the bank) that holds it. The sector at ``sa`` may stand in way *w* only at set ``index_w(sa)``:

* Ways 0 to 2: ``x = rotl40(sa ^ KEYw, Rw)`` with rotations R0 = 5, R1 = 11, R2 = 23, then the XOR of the six
  digits ``x[6:0]``, ``x[13:7]``, ``x[20:14]``, ``x[27:21]``, ``x[34:28]`` and ``{2'b00, x[39:35]}``.
* Way 3: ``sa mod 127``, the sum of the same six digits of ``sa`` with end-around carry, with 127 read as 0. Set 127
  of way 3 is never used.

A lookup finds its sector if one of the four candidates is valid and holds ``sa``. It hits if the line's valid bit is
set there. The data frame of a line is (bank, data set), with the bank from the tag entry.

Reuse counters and victims
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each tag entry has a 2-bit sector count and a pending bit. Each data frame has a 2-bit data count, a valid bit and a
back-pointer (tag way, tag set, line).

* A read or write lookup that finds its sector adds one to that sector's count, saturating at 3. A prefetch that
  finds its sector changes no count.
* A lookup that does not find its sector chooses a victim among the four candidates that are not pending: an
  invalid candidate if there is one (lowest way first), else the lowest count, ties to the lowest way. The new sector
  enters at count 1, and the other three candidates age by one, saturating at 0. If all four are pending, the
  request is held off.
* A read or write of a line in a bank adds one to its data count, saturating at 3. An eviction read changes nothing.
* Before a line is placed (a fill or a full-line write miss), the four frames of its data set are read. The data
  victim is the lowest bank whose frame is invalid, else the lowest data count, ties to the lowest bank. All four
  counts then age by one, saturating at 0, and the new line enters with count 1.
* A frame is invalid only from the reset walk until its first fill. Retiring a line does not make its frame invalid.
* The read or write that a fill completes is a read or write of the line in its bank, so a filled line that was
  missed by a read or a write has data count 2 once that request is done. A prefetch leaves it at 1, and a line
  placed by a full-line write miss stays at 1.
* A sector entry stays valid when its last line retires. A later lookup of that sector finds it and misses the line.

The base revision follows the rules above. Revisions ECO and C differ from it here in one rule: a prefetch that does
not find its sector inserts the new sector at count 0 instead of 1. Aging, the victim choice and every other count
rule are the same, so a prefetched sector stays at count 0, the lowest count, until a read or write finds it.

For example, let the four candidates of sector T hold sector D in way 1, allocated by a full-line write miss (count 1,
one dirty line), and sector P in way 2, allocated by a prefetch whose fill is done. No lookup has found either since.
Ways 0 and 3 hold sectors at count 2, and no candidate is pending. A read of T then misses:

.. list-table::
   :header-rows: 1

   * - Revision
     - Counts of D and P
     - Victim
     - What you see
   * - base
     - 1 and 1
     - D (tie, lowest way)
     - the eviction of D's dirty line, and a miss for a later read of D
   * - ECO, C
     - 1 and 0
     - P
     - no eviction, and a later read of D hits

The victim sector's dirty lines leave as evictions. Its clean lines leave nothing, and their frames stay where they
are until a later fill reuses them. The line that a fill displaces retires through the frame's back-pointer. The tag
entry loses the line only if it still names this frame (valid sector, line valid, this bank, and the sector's
``sa[5:0]`` equal to the data set's upper six bits). A dirty displaced line leaves as an eviction.

Misses, fills and holding off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A line miss takes one of the ``PST_ENTRIES`` fill entries of the pending-sector table (PST) and sets the entry's
pending bit. A read, write or prefetch miss sends a miss message whose fill ID is the entry's number. A full-line
write miss sends nothing and places the line at once from its pool slot. Its fill entry is freed once the line is
placed in the tag, even while the write's data is still to come. From then on STATUS no longer counts the entry, and a
request to another line of the sector is looked up rather than held off. Requests to the line itself wait for the
data. A victim sector with dirty lines, or a
displaced dirty line, takes one of eight eviction entries until the last word of its last eviction is accepted.

A request whose sector matches a fill entry, an eviction entry or a request already waiting in the hold-off queue
is held off, as is a request that finds all four candidates pending or no free fill or eviction entry. Held-off
requests wait in a 16-entry hold-off queue and are looked up again in the order in which they arrived, after an
entry of the PST is freed. A held-off request changes no state until it is looked up again.

Every request in the queue that a free may release is looked up again, including requests that join the queue
while earlier ones are being looked up. A request that is looked up again is compared only with the requests that
arrived before it, and if it is held off again it keeps its place in the queue. A free that falls while a request
that will be held off is still in the pipeline counts for that request once it is in the queue, so no request waits
for a free that has already happened.

A fill is placed in its data victim's frame, the tag line becomes valid, the pending bit clears, and the original
request then completes: a read returns the filled line, a write merges its bytes into it (the line becomes dirty),
and a prefetch does nothing more. A full-line write miss places the write's line as dirty. The fill entry is then
freed.

Outcomes where requests meet
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - Two requests to one line
     - They take effect in acceptance order. A read returns the data of every write accepted before it and of none accepted after it.
   * - Requests to one sector while it has a miss or eviction outstanding
     - Held off, then looked up again in arrival order after the fill or eviction completes.
   * - Requests to one tag set on successive cycles
     - Looked up on successive cycles. Each sees the counts, dirty bits and victims that the one before it left.
   * - Operations on one bank row (data set)
     - Done in the order of their lookups. A fill never overwrites a frame that an older read or eviction still has to read.
   * - A fill against hits to other rows of its bank
     - Hits may pass the fill. The order between rows is free.
   * - A fill against hits to other banks
     - Base revision: the hits win while one is ready in every cycle, so the fill waits until a cycle with no hit to
       issue, or until another operation for its bank or the next fill's probe waits. Revisions ECO and C: the same,
       and after eight cycles lost to hits the fill is written in the ninth (see *Fill data*).
   * - An eviction against a miss to the same line
     - The miss is sent only after the eviction's last word is accepted.
   * - Write data against held-off writes
     - Each write keeps its pool slot and its data while it is held off. Data pairs with writes by acceptance order, never by lookup order.
   * - Read data of different lines
     - Free order, matched by ID.
   * - An AXI4-Lite access during a core reset
     - Not accepted until the core is out of reset. One already accepted completes, as described under resets.

ECC
~~~

Every 64-bit word is stored with 8 check bits of a SECDED (72,64) code. A read corrects a single-bit error in a word
and flags a double-bit error as uncorrectable. A write (op 1) that does not enable all 64 bytes is a
read-modify-write: the line is read, corrected, merged with the enabled bytes and encoded again. A word found
uncorrectable there is written back with poison check bits (two fixed check bits inverted), so later reads and
evictions still flag it, unless the write enables all eight of its bytes.

Registers
---------

The registers are 32 bits wide at 4-byte aligned addresses of the 12-bit AXI4-Lite space. Address bits 1:0 are
ignored. Byte strobes are honoured.
Every response is OKAY. A read of an unused address returns 0, and a write to one has no effect. Unused bits of a
register read 0. Every register but STATUS and CONFIG resets to 0 on a core reset. A write that was accepted before
``rst_axi_n`` fell may or may not take effect. The slave takes one
transaction at a time: it accepts an address and its write data in the same cycle, and answers in the next.

Every AXI4-Lite port is on ``clk_axi`` and registered next to its pin.

.. list-table::
   :header-rows: 1

   * - Channel
     - Ports
     - Direction
   * - write address
     - ``axi_awvalid``, ``axi_awready``, ``axi_awaddr[11:0]``
     - in
   * - write data
     - ``axi_wvalid``, ``axi_wready``, ``axi_wdata[31:0]``, ``axi_wstrb[3:0]``
     - in
   * - write response
     - ``axi_bvalid``, ``axi_bready``, ``axi_bresp[1:0]``
     - out
   * - read address
     - ``axi_arvalid``, ``axi_arready``, ``axi_araddr[11:0]``
     - in
   * - read data
     - ``axi_rvalid``, ``axi_rready``, ``axi_rdata[31:0]``, ``axi_rresp[1:0]``
     - out

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
   * - 0x000
     - CTRL
     - RW
     - [0] ENABLE. Writing 1 sets it; writing 0 has no effect. Cleared only by a core reset.
   * - 0x004
     - STATUS
     - RO
     - [0] INIT_DONE, [13:8] fill entries in use, [19:16] eviction entries in use, [28:24] hold-off queue entries in use
   * - 0x008
     - CONFIG
     - RO
     - [7:0] PST_ENTRIES, [11:8] eviction entries (8), [20:16] hold-off queue entries (16)
   * - 0x010, 0x014
     - KEY0_LO, KEY0_HI
     - RW
     - Hash key of way 0: bits 31:0, and bits 39:32 in [7:0]. Writes take effect only while ENABLE is 0.
   * - 0x018, 0x01C
     - KEY1_LO, KEY1_HI
     - RW
     - Hash key of way 1, as KEY0
   * - 0x020, 0x024
     - KEY2_LO, KEY2_HI
     - RW
     - Hash key of way 2, as KEY0
   * - 0x030
     - INJECT
     - RW
     - [8:0] BIT_A, [24:16] BIT_B, [30] TWO, [31] ARM
   * - 0x040
     - HIT_COUNT
     - RO
     - Lookups that hit
   * - 0x044
     - MISS_COUNT
     - RO
     - Lookups that took a fill entry
   * - 0x048
     - EVICT_COUNT
     - RO
     - Evictions whose last word was accepted
   * - 0x04C
     - CE_COUNT
     - RO
     - Lines read from a bank with a corrected word and no uncorrectable one
   * - 0x050
     - UE_COUNT
     - RO
     - Lines read from a bank with an uncorrectable word
   * - 0x058, 0x05C
     - ERR_ADDR_LO, ERR_ADDR_HI
     - RO. In revision C, ERR_ADDR_HI[31] is W1C.
     - Line address of the logged line: bits 31:0, and bits 41:32 in [9:0] of ERR_ADDR_HI, whose [31] is VALID.
       Which line is logged depends on the revision (see *Error log*).

The counters are 32 bits and wrap. Lines read from a bank are those of reads, evictions and the read half of a
read-modify-write. Lookups count once each, so a held-off request counts when it is finally looked up, and the
completion of a miss after its fill does not count as a hit.

While ARM is set, the next line written into a bank (a fill or any write) has data bit
BIT_A of the 512-bit line inverted after its check bits are computed, and bit BIT_B as well when TWO is set (a BIT_B equal to BIT_A
inverts that bit once). ARM then clears. Two flipped bits in one 64-bit word make it uncorrectable; in two words, each is corrected.

Error log
~~~~~~~~~

ERR_ADDR_LO and ERR_ADDR_HI hold the line address of one line read from a bank with an uncorrectable word, and VALID
is set once such a line has been logged. The lines are those that UE_COUNT counts, taken in the order in which the
banks read them, which need not be the order of the requests. A line is counted, and logged where the rules below log
it, on one ``clk`` edge. At most one line is counted in a ``clk`` cycle, because the bank scheduler issues at most
one bank operation a cycle and every operation's line comes back on the one return bus at a fixed latency. Two lines
therefore never reach the log in the same cycle.

.. list-table::
   :header-rows: 1

   * - Revision
     - Line in the log
     - VALID
   * - base, ECO
     - the last line counted
     - Set by the first line counted. Cleared only by a core reset.
   * - C
     - the first line counted while VALID is clear. Later lines are counted in UE_COUNT and leave the log as it is.
     - Set by the line that is logged. Cleared by a clearing write or a core reset.

In the base revision and revision ECO, every field of ERR_ADDR_LO and ERR_ADDR_HI is read-only, and a write to either
register has no effect.

In revision C, VALID is write-1-to-clear. A write to ERR_ADDR_HI is a clearing write when its byte strobe 3 is set
and its data bit 31 is 1, whatever its other bits and strobes. Writing 0 to bit 31 has no effect, nor has a write
with strobe 3 clear, nor any write to ERR_ADDR_LO. A clearing write acts whether ENABLE is set or not. The address
fields stay read-only. A clearing write leaves them as they are, so they read the old line, with VALID at 0, until
the next line is logged.

A register write acts on the ``clk`` edge that ends its handshake, that is, on the ``clk_axi`` edge at the end of the
cycle in which ``axi_awready`` and ``axi_wready`` are high. That ``clk_axi`` cycle spans two ``clk`` cycles, and only
the second one ends on the write's edge. At each ``clk`` edge, revision C updates the log as follows:

.. list-table::
   :header-rows: 1

   * - Line counted on the edge
     - Clearing write on the edge
     - VALID before the edge
     - Log after the edge
   * - no
     - no
     - 0 or 1
     - unchanged
   * - yes
     - no
     - 0
     - the new line, VALID 1
   * - yes
     - no
     - 1
     - unchanged
   * - no
     - yes
     - 0 or 1
     - address unchanged, VALID 0
   * - yes
     - yes
     - 0 or 1
     - the new line, VALID 1

You clear VALID after reading it as 1 and reading the address. A line counted on the edge of the clearing write is
logged, and VALID stays set, because that line cannot have been in what you read. A line counted one ``clk`` edge
earlier, on the edge in the middle of the write's ``clk_axi`` cycle, comes before the clear. If VALID was set, that
line is counted only. If VALID was clear, the line is logged and the write clears VALID on the next edge, and the
address fields still show the line. A clear written while VALID is clear can therefore drop a line logged after your
read, so write the clear only after reading VALID as 1. UE_COUNT read before the log and again after the clearing
write's response tells how many lines were counted in between, logged or not.

A core reset clears the address fields and VALID in every revision, whether a clearing write is under way or not. A
write whose register access falls while the core is in reset has no effect, and one that acted just before is undone
by the reset. The first line counted after the reset is logged. ``rst_axi_n`` alone leaves the log and VALID as they
are. A clearing write whose ``axi_awready`` and ``axi_wready`` are already high when ``rst_axi_n`` falls still acts
at the end of that ``clk_axi`` cycle. One that has not seen them high by then is dropped and clears nothing.
