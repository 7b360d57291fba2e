Design review
=============

The plan was reviewed before design work started, and each later change to the architecture was reviewed again
in the same way. The plan was read against the requirements by working concrete cases through it step by step
(colliding sectors, back-pressure on each channel, resets, the first cycle after a reset), and by recomputing its
budgets (area and pins against the floorplan, timing across boundaries and corners, clocks, power and hit
throughput). Only faults that could be shown with a failing case were recorded. The two model checks described in
*Model checking of the protocol and the pipeline* were then run on the specification, and their findings are in
the same table.

A bench run is named by its ``+test=`` argument of the top-level testbench (``llc_slice_tb``). A model run is
named by its check in ``make model``.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 38 8 30 24

   * - Failing case
     - Severity
     - Fix, or the reason for none
     - Covering test or run
   * - Sector A misses into way 3, set 5. Before its fill returns, sector A + 127 misses into the same set and the lowest count chooses A's entry. A's fill then sets a line valid in an entry that holds another sector, and later reads return the wrong data. ECO a (prefetch inserted at count 0) makes this likelier.
     - high
     - A pending bit per tag entry (512, read at the four indices beside the counters). A pending candidate is never chosen, and a request whose four candidates are all pending is held off.
     - Bench runs ``random`` and ``exact`` (way-3 and hash collision groups with fills held). Model run ``pipeline``.
   * - A fill retires dirty line A, and A's eviction waits while ``mesh_evict_ready`` is low. A read of A misses, and the memory side returns the old copy.
     - high
     - The PST holds an eviction entry for a victim sector from the cycle it is chosen, and for a retired dirty line from its retirement, until the last eviction word is accepted. Requests that match it are held off.
     - Bench run ``ordering`` (evicted lines read again while their evictions wait); the bench memory model fails a miss for a line whose eviction it is still owed. Model runs ``protocol`` and ``protocol_no_eviction_hold``.
   * - Tag entries are written whole, with no write slot or bypass. Writes to lines 0 and 1 of one clean sector on successive cycles: the second write rewrites line 0 as clean, and line 0 later leaves without an eviction. A request one cycle behind a sector miss also reads the victim's old entry.
     - high
     - A two-entry tag-update buffer per way, read through by every lookup and forwarded into the cycle-2 compare, drained in cycles with no lookup. The cycle-1 compare covers the victim of the lookup ahead.
     - Bench run ``ordering`` (back-to-back writes to one clean sector, then its eviction; a miss followed at once by requests to its victim sector and set). Model run ``pipeline`` covers the victim compare, not the buffer.
   * - ``mesh_req_ready`` is registered. With 31 of 32 fill entries in use, four misses on successive cycles are all accepted, and the last three find no entry after their counters have been updated.
     - high
     - Ready drops while the free fill entries, eviction entries or hold-off queue entries are no more than the requests in flight. A counter write in cycle 2 needs a granted entry.
     - Bench run ``pst_full`` (misses offered one a cycle with fills held, no request lost).
   * - The AXI4-Lite master cannot know the divider's phase. With the wrong phase, an AXI4-Lite input has 110 ps left and an output -50 ps, while timing against the internal ``clk_axi`` passes.
     - high
     - New input ``div_phase`` from the chip divider that clocks the master, on ``clk``, enables the divider's clock gate. Its final form is in the second review below.
     - Every bench run (the bench drives ``div_phase`` from its own divider and checks AXI4-Lite output changes against the master's edges).
   * - A read-modify-write over an uncorrectable word encodes the corrupt data again, so later reads and evictions show no error.
     - high
     - The word is written back with poison check bits (two fixed check bits inverted). An injection register lets the bench create single and double errors.
     - Bench run ``ecc``.
   * - A hit waits at the scheduler (``mesh_rdat_ready`` low) while a fill reuses its frame, and the hit returns another line's data.
     - high
     - The scheduler keeps the operations of one bank in lookup order. A fill or retirement waits behind older operations on its frame.
     - Bench run ``ordering`` (read data held while fills reuse frames of the same data set). Model runs ``pipeline`` and ``pipeline_bank_reorder``.
   * - Held-off writes lose their pairing with the in-order write-data channel, and a partial write miss stalls every hit for a memory round trip.
     - high
     - A four-line write-data pool in the top. Each write takes a slot when it is accepted and keeps it while it is held off or waits for its fill.
     - Bench runs ``ordering`` (writes to a pending sector, then write hits) and ``workload`` (a partial write miss inside the sustained read-hit stream).
   * - A partial-write read-modify-write does not fit the two-cycle bank slot. Its write falls on the edge on which the next operation reads the same single-port SRAMs.
     - high
     - A partial write holds its bank for four cycles.
     - Bench run ``ordering`` (partial write followed at once by a read and by another partial write to the same line).
   * - The request and miss pins were placed in front of the tag partition, where the top has no area and no horizontal layer to reach them.
     - medium
     - All 1,064 mesh pins are in the hub's span of the west edge. Clock and reset are in the north band.
     - Floorplan and scan check (``scripts/check_floorplan.tcl``, pin sides and spans), passing on the placed top (``make floorplan-check-llc_slice``).

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 38 8 30 24

   * - Failing case
     - Severity
     - Fix, or the reason for none
     - Covering test or run
   * - Registering ``div_phase`` puts ``clk_axi`` one ``clk`` period behind the AXI4-Lite master's clock. An input that arrives at 1,100 ps then has only 150 ps left.
     - high
     - The clock-gate enable registers the inverse of ``div_phase``, so ``clk_axi`` rises with the master's clock.
     - Every bench run: the slice's AXI4-Lite outputs must change only after the master's rising edges.
   * - A miss can overtake the eviction of the same line inside the mesh. The eviction entry is freed when the last word is accepted, and misses and evictions travel on separate channels.
     - high
     - The interface requires the memory side to apply an accepted eviction before any miss to that line that it accepts later.
     - The bench memory model checks the rule. Model run ``protocol_late_eviction`` shows the failure without it.
   * - With four hold-off queue entries, four eviction entries and a reserve of three, one held-off request or one dirty eviction closes the request port to every hit.
     - high
     - A 16-entry hold-off queue and eight eviction entries. A request that matches a queued sector is held off too, to keep the order.
     - Bench run ``workload`` measures hit throughput with two fills, one held-off request and one eviction outstanding. Model run ``protocol_no_queue_compare`` shows the order failure without the queued-sector compare.

Model findings
--------------

.. list-table::
   :header-rows: 1
   :widths: 38 8 30 24

   * - Failing case
     - Severity
     - Fix, or the reason for none
     - Covering test or run
   * - Two requests to one sector wait in the hold-off queue. When they are looked up again, each matches the other, which is still waiting, so both are held off again, forever.
     - high
     - a request looked up again is compared only with the queue entries that arrived before it, and if it is held off again it keeps its place.
     - Model runs ``protocol`` and ``protocol_replay_to_tail``. Bench run ``ordering`` (a read miss followed by a write and a read of its sector, replayed in order by the fill).
   * - A core reset falls after an eviction header was accepted and before its last data word. After the reset, the next eviction header reaches a memory side that still expects data.
     - medium
     - the memory side discards an eviction whose last word was not accepted before a core reset, or is reset with the slice.
     - Model run ``protocol_partial_eviction``. Bench run ``exact`` (a core reset of 8 cycles after an eviction header, then a new eviction).
   * - A request in cycle 1 is compared with the PST and the hold-off queue only. A request one cycle behind a held-off request to the same sector finds neither, and overtakes it. A request one cycle behind a retirement misses on the retired line while its eviction entry is being taken.
     - high
     - the cycle-1 compare also covers the sector of the lookup in cycle 2 (held off or not), the victim sector of a miss in cycle 2, and the sector of a retirement in cycle 2.
     - Model runs ``pipeline`` and ``pipeline_no_stage_compare``. Bench run ``ordering`` (a read of another line of a sector on the cycle after its miss, one miss only, and a write and a read of one line on successive cycles while their sector's fill completes). With the compare against a held-off lookup ahead removed, ``ordering`` still passes and only ``random`` fails, so these pairs have not been shown to reach the window. The case behind a retirement is not in the bench, because the model cannot tell at the ports whether that read falls before or after the retirement.
   * - A PST entry is freed in the cycle in which a request that was compared before the free is held off. The replay has already counted the queue, so the request waits for a free that never comes.
     - high
     - a free in that window starts the replay again after the request has joined the queue.
     - Model runs ``pipeline`` and ``pipeline_late_free``. Bench run ``ordering`` (a read of a sector whose last eviction word is released 0 to 19 cycles after it).
   * - A write of sector S is held off, and a second write of S one cycle behind it is held off by it. The replay starts while the second is still in cycle 2 and counts only the first, which then hits. No entry is freed, so the second waits forever.
     - high
     - a replay runs to the tail of the queue, including the requests that join while it runs.
     - Model runs ``pipeline`` and ``pipeline_replay_count``. Bench run ``ordering`` (two writes to one line on successive cycles while their sector's fill completes).
   * - A write miss's fill updates the tag, and the write's merge follows in a later slot. In between, a miss to another sector chooses the filled sector as its victim while it is still clean, so the write is lost.
     - high
     - the fill's tag update sets the dirty bit of a write miss and queues the original request's operation in the same tag-pipeline slot.
     - Model runs ``pipeline`` and ``pipeline_split_tag_update``. Bench run ``ordering`` (a write miss's fill followed 0 to 31 cycles later by a miss whose only candidate that is not pending is the write's sector).

Changes after the first synthesis
---------------------------------

These changes to the plan followed from measured figures and were reviewed in the same way.

.. list-table::
   :header-rows: 1
   :widths: 38 8 30 24

   * - Failing case
     - Severity
     - Fix, or the reason for none
     - Covering test or run
   * - Four scan chains a level cannot hold the tag partition's flops (about 8,000) or the top's (about 9,350) under 1,000 a chain. The first placed tag had four chains of 1,973 flops.
     - medium
     - Twelve chains in the tag partition and twelve in the top, 40 in all. Chains 0 to 11 are the top's, 12 to 23 the tag's, 24 to 39 the banks'.
     - Floorplan and scan check on every placed level (chain lengths 436 to 780).
   * - At 40 PST fill entries the placed total comes nearest the planned 112,000 cells, but the placed tag partition can no longer be proved equal to its RTL: the equivalence search finds no relation between the registers within 600 s.
     - medium
     - ``PST_ENTRIES`` stays at the planned 32, where the proof succeeds in about a minute. The total is 3% under the plan.
     - CI step ``equiv-llc_tag``.
   * - The tag partition measured at 44% utilization is about 218 um wide against the plan's 158 um, so it reaches over the plan's channel to bank 0.
     - medium
     - The hub widens with the tag partition, and the banks, at 129.6 um instead of 147 um, keep the strip at about 809 um. Every position in the top's floorplan follows from the measured outlines.
     - Floorplan check of the placed top (channels 10.37 um, pin spans).
   * - The top's M6 straps, laid over its whole core and cut at the partitions' outlines, end within 0.1 um of the banks' west edges, beside the banks' M6 bus pins. The router's wires into those pins short or crowd the strap ends (204 violations).
     - medium
     - The partitions' macro grid has a 2 um halo, so the top's rails and M5 and M6 straps stop inside the cells' keep-out.
     - Run top-route-3 (0 router violations) and the top's sign-off routing check.
   * - With the top's M7 pairs every 10.24 um, the static drop from the feed points to the banks' supply pins is 1.47% on VDD and 1.52% on VSS, over the top's 1.2% share of the 2% limit.
     - high
     - M7 pairs every 5.12 um, which doubles the M6 to M7 vias into every partition. The partitions' feed points are regenerated from the new grid.
     - The top's sign-off drop check (run signoff-14), and the partitions' (signoff-12, signoff-13).
   * - The tag partition drives the fill ID's top bit as a constant (32 PST entries). A constant output has no arc in the partition's timing view, so the top's miss queue takes it as an untimed, asynchronous input.
     - low
     - The top ties that bit of the miss queue's input itself.
     - The top's sign-off crossing check.

ECO revision
------------

The specification change for revision ECO and its plan were reviewed in the same way, against the RTL of the
scheduler, the tag pipeline and the fill sequencing, with a scheduler-only simulation and the base top's reports.

.. list-table::
   :header-rows: 1
   :widths: 38 8 30 24

   * - Failing case
     - Severity
     - Fix, or the reason for none
     - Covering test or run
   * - A read miss R's fill is offered against a stream of hits to other banks. R's own READ is queued behind the FILL in the same bank, which closes the operation port, so the hits drain and the fill is written after at most three lost cycles in both revisions. The planned case and the interface example (R's data waits until the stream ends in the base revision) are false.
     - high
     - The case and the example use a fill with no operation of its own bank behind it (a prefetch fill). *Fill data* states every way in which a waiting fill ends in both revisions.
     - Bench run ``ordering``, case fill against hits (prefetch fill), which cannot tell the revisions apart, because the hits that the ports supply leave a cycle with no hit ready within a few lost cycles. The scheduler bench's ``priority`` run tells them apart (41 hits passed in the base revision, 8 in revision ECO), in ``make eco-cross``.
   * - The reset in mid-count uses R's fill, which never reaches a count of 5, and its ECO expectation holds for the base RTL too.
     - medium
     - The slice bench's case uses the prefetch fill, resets while the fill waits and offers a read and a register read in the first cycle after the reset. The scheduler bench resets with a count of exactly 5, which a cover in the patched scheduler marks.
     - Bench run ``ordering``, case reset in mid-count (count 3 at the reset). Scheduler bench run ``reset``, whose cover line ``make eco-cross`` requires.
   * - Fills of several banks can never wait together: each fill's PROBE waits for every queue to empty. The round robin among flagged fills and a count held under another bank's flag cannot be reached.
     - medium
     - The specification says that at most one fill waits, and why. A count per bank is kept so that the rule holds if the fill sequencing changes, with the assertion ``$onehot0(fill_request)``. In the revision as built, two fills that lose an eighth cycle together would hold each other's banks for one cycle.
     - The assertion ``one_fill`` in every run of the ECO RTL, seen to fail on two FILLs in ``make eco-assertions``.
   * - The select ``fill_request & fill_urgent`` puts the late ``fill_request`` into the request select, on the top's path from the operation port to ``cmd_set[1]`` with 98.7 ps of slack, and adds two to three stages.
     - medium
     - The flag alone selected in the reviewed plan. The revision as built has no flag: the eighth loss holds the other banks' timers for one cycle, so the request select, the round robin and the grant keep their base form and depth.
     - Assertions ``ninth_cycle`` and ``count_clears`` in every run of the ECO RTL, seen to fail on a scheduler that never holds the banks and on a count kept after the grant in ``make eco-assertions``. The ECO top's sign-off slack.
   * - The ECO stage released the locks after placing the new cells, so repair could move any neighbour, and the moved count was not bounded.
     - low
     - Unchanged cells stay locked through repair, only cells being resized are unlocked, and moved cells are reported after repair.
     - Goal ``cells_moved`` (400 at most) in each ECO sign-off, and the ECO stage's report after repair.
   * - Bank 1's timer flops lie on two chains, so "the chain that holds its timer flops" names no chain.
     - low
     - The ECO plan names each bank's chain and the flop that its new flops follow.
     - Scan shift simulation on the ECO layout's chain report, and the scan target check (chains 1 and 2 at 787).
   * - Twelve new sinks on the leaf of the bank timers would give 70 sinks, above the largest leaf of the base tree (62).
     - low
     - The ECO stage chooses each new flop's leaf by load, with no leaf above 62 sinks, and checks slew and skew at SS and FF.
     - ECO top sign-off (clock slew, skew and hold at FF) and the frozen clock tree check with the new flops as the only added sinks.
   * - The prefetch victim case fills T's candidates from a cleared cache, where D would take way 0. Sector misses age shared candidates, and T's fill could retire D's dirty line.
     - low
     - The case gives the search conditions and the order (fillers first, then the sectors at count 2 and their hits, then D and P), with no shared sets and an empty frame in T's data row, and compares the model's counts before the read of T.
     - Bench run ``ordering``, case prefetch victim (counts 2, 1, 1, 2 in the base revision and 2, 1, 0, 2 in revision ECO).
   * - The ``[frozen]`` tables keep no macro in place, and ``cells_moved`` would pass a moved macro.
     - low
     - The floorplan and scan target check compares the origin and orientation of every macro with the base layout when it runs on an ECO layout.
     - That check on both ECO layouts.
