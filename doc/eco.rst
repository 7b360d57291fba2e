ECO revision
============

Revision ECO is the base revision with two functional changes, made after netlist freeze on the base routed
layouts. Change a is in the tag partition: a prefetch that allocates a sector inserts it at count 0. Change b is in
the top: a fill that has lost the bank scheduler to hits in eight cycles running is issued in the ninth. The bank
partition is the same in both revisions. The behaviour at the ports is specified in *Interface of the LLC slice*
(*Reuse counters and victims*, *Fill data*) and summarized in the specification under *Revisions*.

Revision C is revision ECO with one more functional change, change c, in the top: the error log keeps the first line
read with an uncorrectable word since VALID was last cleared, and VALID becomes write-1-to-clear. It is made as a
metal-only ECO on the routed top of revision ECO, so it adds no cell and changes only wires.

The base RTL, scripts and testbench stay as they are, so make still rebuilds the base layouts. Each change is a
patch in ``eco/`` that make applies to a copy of the RTL and testbench, and a scripted stage that starts from the
base routed database of its level. Both revisions are delivered, and each is signed off on its own.

Change a: prefetch insertion
----------------------------

The change is in stage 2 of ``llc_tag``, where the sector counts are updated. In the base revision the victim way of
a sector miss is written with count 1. In revision ECO it is written with 0 when the lookup is a prefetch:

.. code-block:: systemverilog

   // base
   assign count_data[way] = sector_hit ? ((count[way] == 2'd3) ? 2'd3 : count[way] + 2'd1)
                                       : (victim[way] ? 2'd1 : ((count[way] == 2'd0) ? 2'd0 : count[way] - 2'd1));

   // revision ECO
   assign insert_count = is_prefetch ? 2'd0 : 2'd1;
   assign count_data[way] = sector_hit ? ((count[way] == 2'd3) ? 2'd3 : count[way] + 2'd1)
                                       : (victim[way] ? insert_count : ((count[way] == 2'd0) ? 2'd0 : count[way] - 2'd1));

``count_write`` is unchanged: a sector miss still writes all four candidates, and a prefetch that finds its sector
still writes none. Only bit 0 of the inserted value changes, so the registers whose next state changes are bit 0 of
the 512 sector counts (``u_reuse.g_way[w].counters[s][0]``). No register is added. Each way's bit 0 is one signal
that fans out to the 128 counts of that way, so the change is expected to replace one gate for each way, at the root
of that fan-out. The ECO stage reports the cut that it actually finds.

The counter path stays within one cycle. It starts at the stage-2 index registers, reads the four counts and
pending bits from the flop array, compares them in the victim choice, selects the new counts and writes them back at
the same indices on the next edge, so a lookup of the same set in the next cycle reads the new values. The ECO adds
nothing to the late part of this path. ``is_prefetch`` is decoded from the stage-2 opcode register at the start of
the cycle. ``victim[way]`` selected a constant in the base revision and selects this early signal in revision ECO,
so the depth from the victim choice to the count input does not grow. In the base revision's passing sign-off of
the tag partition (the run recorded in the run table), the worst setup slack at a count input is 139.1 ps at
``func`` SS, from ``s2_index[10]`` to ``u_reuse.g_way[0].counters[123][0]``, against 68.7 ps for the whole
partition. The worst hold slack at a count's data input is 45.8 ps at ``func`` FF.

Change b: fill priority
-----------------------

The change is in ``llc_scheduler``. In the base revision the request vector is the hit requests whenever any bank
offers a hit operation, else the fill requests, and a round robin picks one bank. Revision ECO gives each bank a
3-bit count of the cycles in which its fill lost to hits. A fill that loses an eighth cycle holds busy for the next
cycle every other bank that would be free in it, through the banks' own busy timers, so that no hit can request in
that cycle and the fill wins it:

.. code-block:: systemverilog

   for (genvar b = 0; b < BANKS; b++) begin : gen_fill_wait
     assign fill_beaten[b] = fill_request[b] && !grant[b] && (hit_request != 4'b0000);
     assign fill_eighth[b] = fill_beaten[b] && (fill_lost[b] == 3'd7);
     assign hold_bank[b] = (fill_eighth & ~(4'b0001 << b)) != 4'b0000;

     always_ff @(posedge clk) begin
       if (!rst_n || !fill_request[b] || grant[b]) begin
         fill_lost[b] <= 3'd0;
       end else if (fill_beaten[b] && (fill_lost[b] != 3'd7)) begin
         fill_lost[b] <= fill_lost[b] + 3'd1;
       end
     end
   end

   // in each bank's busy timer, after the grant and ahead of the count-down
   end else if (hold_bank[b] && timer[b] <= 2'd1) begin
     timer[b] <= 2'd1;
   end else if (timer[b] != 2'd0) begin
     timer[b] <= timer[b] - 2'd1;
   end

A held bank offers no request for one cycle, exactly as after a single-cycle operation, and its queue, its head
and the operation port keep their state. The request select, the round robin and the grant are the base
revision's, so the change reaches the base logic only at the timers' inputs. The count stops at seven, and the
eighth loss is the cycle in which the hold is set, so three bits give the nine states that the rule needs (no loss,
one to eight losses). The new registers are ``fill_lost[0..3][2:0]``, 12 flops.

The fill still requests in the ninth cycle. Its bank was not granted, so its timer stays at zero, the queue head
stays (nothing is popped), no PROBE can issue (the queue is not empty) and the pool slot of a write miss's fill
stays ready. Every other bank is busy in that cycle: a bank granted in the eighth by its new operation, a bank
with two or three busy cycles left by its count, and a free bank or one in its last busy cycle by the hold. The
fill is then the only request, and the round robin grants it.

The requests and the grant that the count reads are kept wires (the ``keep`` attribute) in the patched RTL.
Synthesis then builds the count and the hold from them, and the ECO stage takes them from the base layout's own
nets, which it finds by their function. An earlier form of change b, in which a priority flag overrode the grant,
made synthesis rebuild the request select, the round robin and the grant together with the flags, so that no base
net was left to patch and the copied cone took 2,331 cells (run eco-5).

At most one fill waits at the scheduler. The tag partition sequences fills one at a time, and each fill starts with a
PROBE, which issues only when every bank queue is empty and every bank is idle. While the PROBE waits, the operation
port is closed, so the FILL of the previous fill is issued before the next fill's PROBE, and ``fill_request`` is
one-hot or zero. A count per bank is kept all the same, so that the rule still holds if the fill sequencer ever lets
two fills reach the scheduler. With one waiting fill, two fills holding each other's banks in the same cycle cannot
happen.

A fill has lost a cycle when all of these hold in it:

* it is the operation that its bank offers (the head of the bank queue, or the arriving operation when the queue is
  empty),
* its bank is free and its data is ready, so ``fill_request`` is high, and
* a hit operation of another bank is issued.

The count clears in every cycle in which the bank offers no fill request and in the cycle in which its fill
is issued. A fill from the mesh always has its data, and a fill of a full-line write miss requests only once its pool
slot holds the data, so its count starts then. Operations of one bank keep their lookup order, so only hits to other
banks can pass a fill.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Case
     - Issued
     - ``fill_lost`` after the edge, banks held
   * - 1
     - A fill for bank 0 arrives on the operation port while a hit waits at the head of bank 2's queue
     - the hit
     - 1, none
   * - 2 to 7
     - A hit of banks 1 to 3 is offered in every cycle
     - a hit
     - 2 to 7, none
   * - 8
     - The same
     - a hit
     - 7, banks 1 to 3 for cycle 9
   * - 9
     - The same, but banks 1 to 3 are busy
     - the fill
     - 0, none
   * - any
     - ``rst_n`` low in mid-count
     - nothing (the queues clear too)
     - 0, none

A core reset clears the counts with the queues, and the fills of misses sent before the reset are dropped, so no
count survives a reset. In ``shift`` the flops are on the scan chains, and the reset that follows a scan load clears
them.

In both revisions a fill already stops waiting in three cases. It goes once a second operation for its bank is
queued (its own request's READ or MERGE, an EVICT_READ, or any later operation to that bank), because the full queue
closes the operation port and the hits ahead drain. It goes once the next fill's PROBE arrives, for the same reason.
And it goes in the first cycle in which no hit is ready. Change b therefore shows only for a fill with no operation
of its own bank behind it (a prefetch fill, or the fill of a full-line write miss) while a hit for another bank is
ready in every cycle.

Timing of change b
~~~~~~~~~~~~~~~~~~

The request select sits on the top's path from the tag partition's operation port through the slot-ready mux and
the resource check to ``request``, ``grant``, ``granted`` and the command register. In the base top's final timing
at ``func`` SS the worst such path, from ``u_tag`` to ``u_scheduler.cmd_set[1]``, has 98.7 ps of slack, against
93.1 ps for the whole top. Revision ECO leaves this path as it is. The hold ends a parallel path at the timers'
inputs: from the same requests and the grant through the eighth-loss test and the other banks' OR to bit 0 of each
timer, about three stages more than the grant's own path into the timers. The ECO top's sign-off slack decides.

Lost cycles at the slice's ports
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Change b acts only on a fill's eighth lost cycle running, so it cannot be seen at the slice's ports as long as no fill
loses more than seven cycles running. Seven is therefore the bound that the slice bench holds every RTL run to, in
both revisions.

The flow control of the mesh ports limits how fast hit operations can become ready, but not for how long. Every READ
takes one of the three read credits, and a credit comes back when a line enters the read-data output stage, which
holds each line for two cycles. Every WRITE needs a pool slot that holds both beats of its line, and the write-data
port takes one beat a cycle. In n cycles the scheduler can therefore issue at most 3 + n/2 READs and 4 + n/2 WRITEs
(rounded up), and EVICT_READs of dirty victims add to these with the eviction buffer's own room. A bank is busy in
the cycle after each of its operations (three cycles after a MERGE), so a run needs hits of at least two other
banks, which a stream to banks 1 to 3 supplies. Reads and full-line writes together can thus supply one hit a cycle,
which is as fast as the scheduler grants, and the sum of about 7 + n is never below n. The ports alone do not bound
the run below eight. What ends a run in practice is the latency of the two loops, the return of a credit and the refill
of a slot, which the write data and the read data of the stream cannot always cover.

The bound is therefore checked and measured, not derived. The slice bench's ``ordering`` run ends with a prefetch
fill in bank 0 against 64 hits to banks 1 to 3 arriving one a cycle, in two patterns (reads and full-line writes
alternately, and two reads then two writes), with the fill released after 0 to 7 requests of the stream. In both
revisions the longest runs are 7 lost cycles with the paired stream released after 2 or 7 requests and 6 with the
alternating stream released after 5 (run lost-1 in the run record *ECO revision: bench, coverage and mutants*). A
sweep of 16 stream patterns with release points 0 to 47, on the base RTL with three seeds, found no run longer than
7 (run lost-2). The margin is thus zero: the ports bring a fill to seven lost cycles running, one short of the cycle
at which change b acts, and no test has found an eighth.

The check is a checker module (``tb/llc_lost_cycles.sv``) that the bench runner binds into every ``llc_scheduler``.
It counts, per bank, the cycles running in which ``fill_request[b]`` is high, ``grant[b]`` is low and a hit is
granted (``grant & hit_request``), asserts that the count stays at or below the bound, and hands a failure to the
bench, which prints it as a ``BENCH ERROR``. The bench prints the longest run of the whole run in its summary
(``BENCH lost cycles`` and ``FIGURE lost_cycles_longest``). The checker reads internal signals, so it exists only in
RTL runs. A netlist has no ``llc_scheduler``, and the binding attaches nothing there. Sign-off's bench does not
compile the checker either, because sign-off's design check rejects a bench that reaches inside the design. The
runner passes ``+lost_cycles`` to every run, so that an RTL run without the checker fails instead of skipping it.

Assertions
~~~~~~~~~~

The patched scheduler carries these assertions, which every run of either bench on the patched RTL checks:

.. list-table::
   :header-rows: 1

   * - Property
     - Fails when
   * - ``one_fill``: ``$onehot0(fill_request)``
     - two fills wait at the scheduler at once
   * - ``count_clears``: ``grant[b] |=> fill_lost[b] == 0``
     - the count survives its fill's grant, so that the next fill would win early
   * - ``ninth_cycle``: ``fill_request[b]`` after eight cycles running in which it requested, was not granted and a
       hit requested, implies ``grant[b]``
     - a fill loses a ninth cycle, or a hit passes a fill whose eighth loss held the other banks. The history is
       taken with ``$past`` from the requests and the grant, not from the count.

A cover property (``reset_at_five``) marks a core reset with a fill count of 5 (``!rst_n && fill_lost[b] == 5``) and
prints a line. Verilator runs a cover's action only in a build with ``--coverage-user``, which ``make eco-cross``
uses.

Change c: first error log
-------------------------

The change is in ``llc_registers``, the top's register block. In the base revision and revision ECO every line read
with an uncorrectable word loads its line address into the log and sets VALID, which only a core reset clears. In
revision C the address loads only while VALID is clear or being cleared, and a write of 1 to ERR_ADDR_HI[31] with
byte strobe 3 clears VALID:

.. code-block:: systemverilog

   // base and revision ECO
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       error_address <= 42'd0;
       error_valid <= 1'b0;
     end else if (event_ue) begin
       error_address <= error_la;
       error_valid <= 1'b1;
     end
   end

   // revision C
   assign error_clear = write_now && write_word == ADDR_ERR_ADDR_HI && access_write_strobe[3] && access_write_data[31];
   assign error_keep = error_valid && !error_clear;

   always_ff @(posedge clk) begin
     if (!rst_n) begin
       error_address <= 42'd0;
       error_valid <= 1'b0;
     end else if (event_ue && !error_keep) begin
       error_address <= error_la;
       error_valid <= 1'b1;
     end else if (error_clear) begin
       error_valid <= 1'b0;
     end
   end

The clear is decoded as the other register writes are, from ``write_now`` (an access in the ``clk`` cycle that ends
on a ``clk_axi`` edge), the word address, byte strobe 3 and data bit 31. ``error_keep`` is high while VALID is set
and no clearing write acts, so a line counted in the cycle of a clearing write is logged and VALID stays set. The
rules at the registers, with the resets and the phase of the divided clock, are in *Interface of the LLC slice*
(*Error log*).

.. list-table::
   :header-rows: 1

   * - Register
     - Flops
     - Next state in revision ECO
     - Next state in revision C
   * - ``u_registers.error_address[41:0]``
     - 42
     - ``error_la`` when ``event_ue``
     - ``error_la`` when ``event_ue`` and VALID is clear or being cleared
   * - ``u_registers.error_valid``
     - 1
     - set by ``event_ue``
     - set by ``event_ue``, else cleared by a clearing write

No other register changes, and none is added. The log already holds everything that the first line needs: the 42
address flops and VALID, whose value tells whether the address may still load. The clear needs no flop of its own,
because ``write_now`` is already high for exactly one ``clk`` cycle for each register write, and ``write_now``, the
word address, the strobes and the data already reach ``llc_registers`` for the other registers. ERR_ADDR_HI is read
through the existing read multiplexer, so no signal leaves the register block that did not before, and no port of
the block or of the slice changes.

The synthesized top of revision C (run metal-1, ``make llc_slice-metal-synth``) differs from the ECO top's
synthesized netlist in the next state of exactly these 43 flops, which ``make llc_slice-metal-cones`` lists. Its new
logic is 15 cells:

.. list-table::
   :header-rows: 1

   * - Function
     - Cells in the synthesized top of revision C
   * - clearing write: ``write_now``, ten address bits, strobe 3 and data bit 31
     - AND5, AND4, two AND3, AND2, NOR2 and five inverters
   * - VALID in true polarity
     - one inverter
   * - load select of the 42 address flops, and VALID's next state
     - two AO32 and one inverter

They take the place of an AND2, an inverter and an AOI21 of the ECO top. The address flops keep their load
multiplexers, and only the select changes. In the routed top of revision ECO, 40 of the 42 multiplexers read the
select's root gate (an AND2 of ``event_ue`` and the core reset) through buffers, and two read ``event_ue`` directly.
The metal stage therefore drives the new select into that root and also rewires those two pins. Mapped onto
two-input spare cells (NAND2, NOR2, inverters, AOI21, OAI21), the clear term of 14 inputs takes up to 13 gates, fewer
where the routed top already holds part of it, such as ``write_now``. With ``error_keep``, the select and VALID's
input, the cone is expected to need about 15 spare cells. The routed top of revision ECO of run clean-4 held no
spare cell, and the metal stage runs on the ECO top of release 1.2, whose base revision carries them (*Floorplan*,
"Spare cells"). The cone that it builds there is in *Metal stage* below.

``flow/eco/cones.py``, which the ECO stages use, finds the same 43 registers, but its patch does not measure this
cone. For a change without new registers it makes no cut search and follows each changed endpoint back on its own. On
the routed top of revision ECO it also finds that the 16 registers of change b (``fill_lost`` and bit 0 of each
timer) differ from the ECO top's synthesized netlist in a few of 4,096 random register states, and patches them as
well. Its patch copies 1,385 gates there (run metal-1), and 103 against the synthesized netlist of revision ECO (run
metal-2).

Sources and sign-off of revision C
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make metal-sources`` applies the ECO patches and ``eco/metal.patch`` to a copy of ``rtl/`` and ``tb/`` in
``build/metal``. The bench patch of revision C, ``eco/bench_metal.patch``, is applied after them once it exists. Until
then the copy holds the bench of revision ECO, which fails on revision C only where the error log differs: in run
metal-3 the ``ecc`` run reported 25 errors, every one a read of ERR_ADDR_LO or ERR_ADDR_HI that showed the first
logged line where revision ECO expects the last, and the other eleven runs passed. ``designs/llc_slice_metal.json``
reads the RTL and bench from ``build/metal`` and gives the bench the defines ``LLC_REVISION_ECO`` and
``LLC_REVISION_C``.

``signoff/llc_slice_metal.toml`` has the ECO top's limits, modes, port budgets, partitions, crossings and
allowances, with the synthesized netlist and layout in ``build/llc_slice_metal``. Its frozen table starts from the
routed top of revision ECO:

.. code-block:: toml

   [frozen]
   start = "build/llc_slice_eco/final.def"
   keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
   layers = ["V0", "V7", "M8", "V8", "M9", "V9"]

with a goal of 0 on each of ``cells_added``, ``cells_removed``, ``cells_resized`` and ``cells_moved``, and a goal
of at most 50 on ``nets_rerouted``. Both the layers and that count follow from the metal stage, as *Metal stage*
explains.

Reference model and testbench
-----------------------------

The testbench patch gives the reference model a revision argument, ``new(entries, revision)``, with the values
``REVISION_BASE`` (the default) and ``REVISION_ECO``. The bench passes ``REVISION_ECO`` when it is compiled with
the define ``LLC_REVISION_ECO``, which the ECO designs' bench settings give. The model differs in one place: a
sector miss of a prefetch sets the victim's count to 0 under ``REVISION_ECO``. The model does not predict the cycle
of a fill, so change b is checked by the scheduler's assertions, by the directed cases below and by a testbench of
the scheduler alone. The runner ``tb/run_bench.sh`` of the patched copy also takes ``BENCH_JOBS`` (build threads) and
``BENCH_FLAGS`` (more Verilator options, such as ``+define+LLC_REVISION_ECO``).

The bench already has its twelve runs, so the new directed cases join the end of the ``ordering`` run. Each starts
from a cleared cache after a core reset of 8 cycles, with the keys of the first case written again, so that every
pass sees the same sets and cycles.

.. list-table::
   :header-rows: 1

   * - Case
     - Sequence
     - Base revision
     - Revision ECO
   * - prefetch victim
     - The bench searches with the model's index functions for a sector T and four sectors for T's candidates, each
       sharing no other set with T's candidates, so that no later allocation ages them. A miss takes the lowest
       invalid way, so fillers come first: each candidate of a sector in a lower way is taken by a read miss of a
       filler that also shares no set with T's candidates. A3 is then placed in way 3 and A0 in way 0 by read misses
       and read once more (count 2), D in way 1 by a full-line write miss (count 1, one dirty line) and P in way 2 by
       a prefetch whose fill completes. Before the read of T the bench compares the model's four counts with the
       case, and takes a line of T whose data row has an empty frame, so that T's fill retires nothing. A read of T
       then misses, and D's line is read again.
     - counts 2, 1, 1, 2. D is the victim: one eviction, and the read of D misses.
     - counts 2, 1, 0, 2. P is the victim: no eviction, and the read of D hits.
   * - fill against hits
     - Four lines of one data row are read into banks 0 to 3. A prefetch P of a line in the next, empty row goes to
       bank 0, and its fill is held. 96 requests then arrive one a cycle: reads and full-line writes, alternately, to
       the lines in banks 1 to 3, with a read of P's line among them and ``mesh_rdat_ready`` high. P's fill is
       released after the sixth request, and the read of P's line, held off until the fill is written, gives the
       cycle of that write at the ports.
     - The read of P's line returns before the stream's last read.
     - The same.
   * - reset in mid-count
     - The fill against hits case with a core reset 20 cycles after P's fill's last beat, while the FILL waits at the
       scheduler after three lost cycles. In the first cycle after the reset a read is offered on the mesh port and a
       register read is started. The slice is then configured, and the fill case is run again.
     - The read is accepted only after ``CTRL.ENABLE``, the register read returns ``CONFIG``, and the read of P's line
       returns as many cycles after the fill, and before as many stream reads, as in the first pass.
     - The same.

The fill cases of the slice bench cannot tell the revisions apart. In the fill against hits case the scheduler has a
cycle with no hit ready within three cycles of the FILL's arrival, and the fill is written then in both revisions.
No fill of any slice bench run loses more than seven cycles running (*Lost cycles at the slice's ports*), so the
other banks are never held there.

The scheduler testbench (``tb/llc_scheduler_tb.sv``, added by the testbench patch) drives the scheduler's ports alone,
with every resource ready, and reads the issue order from the command register. It runs in five ways:

.. list-table::
   :header-rows: 1

   * - Run
     - Sequence
     - Base revision
     - Revision ECO
   * - ``+test=priority``
     - A FILL for bank 0 arrives behind a read waiting in bank 2's queue, followed by 40 reads of banks 1 to 3, one a
       cycle. Then a FILL against 5 reads, which goes in the first cycle with no read, and the first stream again.
     - The FILL passes the queued read and all 40 reads (41 hits), and 6 in the short stream.
     - The FILL passes exactly 8 hits in both long streams, and 6 in the short one.
   * - ``+test=reset``
     - The long stream, with ``rst_n`` asserted for 2 cycles when the count holds 5. In the first cycle after the reset
       a read is offered. After the INIT walk the long stream runs again.
     - The port is not ready in the first cycle after the reset, and the FILL then passes 41 hits.
     - The same, the FILL then passes exactly 8 hits, and the cover of a reset with a count of 5 is hit.
   * - ``+test=slot``
     - The long stream with the FILL of a write miss, whose pool slot is taken away for 2 cycles after 4 hits
     - The FILL passes 41 hits.
     - The count restarts when the slot is ready again, and the FILL passes 16 hits in all, the last 8 after the slot
       is ready again.
   * - ``+test=alternate``
     - A FILL for bank 0 behind a read waiting in bank 2's queue, then 40 reads of banks 1 and 2 in turn, one a
       cycle, and again with the two banks swapped. At the eighth loss the bank granted in the seventh is in its last
       busy cycle.
     - The FILL passes 41 hits in both streams.
     - The FILL passes exactly 8 hits in both streams.
   * - ``+test=two_fills``
     - FILLs for banks 0 and 1 against reads, which the tag partition never sends
     - passes (no assertion)
     - must fail on the assertion ``one_fill``

``make eco-cross`` runs the ``ordering`` run of the slice bench and the ``priority``, ``reset``, ``slot`` and
``alternate`` runs of the scheduler bench four ways, with the RTL of either revision and the benches built for either revision, each with
``--coverage-user``:

.. list-table::
   :header-rows: 1

   * - RTL
     - Bench revision
     - Required
   * - base
     - base
     - pass
   * - base
     - ECO
     - fail on the prefetch victim (slice bench) and on the fill priority (either bench)
   * - ECO
     - base
     - the same, and the cover of a reset with a count of 5 is hit
   * - ECO
     - ECO
     - pass, and the cover is hit

It then runs ``make eco-assertions``, which shows each assertion of the patched scheduler failing on a bad input:
``one_fill`` on the ``two_fills`` run, ``ninth_cycle`` on a scheduler that never holds the other banks, and
``count_clears`` on one whose count is not cleared by the grant, each with the ``priority`` run, and ``ninth_cycle``
on a scheduler whose hold reaches only a bank at rest, with the ``alternate`` run.

Scan and clock
--------------

Change a adds no flop. The 12 flops of change b are scan flops of the same type as their neighbours. The ECO stage
places them beside the logic that they read and drive, in the scheduler, and splices each behind the nearest scan
flop of the base layout or behind a new flop already spliced. On the layouts of release 1.0 all 12 landed in chain
0, which grew from 780 to 792 flops; on the closed base of release 1.1, whose chains are stitched by clock leaf,
they land in chain 6, which grows from 779 to 791 (run clean-4), still under 1,000, and the other chains keep 779
or 780. The scan flops have only an inverted output, so every flop
inverts the shifted data, and an even number of new flops keeps the chain's polarity at its ``scan_out``. The scan
shift simulation takes the chain lengths and order from the ECO layout's own chain report.

No clock buffer is added or resized. The ECO stage connects each new flop to an existing leaf net of ``clk`` near
it, chosen by load so that no leaf ends above the largest leaf of the base tree (62 sinks). In the revision as built
the stage chose ``clknet_leaf_43_clk`` for seven flops and ``clknet_leaf_31_clk``, ``_32_``, ``_35_`` for the rest,
which end with 57 or 58 sinks. The slew and skew of these leaves are judged by the ECO top's sign-off.

Cell counts
-----------

The counts below were estimates from the RTL change. The last column gives what the ECO stages of the revision as
built did (run eco-10 in ``runs/eco_layout.rst``).

.. list-table::
   :header-rows: 1

   * - Level
     - Estimate
     - Limit
     - Measured
   * - ``llc_tag`` (change a)
     - about 10 added (one gate for each way and the opcode decode), up to 30 with repair buffers
     - 200 added or resized, 400 moved
     - 69 added, 7 removed, none resized or moved (run mend-1)
   * - ``llc_slice`` (change b)
     - about 110 added (16 flops, about 60 gates of counts and request select, repair buffers)
     - 200 added or resized, 400 moved
     - 127 added, 6 removed, none resized or moved (run mend-1)

The top's patch copies more gates than the estimate (118 new cells before repair in run mend-1) because the base layout holds the fill requests of only one
bank in a form that the count can read, so the copied cone rebuilds the others from the bank queues' heads and the
resource checks. Both ECO stages hold every net of the base layout that no new cell touches as don't-touch through
repair, so design repair does not rework nets elsewhere, and repair for hold aims just under zero, so it pads no
endpoint that already meets hold.

On the closed base layouts of commit 468458c (the partitions of run clean-3 and the top of run fix-1), the same
stages add 68 cells to the tag partition and 122 to the top, with 16 removed from the top and none resized or moved.

Every unchanged cell stays locked through placement and repair, and only new cells and the cells being resized may
move, so the moved count is bounded by the added and resized cells. The ECO stage reports the moved cells after
repair, and sign-off bounds them again. Removed cells (the replaced gates) are not limited.

ECO stage
---------

The stage for each level runs from ``make llc_tag-eco`` and ``make llc_slice-eco`` into ``build/llc_tag_eco`` and
``build/llc_slice_eco``. Its steps, in order:

#. Apply ``eco/llc_tag.patch``, ``eco/llc_slice.patch`` and ``eco/bench.patch`` to one copy of ``rtl/`` and
   ``tb/`` in ``build/eco``. Both ECO designs read their RTL and bench from this copy, because the bench of either
   level simulates the whole slice, which must be of revision ECO.
#. Synthesize the patched level with the base revision's synthesis script and settings. This netlist is the ECO
   sign-off's synthesized netlist.
#. Compare it with the base synthesized netlist, register by register, to list the registers whose next state
   changed and the new ones. The list must match the registers named above.
#. From each of these registers, walk the new netlist's fan-in back to the first nets that have an equal in the
   base routed layout: register outputs by name, and other nets by their values in a random simulation of both
   netlists from the same register states. These nets are the cut points. The sign-off equivalence check later
   proves the patched layout's netlist equal to the ECO netlist, so a wrong cut fails there.
#. Read the base routed layout with its parasitics, remove the fill cells, and copy the gates between the cut
   points and the changed registers into it. Connect the new flops to their clock leaf, ``scan_en`` and their chain.
   Remove every gate that is left without a load.
#. Lock every unchanged cell and run detailed placement, so that only the new cells are placed.
#. Repair design rules and timing with the base layout's repair settings, with the unchanged cells still locked. A
   cell is unlocked only while it is resized, and may then move only to a legal site nearby. Every buffer added and
   every cell resized counts against the limits. Report the moved cells after this step.
#. Route incrementally: destroy the wires of every net whose pins changed or moved, and route them with the rest of
   the routing in place. Repeat antenna repair and detailed routing until both are clean.
#. Fill, connect the supplies, and write the layout, netlist, GDS, abstract and timing views.
#. Report the cells added, removed, resized and moved against the base routed layout, the chain lengths, and the
   clock leaves of the new flops.

The top's ECO stage uses the tag partition's ECO views and GDS. Its abstract is that of the base revision,
because change a keeps the partition's pins and outline.

Metal stage
-----------

Revision C is made from the routed top of revision ECO without changing its base layers: every cell, fill included,
stays where it is, and change c is wired from the spare cells that the base revision placed. You run it with
``make metal``, which makes the patched sources in ``build/metal`` and writes everything into
``build/llc_slice_metal``. The steps are:

#. Synthesize the top of revision C with the ECO top's settings (``flow/eco``'s synthesis rule, on ``build/metal``).
#. Time the routed top of revision ECO on its own extraction, in the functional mode at the slow corner, and write the
   latest arrival and the required time of every pin (``flow/metal/arrivals.tcl``, into ``start_timing.txt``).
#. Find the changed endpoints: those whose next state differs between this netlist and the ECO top's synthesized
   netlist, in 16 rounds of random and biased register states (``flow/metal/cone.py``). Only
   ``u_registers.error_*`` may change, and the stage stops otherwise.
#. Choose patch sites in the routed netlist: a net that takes a new driver, or a pin that moves to a new net, where
   the new function fixes changed endpoints and leaves every other endpoint with the layout's own function. Sites
   that fix the most endpoints for the fewest new gates come first. A site may break up to four endpoints that must
   keep their function, if it fixes more than it breaks, and each of those then gets a site of its own.
#. Build each site's new function from nets that the routed top already has. A wide AND term, such as the clearing
   write's decode, is built from the layout nets within 300 um of the changed registers that give part of it, and
   the inputs with no such net near are combined in the spare cluster nearest them into one far term. Where several
   layout nets within 60 um of the changed registers carry the same value, the one whose value gets there first is
   read.
#. Map this logic onto the spare masters alone (``tools/spare_map.tcl``), timed by the start layout. Each input
   arrives when its layout net reaches the changed registers, and each output is required by the earliest of its
   loads. A far term arrives when its latest input has reached its cluster and passed a tree of spare gates, a
   repeater and the wire back. The mapping then reads the latest inputs in the last gates before the outputs.
#. Give each gate the nearest free spare of its master in the cluster nearest its own pins. A unit-drive spare that
   drives a patched net keeps only the load with the least required time, and a spare BUFx4 beside it drives the
   others. A net read more than 150 um from its nearest pin is repeated by a spare buffer beside that pin, where a
   cluster lies near it. Where the wire left is longer than 300 um, the buffer of the cluster nearest the readers
   within 300 um repeats it again, until the last stage is within 300 um of them. A stop must bring the wire at
   least 50 um nearer the readers, and where no cluster within 300 um does, the nearest cluster that does is taken
   and the stage says so.
#. Check the patched netlist: the changed endpoints against revision C for every value of their inputs, the other
   endpoints against the layout in eight rounds of random states. The stage stops on any difference.
#. On the routed database, connect the spares (their inputs come off their ties), cut the old drivers off the
   patched nets, move the patched pins, and take up the wires of every net whose pins changed
   (``flow/metal/edit.tcl``).
#. Route only those nets. Every other net is held as special wiring of the same shapes in a scratch layout, so the
   router cannot move it, and the routed nets are spliced back into the start DEF (``flow/metal/held_nets.py``,
   ``route.tcl``). The nets that cross the top, repeated or not, go on M6 and M7. Every routed net keeps twice the
   least spacing, and those that cross the top four times on M6 and M7.
#. Check the whole final layout against the routing rules and for opens, and write the database, netlist,
   parasitics, GDS, views and the timing reports of each mode and corner, as the ECO stage does.

The arrival estimate adds 0.75 ps for each micron of new wire and 50 ps for each level of spare gates. These are the
figures of run metal-10 (*Revision C as a metal-only change*, "Timing the cone by arrival"): the far inputs' unrepeated
branches took 0.71 to 0.78 ps/um, the repeated crossing 0.63 ps/um with its buffer, and the far term's spare gates 19 to
81 ps each. The held clock nets carry no routing rule as special wiring, so without the spacing rule the router lays new
wires on the track beside a clock wire. In run metal-11 one far input ran 122 um beside the divider's clock, coupled
13.5 fF onto it, and hold at the fast corner fell 4.9 ps in sign-off.

``make final-check-llc_slice_metal`` runs the floorplan and scan target check on the result, with the spares that
the stage used named in ``CHECK_SPARES_USED``, and ``make metal-check-fails`` shows that the patch check stops on
a wrong gate and the hold step on a moved wire. ``make signoff`` builds and signs off revision C after revision ECO,
and ``make handoff`` hands it off with its patch and scripts.

The cone on the ECO top
~~~~~~~~~~~~~~~~~~~~~~~

On the ECO top built with the AXI4-Lite slave's reset mend and the mended hold of change b (run mend-1), the stage
found the 43 registers of the error log and chose these sites:

.. list-table::
   :header-rows: 1

   * - Site
     - New function
     - Endpoints
   * - ``net677``, the address flops' load select (the root NAND2 and the B2 pins of 45 address multiplexers), new
       driver
     - the select of revision C
     - 42 address flops
   * - VALID's input (``_24791_``), new driver
     - VALID's next state of revision C
     - ``error_valid``
   * - ``_19021_`` and ``_19022_`` in the logic of UE_COUNT's two low bits, which the new select would change, new
       drivers
     - their function in revision ECO
     - ``ue_count[0]``, ``ue_count[1]``

The clearing write's decode is an AND term of 14 inputs. Ten come from eight layout nets near the register block.
Address bits 6 to 9 reach nothing near it, since their flops sit at the east end (x = 790 um), so they are combined
there into one far term in the ``address`` cluster, by two NAND2, a NOR2 and an inverter. The cone's timing puts the
far term at the register block at 1,215 ps.

The far term travels 603 um west to the register block, through a spare BUFx4 in each of the ``address``, ``relay``
and ``axi`` clusters, with hops of 228, 202 and 279 um (*Floorplan*, "Spare cells"). The unit-drive spares that drive
the select and ``_19021_`` keep only their most critical load, and a spare BUFx4 beside each takes the others.

.. list-table::
   :header-rows: 1

   * - Cluster
     - Spares used
   * - ``band``
     - 3 NAND2x1, 5 NOR2x1, 5 INVx2, 3 OAI21x1, 1 AOI21x1 and 1 AOI22x1 for the cone, 1 BUFx4 for the select's
       multiplexer pins
   * - ``registers``
     - 2 OAI21x1, 1 AOI21x1 and 1 INVx2 for the cone, 1 BUFx4 for the other load of ``_19021_``
   * - ``relay``, ``axi``
     - 1 BUFx4 each, the far term's second and third repeaters
   * - ``address``
     - 2 NAND2x1, 1 NOR2x1 and 1 INVx2 for the far term, 1 BUFx4 that drives it west

Every gate found a spare in the cluster nearest it. The 31 spares are listed in
``build/llc_slice_metal/metal_spares_used.txt`` and in the spare report, with their places.

Nets and layers
~~~~~~~~~~~~~~~

The 67 nets whose pins change are rerouted, and no other: 4 nets with a spare as their new driver, 17 nets that
spares read, 19 spare ties whose loads were taken, 2 nets that take the moved pins of a split driver, and 25 new
nets among the spares and through the three repeaters. That is more than the goal of at most 50, which the stage's
count of 49 on the ECO top of release 1.2 set, and the miss stands in ``signoff/pending``. The new synthesis of the
register block leaves change c two patched nets for UE_COUNT and a wider cone than on that top. Each net is taken up
whole and routed again, so together they draw on M1 to M7 and V1 to V6. Only V0, V7 to V9, M8 and M9 keep every
shape, which is what the frozen table asks.

Timing
~~~~~~

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Revision ECO, setup / hold (ps)
     - Revision C, setup / hold (ps)
   * - func, slow
     - 57.0 / 33.0
     - 57.0 / 33.1
   * - func, fast
     - 416.4 / 14.3
     - 416.8 / 14.3
   * - shift, slow
     - 740.5 / 33.0
     - 740.3 / 33.1
   * - shift, fast
     - 1007.4 / 14.3
     - 1007.3 / 14.3

These are the stages' own final timing in run mend-1. The worst setup path of both revisions is change b's, from
the tag partition into ``u_scheduler.timer[0][0]``. Sign-off reads setup +74.1 ps and hold +14.1 ps on revision ECO, and +52.3 ps and +14.0 ps
on revision C, with no pin over the slew limit (run mend-1).

Sign-off
--------

Each changed level has its own sign-off configuration (``signoff/llc_tag_eco.toml``, ``signoff/llc_slice_eco.toml``)
with the same locked limits as its base configuration and the same modes, ports and macros. Its design file
(``designs/llc_tag_eco.json``, ``designs/llc_slice_eco.json``) reads the RTL and bench from ``build/eco`` and gives the
bench the define ``LLC_REVISION_ECO``, so you run ``make eco-sources`` before it. The tables that differ from the base
configuration are these, for the tag partition:

.. code-block:: toml

   design = "designs/llc_tag_eco.json"

   [files]
   synth = "$build/llc_tag_eco/synth.v"
   def = "$build/llc_tag_eco/final.def"
   gds = "$build/llc_tag_eco/final.gds"

   [frozen]
   start = "$build/llc_tag/final.def"
   keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]

   [[goal]]
   figure = "eco_cells_changed"
   value = "cells_added + cells_resized"
   max = 200

   [[goal]]
   figure = "cells_moved"
   max = 400

and for the top, with the same goals:

.. code-block:: toml

   design = "designs/llc_slice_eco.json"

   [files]
   synth = "build/llc_slice_eco/synth.v"
   def = "build/llc_slice_eco/final.def"
   gds = "build/llc_slice_eco/final.gds"

   [frozen]
   start = "build/llc_slice/final.def"
   keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
   except = ["u_scheduler.fill_lost*"]

The top's ``[[macro]]`` entry for ``llc_tag`` takes ``build/llc_tag_eco/views`` and ``build/llc_tag_eco/final.gds``,
and the banks keep their base views. The clock tree check allows exactly the new flops as sinks, so it also shows that
no clock buffer was added or moved. The frozen check compares wires layer by layer, and the rerouted signal wires
share every layer with the power grid, so no layer is kept. The grid is covered by the grid and drop checks as in the
base revision, and the ECO stage edits no supply net. No frozen key holds the macros in place, and ``cells_moved``
would pass a moved macro, so the project's floorplan and scan target check also compares the origin and orientation
of every macro (the SRAMs in the tag partition, the four banks and the tag partition in the top) with the base layout
when it runs on an ECO layout. The base revision's own scripts (scan shift, four-state reset, flat timing and the
floorplan and scan targets) run on the ECO layouts too.

In run release-1 (``runs/release.rst``) the ECO tag partition passed with the release bars, and the ECO top passed
every check but ``record``, whose power figure had been recorded in a build folder that counted the banks by their
Liberty views alone. The top's goals passed there (177 cells added, none resized or moved), with setup +46.1 ps
and hold +7.6 ps.

On the closed base layouts of release 1.1, run clean-4 (a clean-checkout ``make signoff`` of commit c5cf177 with
the release bars, ``runs/release.rst``) built both ECO stages again and signed both ECO levels off: ``SIGNOFF PASS
llc_tag_eco`` with 68 cells added and none resized or moved, setup +62.8 ps and hold +10.3 ps, and ``SIGNOFF PASS
llc_slice_eco`` with 122 cells added, 16 removed and none resized or moved, setup +83.5 ps and hold +5.3 ps. The
ECO top's chain 6 holds the 12 new flops, and ``make eco-scan-shift`` shifted every chain of the ECO netlists.
