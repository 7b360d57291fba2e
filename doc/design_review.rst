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
   * - A fill for bank 0 is offered against reads that alternate between banks 2 and 1, one a cycle. In the eighth lost cycle bank 2, granted in the seventh, has one busy cycle left, and the hold loaded only a timer at zero. Bank 2 is then free in the ninth with a read ready, the hit is granted, and the fill loses every further cycle while the two banks alternate (``ninth_cycle`` fails).
     - high
     - Fixed: the hold acts ahead of the count-down on a timer of at most 1, so every other bank is busy in the ninth cycle.
     - Scheduler bench run ``alternate`` in ``make eco-cross`` (the fill after exactly 8 hits in revision ECO), seen to fail on the earlier scheduler. ``make eco-assertions`` puts the hold back after the count-down, which ``ninth_cycle`` must catch on that run.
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

Spare cells and revision C
--------------------------

The spare cells of every level (*Floorplan*, "Spare cells") and change c of revision C (*LLC slice specification*,
"Revisions"; *Interface of the LLC slice*, "Error log"; *ECO revision*, "Change c: first error log") were reviewed in
the same way. They were read against the RTL of the register block, the AXI4-Lite slave, the return path, the resets
and the divider, against the placed and routed layouts of the three levels with spares, and against static timing of
the top routed from commit 53c8218 with spares (mode ``func``, SS). A row of severity "none" is a case that was
worked through without finding a fault, and its third column gives the reason.

.. list-table::
   :header-rows: 1
   :widths: 38 8 30 24

   * - Failing case
     - Severity
     - Fix, or the reason for none
     - Covering test or run
   * - ``flow/scripts/spare_ties.tcl`` gives each tie cell and its net one name (``tie_spare_command_0``), so the written netlist declares a wire and a cell of that name. Sign-off's netlist reader stops there: ``signoff run signoff/llc_bank.toml --only structure,equiv`` on the bank's routed layout with spares ended in ERROR on both, since the reader cannot add the cell ``tie_spare_command_0`` "because a signal with the same name was already created", so every check that reads a final netlist fails at every level. Verilator, in which sign-off runs the bench on the final netlist, rejects the same construct ("Instance has the same name as variable"), and the project's simulator only warns. With the 42 tie nets renamed in a copy of the DEF, both sign-off checks passed (6 of 6 items each).
     - high
     - Fixed: the tie nets are ``tie_spare_CLUSTER_N_low``. The final-layout check fails where a net and an instance share a name (``names_distinct``), and ``tests/cases/floorplan_bad`` has such a pair.
     - ``make floorplan-check-fails``. Sign-off of every level with spares (run so-spares-1).
   * - The top's sweep of unloaded buffers before tie repair ran after the spares were added and before they were kept from repair, so it removed all 52 spare buffers (place log: 64 buffers removed, 12 expected; the routed top held no BUFx2 or BUFx4 spare).
     - medium
     - The sweep skips ``spare_*`` (the place log now reads 12 buffers removed).
     - Floorplan and scan check of the routed top: 442 of 442 spares, every cluster and spare item passing.
   * - The item ``spares_used`` only looks for each listed spare by name, and a listed spare skips the input and output items. On ``tests/cases/floorplan_bad`` with ``CHECK_SPARES_USED=spare_axi_1``, a spare whose output drives nothing and whose input B floats, ``spares_used`` and ``spare_inputs`` both pass (``spare_inputs`` fails without the listing).
     - medium
     - Fixed: a listed spare must drive a load off the scan chains and have no open input. The bad case lists a spare that is left unused, with an open input.
     - ``make floorplan-check-fails``, with ``spares_used`` and ``spare_inputs`` among the expected failures.
   * - The ``axi`` cluster serves flops on ``clk_axi``, but ``flow/scripts/spares.tcl`` joins every spare flop to the ``clk`` port. A metal change of the AXI4-Lite slave that needs a flop would get one that samples twice in each ``clk_axi`` cycle, and moving it to the ``clk_axi`` tree is an edit of the frozen tree.
     - low
     - Fixed: each cluster's spare flops take the clock net of most of its registers, so the ``axi`` cluster's are on ``clk_axi``.
     - Floorplan and scan check: every spare flop is on the clock of the registers that its cluster serves.
   * - The floorplan's table of clusters does not match the flow. The top has ``registers`` (8 groups, in the hub at about x = 196 um), ``axi`` (4), ``scheduler`` (8) and ``hub`` (6) in ``flow/llc_slice/config.mk``, against ``axi`` (10, holding the registers "at the east end"), ``scheduler`` (8) and ``hub`` (8) in the table. The text gives 20 spare flops in each bank, and the bank's mix gives 12.
     - low
     - Fixed: the table and counts follow the settings.
     - None beyond the floorplan check, which reads the settings.
   * - The spares enter the base revision by changing its placement and clock-tree scripts and every level's settings after netlist freeze. The base's placement, scan chains and clock tree then differ from release 1.1 (new clock sinks: 12 in each bank, 56 in the tag partition and 52 in the top), and changes a and b are rebuilt on a new base. The requirements freeze the clock tree and keep the frozen design's scripts unchanged, and no document says that the base is frozen again.
     - medium
     - Done: *Floorplan*, "Spare cells", states that the base was built and signed off again with spares and that the ECO revision was made again on it (runs spare-1 to spare-5, spare-eco-1, ``runs/spare_cells.rst``).
     - A clean ``make signoff`` with SIGNOFF PASS on every configuration, and changes a and b within their cell limits on the new base.
   * - Core reset alone. ``rst_n`` clears the core synchronizer at once, so ``core_rst_n`` falls at any point of a ``clk_axi`` cycle. In the routed top it reaches ``write_ready``'s D about 717 ps after the synchronizer and ``busy``'s D about 868 ps after it (late arrivals at SS). When it falls within the 150 ps between the two, before the edge that would take a waiting write, it leaves ``write_ready`` low and ``busy`` set (``llc_axi_slave.sv``, ready and busy updates). No response follows, ``busy`` never clears, and the slave takes no access after the core reset until ``rst_axi_n``. Reads hang in the same way through ``axi_arready``.
     - medium
     - Fixed in every revision. Only the ready flop of the picked access samples ``core_rst_n``, and ``busy`` is set by the handshake that the ready makes, so the slave closes on the same edge as before. The same search found the read data word: its 32 flops each sampled the core reset through the register block's zero gate, so a read could return a mix of 0 and register bits. One flop now samples the reset for the whole word at the handshake.
     - Assertion ``owes_response`` in the slave (``busy`` implies a response owed). ``make axi-reset-skew``, a proof on the slave and the register block in which every flop that samples the core reset may see its fall one ``clk_axi`` edge late, on its own. ``make axi-reset-skew-fails`` sees it fail on the earlier RTL, on the hang and on the mixed word.
   * - Setup of change c at SS. The load select of the 42 address flops, now driven by ``event_ue`` and the core reset beside them, moves onto the clear term, launched on ``clk_axi`` at the east end and along the north band and timed to the next ``clk`` edge. In the routed top with spares, ``write_now`` and the decoded upper address bits reach the register block at 1,000 to 1,140 ps, and the select root (an AND2 at 176.9, 60.5 um) must switch by about 1,200 ps, because the root and its tree take 382 ps to the D pins (required 1,584 ps). The last AND level, ``error_keep`` and the select need three gates of x1 regular-Vt spares, for an estimated slack of about -20 ps at best and about -100 ps with the late terms not last.
     - medium
     - Feed the latest terms into the last gate and keep the root AND2, and time the patched top before routing. Where it still fails, a two-cycle setup from the slave's access registers to the register block, with its reason (every register write is gated by ``write_now``, which is low in the first ``clk`` cycle of each ``clk_axi`` cycle) and a bench assertion that ``div_phase`` alternates.
     - The revision C top's setup slack in sign-off (mode ``func``, SS).
   * - *Error log* keeps a line counted on the clearing write's edge because software "cannot have seen" it. A line counted one ``clk`` edge earlier, while VALID is clear, is logged and then cleared by the same write, as the section itself states, and so is any line logged between software's read of VALID = 0 and its clear. The stated reason does not hold for those lines.
     - low
     - Fixed: *Error log* tells you to clear VALID only after reading it as 1, and says that a clear written while VALID is clear can drop a line logged after the read, which UE_COUNT shows.
     - Bench case of revision C: a line on the middle edge of a clearing write, with VALID clear and with VALID set.
   * - No bench checks revision C. The bench of revision ECO fails on it in the ``ecc`` run alone, on every read of the error log after the first uncorrectable line (run metal-3).
     - high
     - Partly fixed: ``eco/bench_metal.patch`` gives the model revision C and adds cases for two lines, a clear then more lines, a write of 0, a write with strobe 3 low and a write to ERR_ADDR_LO, and a clearing write swept from 6 cycles before to 8 after the edge that counts a line. Open: no case resets the core or AXI4-Lite during a clearing write, and none writes the clear with ENABLE clear.
     - ``make metal-cross``: the matched pairs pass and both mixed pairs fail on each case (run metal-bench-1); sign-off's bench, coverage and mutants on revision C (run metal-signoff-1).
   * - Spares removed or resized by repair in the partitions.
     - none
     - Both routed partitions hold every spare with its planned master (bank 192, tag partition 476), and the final-layout check passes on the bank's placed and routed layouts.
     - Floorplan and scan check of each routed level.
   * - Spares on the SLVT share.
     - none
     - Every spare is regular-Vt, so spares lower the share (26.3% on the bank's routed layout, limit 35%).
     - Floorplan and scan check (``slvt_share``).
   * - Floating spare inputs, and ties shared by too many pins.
     - none
     - ``spare_inputs`` passes on the bank's layouts and the routed top and fails on the bad case. A tie drives eight pins inside one cluster, and the bank's routed layout reports no slew, capacitance or fanout violation in either mode at either corner.
     - Floorplan and scan check. The electrical reports of each routed level.
   * - Scan chains with spare flops: chain length, the tied D, shift and capture, the clock tree, equivalence.
     - none
     - Chains hold 439 to 440 flops in the bank and 783 to 784 in the top. A spare flop captures a known 0, is a sink of ``clk`` before the tree is built and is stitched by the leaf walk like any flop. The equivalence proof of the bank's placed netlist with spare flops passed (``make equiv-llc_bank``), and so did sign-off's ``equiv`` once the tie nets were renamed.
     - ``make scan-shift-LEVEL`` and ``make equiv-LEVEL`` on each level with spares.
   * - A later metal change that uses a spare flop.
     - none
     - The flop is already on a leaf and a chain, so only D and QN are rewired. Sign-off's equivalence pairs renamed registers.
     - The change's own sign-off (``equiv``, ``frozen`` and scan shift).
   * - Change c needs a cell type that the ``registers`` cluster lacks, or the cluster is too far from the error log.
     - none
     - The cone (15 cells in the synthesized top of run metal-1) maps to at most 13 two-input NAND and NOR gates, two AOI21 and two inverters. The cluster holds 16 NAND2, 16 NOR2, 16 INVx2, 8 AOI21, 8 OAI21 and 16 buffers, at x = 189 to 203 um and y = 54 to 67 um, within 18 um of every error-log flop (x = 172 to 204 um) and 13 um of the select root.
     - The metal stage's report of the spares used.
   * - A clearing write and an uncorrectable line on one ``clk`` edge.
     - none
     - ``error_keep`` is low on that edge, so the line is loaded and VALID stays set, as *Error log* states.
     - Bench of revision C (cases listed above).
   * - Two lines reach the log in one cycle.
     - none
     - ``event_ue`` is one registered bit a cycle, taken from the single return slot.
     - None needed.
   * - The clear acts twice, in the wrong ``clk`` cycle, or not at all.
     - none
     - ``write_ready`` changes only on ``clk_axi`` edges and ``gate_enable`` is high only in the ``clk`` cycle that ends on one, so ``write_now`` is high in exactly one ``clk`` cycle for each write, even where ``div_phase`` misses a toggle.
     - Equivalence of the revision C top with its RTL.
   * - A clearing write is half done.
     - none
     - The clear acts on one ``clk`` edge, on the address select and VALID together.
     - None needed.
   * - A core reset alone during a clearing write, at the registers.
     - none
     - The registers' synchronous reset takes priority over the clear, so the write has no effect or is undone, and the slave still answers OKAY, as *Clocks and resets* states. The slave's own hazard is listed above.
     - Bench of revision C (cases listed above).
   * - ``rst_axi_n`` alone during a clearing write.
     - none
     - ``write_ready`` is reset on the next ``clk_axi`` edge, so a write whose ready is already high acts once at the end of that cycle without a response, and one whose ready would rise on that edge is dropped. The log does not see ``rst_axi_n``.
     - Bench of revision C (cases listed above).
   * - A read of ERR_ADDR_HI in the same access window as the clearing write.
     - none
     - The slave takes one access at a time (``busy``), so a read never shares a window with a write. It returns the log as it stands after the middle ``clk`` edge of its own window.
     - None needed.
   * - The specification against the RTL of change c.
     - none
     - The next-state table of *Error log*, the clearing-write conditions and the reset rules match ``eco/metal.patch``.
     - Bench of revision C (cases listed above).
