Verification
============

The slice is verified at its ports by one self-checking testbench, ``llc_slice_tb`` in ``tb/llc_slice_tb.sv``,
with the reference model ``llc_model_pkg`` in ``tb/llc_model.sv``. Both are written from the specification alone:
*Interface of the LLC slice*, and for latency and ECC the sections *Hit pipeline*, *Bank operations* and *ECC code*
of *Microarchitecture*. The bench instantiates the slice once as ``dut``, reaches nothing inside it and overrides
no parameter, so the same runs serve the RTL and the netlists. The one exception is a checker of the bank
scheduler's lost cycles (``tb/llc_lost_cycles.sv``), which the bench runners bind into the RTL (see *Lost-cycle
checker*).

Running the bench
-----------------

``tb/run_bench.sh`` builds the bench with Verilator in ``build/tb/verilator``, runs every entry of its run list
from the project's root, prints one line per run with its figures, and ends with ``N passed, M failed``. It exits
non-zero on a failure. Name runs on the command line to run only those (``tb/run_bench.sh workload ecc``).
``BENCH_JOBS`` sets the number of compile jobs (4 by default), so set it to your share of the machine.
``make bench-4state`` runs the same list in the four-state simulator, where every flop starts unknown. Both
runners compile ``tb/llc_lost_cycles.sv`` and pass ``+lost_cycles`` to every run.

A run passes when its last line is ``BENCH PASS``. Every failed check prints ``BENCH ERROR`` with the cycle, and
a failing run ends in ``$fatal`` with ``BENCH FAIL``.

.. list-table::
   :header-rows: 1

   * - Plusarg
     - Meaning
   * - ``+test=NAME``
     - the run (default ``workload``)
   * - ``+seed=N``
     - seed of the bench's own random numbers, which both simulators draw alike
   * - ``+period_ns=T``
     - ``clk`` period in ns (default 1.25); the AXI4-Lite master's clock is twice that
   * - ``+trace_line=LA``, ``+trace_all``
     - print every request, miss, fill, eviction and read beat of one line, or of every line
   * - ``+corrupt=NAME``
     - self-test: spoil one input of one check (see *Self-test*)
   * - ``+lost_cycles``
     - fail the run if no lost-cycle checker is bound into the scheduler

Bench structure
---------------

.. list-table::
   :header-rows: 1

   * - Part
     - Behaviour
   * - divider
     - A ``clk`` register toggles the master's 400 MHz clock, and a second register drives ``div_phase`` high in
       the ``clk`` cycle before each of its rising edges.
   * - AXI4-Lite master
     - Acts only on the ``clk`` edges where its clock rises. One transaction at a time, address and data together,
       random ``bready`` and ``rready``. It abandons a transaction when ``rst_axi_n`` falls.
   * - request source
     - Presents queued requests with random gaps and holds each until accepted. Reserved bits are random.
   * - write-data source
     - Sends both beats of every accepted write in acceptance order, with random gaps, and only for writes
       already accepted.
   * - memory side
     - Takes misses with random ``mesh_miss_ready``, answers each with a fill of the line's current memory value
       after a random delay and in random order, or holds fills until the run releases them. Beats of one fill are
       consecutive.
   * - eviction sink
     - Random ``mesh_evict_ready`` with long stalls in some runs. Memory takes an eviction when its last word is
       accepted.
   * - read-data sink
     - Random ``mesh_rdat_ready`` with long stalls in some runs.

Two references judge the outputs. The architectural value of each line follows the writes in acceptance order,
and every read returns the value that the writes accepted before it left. It holds in every run except ``ecc``.
The reference model follows the slice's state: tag entries with the keyed hashes and the modulo-127 fold, sector
counts, pending bits, fill and eviction entries, the hold-off queue, data frames with counts, valid bits and
back-pointers, the ECC code with poison and injection, and the registers. It predicts every read (data and error
flags), every miss and every eviction (line, data and error bit), the STATUS occupancy and the event counters.

The model is exact when it sees the events in the slice's own order. Lookups follow acceptance order, fills are
placed in the order in which their last beat is accepted, and held-off requests are looked up again in arrival
order whenever a fill or eviction entry is freed. Runs that use the model therefore release fills one at a time
and let the slice settle after each. Bursts of requests run back to back only while fills are held, because the
specification makes back-to-back lookups see each other's effects.

Checks in every run
-------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Rule
   * - read data
     - Data equals the architectural value, and the model's where the model runs. Two consecutive beats, beat 0
       first, ``mesh_rdat_last`` on beat 1, the ID of an outstanding read on both. Reads of one line return in
       acceptance order.
   * - misses
     - Bits 63:48 zero, a fill ID below ``PST_ENTRIES`` and not outstanding, no second miss for a line whose fill is
       outstanding, no miss for a line whose eviction is on the channel or still owed by the model. Under the
       model, exactly the predicted misses.
   * - evictions
     - Header bits 63:43 zero, no eviction of a line whose miss is outstanding. Under the model, exactly the
       predicted lines, data and error bits.
   * - handshakes
     - No output valid withdrawn, nor its payload changed, while ready is low (read data, miss, eviction, AXI4-Lite
       responses). ``mesh_wdat_ready`` high only while an accepted write lacks data.
   * - enable
     - No request accepted before the ``CTRL.ENABLE`` write is accepted.
   * - AXI4-Lite phase
     - Every AXI4-Lite output changes only after a ``clk`` edge on which the master's clock rises. Address and data
       are accepted in the same cycle, the response comes in the next cycle, and it is OKAY.
   * - resets
     - From the second ``clk`` edge with ``rst_n`` low, every mesh valid and ready output is low. The AXI4-Lite
       readies are low from the second ``clk_axi`` edge after the first ``clk`` edge in the core reset, and every
       AXI4-Lite output from the second ``clk_axi`` edge with ``rst_axi_n`` low. A transfer on the edge where the
       core reset starts counts as lost. After a reset input rises, the outputs stay low through the second edge
       of their clock (mesh outputs after ``rst_n``, AXI4-Lite readies and valids after ``rst_axi_n``), because
       each synchronizer releases only on that edge.
   * - unknowns
     - Once reset has acted, no valid or ready output, and no payload that the bench takes, is unknown. Only
       the four-state simulator can see this.
   * - watchdog
     - Every run and every wait has a cycle limit.
   * - lost cycles
     - In RTL runs of the bench runners, no fill loses more than seven cycles running to hits at the bank
       scheduler (see *Lost-cycle checker*).

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Content
     - Reference
   * - ``workload``
     - Sixteen hit lines in four banks, then 48 prefetch hits that must be accepted on 48 consecutive cycles, an
       idle read hit (first beat by cycle 10, ``FIGURE hit_latency_cycles``), and 700 read hits offered one a
       cycle. Into the stream go a partial write miss, a read held off behind it, and a sector miss whose dirty
       victim's eviction is held. Over a 512-cycle window with both fills and the eviction held, the read-data
       port must carry a beat every cycle (``FIGURE hit_gbps``, limit 25.6). ``FIGURE hit_window_start_ns`` and
       ``hit_window_end_ns`` bound the window for power.
     - model
   * - ``random`` (seeds 1, 2)
     - 2,500 patterns over a pool of ten sectors: a group of six with the same four tag sets and data sets, two
       way-3 residues (sector address plus 127 and 254) and two way-0 neighbours. Patterns are single requests,
       writes to several lines of one sector, a group miss chased by a write and a read to other group sectors,
       and write, read, write, read on one line. Every op, partial and full enables, random back-pressure on every
       channel, long read and eviction stalls, fill delays up to 60 or 300 cycles, and register reads and ignored
       key writes in parallel. The pool is read back at the end, and ``HIT_COUNT`` plus ``MISS_COUNT`` must equal
       the requests, ``EVICT_COUNT`` the evictions.
     - architectural
   * - ``exact`` (seeds 3, 4)
     - 250 serialized requests over a colliding pool, then 50 bursts of two to six requests with fills held and
       the eviction channel sometimes held, each fill released alone. Every fourth burst misses in five sectors of
       the collision group, so their four candidates fill up with pending entries. Then a core reset of 8 cycles
       after the header of a dirty eviction, new keys through the registers, a new eviction, and 60 requests and
       10 bursts more. STATUS is compared after every step and the counters after each phase.
     - model
   * - ``ecc``
     - Single and double errors injected on fills, read-modify-writes and full-line writes. Corrected reads,
       flagged beats with the stored data, ``CE_COUNT``, ``UE_COUNT`` and ``ERR_ADDR``, partial writes over a
       poisoned word (part of it and all of it), evictions of the lines with errors. Then 96 fresh lines, four per
       data set so that they land in banks 0 to 3 in turn, each with a single error in two words or a double error
       in one: every word of every bank takes six single errors at different bit positions, and every word of
       both beats takes double errors. Next, a double error in each word of a line in each bank, overwritten by a
       partial write that enables that whole word, which must then read clean. A line in bank 0 then takes 512
       double errors, one in each word for every value of ``BIT_A`` and of ``BIT_B``, each read back. Reads of
       three lines (an uncorrectable word in beat 1 only, none, and one in beat 0 only) stream back to back, so
       the error flag changes from one line's last beat to the next line's first beat in both directions. Then
       120 requests with random injections.
     - model
   * - ``registers``
     - Reset values, unused addresses, strobes, read-only registers, keys writable only while disabled,
       ``ENABLE`` set-only, ``ENABLE`` written before the walk ends (no request accepted while ``INIT_DONE``
       reads 0), STATUS occupancy with fills and then evictions held, and ``INJECT`` arming and clearing.
     - model
   * - ``pst_full``
     - ``PST_ENTRIES`` plus 28 misses offered one a cycle with fills held. Every fill entry must be in use, no more
       requests held off than the hold-off queue holds, and every request completes once the fills are released.
       Then rounds of 1 to ``PST_ENTRIES`` read misses with fills held, where each fill is followed at once by a
       second fill with the same ID and other data, which the slice must accept and drop. Last, with every fill
       entry in use, each fill is returned alone, a new miss takes the freed entry, and its fill is returned at once.
     - model
   * - ``ordering``
     - Directed cases: back-to-back writes to the lines of one clean sector and its later eviction, a miss followed
       at once by requests to its victim sector and set, the lines of two victims read and written again while both
       evictions are held, partial write followed at once by a read and another partial write, writes to a pending sector followed by
       write hits, read data held while fills reuse frames of the same data set, and sixteen dirty victims with
       evictions held, where STATUS must never show more than eight eviction entries. Two cases from
       *Model checking of the protocol and the pipeline* run under the model: a read miss followed on the next
       cycle by a read of another line of its sector (one miss only), and a read miss followed by a write and a
       read of its sector, which are held off and replayed by the fill in acceptance order. Five more sweep the
       timing of a request against a fill, a free or a retirement (see *Cases from the model checks*). Last, a
       prefetch fill in bank 0 waits against 16 streams of hits to banks 1 to 3 (see *Lost-cycle checker*).
     - model, architectural for the cases after the sweeps, and the model again for the fill against streams
   * - ``reset_mid``
     - ``rst_n`` alone in mid-traffic with a register read in flight, the first register read after it, a fill
       naming no waiting miss (accepted and dropped), then ``rst_axi_n`` alone for 300 to 400 cycles with a
       register write in flight while mesh traffic must go on, and the registers read after it. Last, a core reset
       and two fills naming no waiting miss while the tag walk runs, both accepted and dropped, so both fill
       buffers hold a complete line at once.
     - architectural
   * - ``reset_min``
     - From a random start (Verilator's random initial values), resets of exactly 8 ``clk`` cycles: ``rst_n``
       alone, ``rst_axi_n`` alone and both, each at 0 to 7 ``clk`` cycles into a register write, under traffic.
       The write's effect and response are checked against the reset's timing.
     - architectural
   * - ``capacity``
     - A full-line write of a fresh sector into each of the 511 tag entries, way by way (a sector whose
       candidates in the lower ways are valid takes its invalid candidate in the next way), and three read hits on
       every entry, which saturate its count. Seven misses then choose dirty victims with the eviction channel
       held, and a read of each victim sector must be held off until its eviction is out. Then a sector miss onto
       each entry with all four candidates valid, so that every victim choice follows saturated and aged counts
       and ends in an eviction. In each way, writes to twelve clean lines on alternate cycles between read hits
       fill that way's tag-update buffer, and each written line is requested again two cycles later. Last, 200
       requests to recent sectors.
     - model

Sign-off takes the runs from the top's design description, which must carry this list, and adds
``+period_ns=1.25`` to each entry. ``tb/run_bench.sh --list`` prints the list.

The model runs print the cases that they reached. With the bench of commit 9447252:

.. list-table::
   :header-rows: 1

   * - Run
     - Held off on a sector
     - All candidates pending
     - Pending candidate passed over
     - No fill entry
     - Sector victims (dirty)
     - Retired clean, dirty
     - Stale back-pointers
     - Poisoned words
   * - ``workload``
     - 1
     - 0
     - 0
     - 0
     - 1 (1)
     - 0, 0
     - 1
     - 0
   * - ``exact``, seed 3
     - 30
     - 8
     - 17
     - 0
     - 142 (65)
     - 24, 17
     - 206
     - 0
   * - ``exact``, seed 4
     - 46
     - 13
     - 26
     - 0
     - 182 (84)
     - 22, 5
     - 253
     - 0
   * - ``ecc``
     - 0
     - 0
     - 0
     - 0
     - 50 (27)
     - 6, 6
     - 69
     - 4
   * - ``registers``
     - 5
     - 4
     - 2
     - 0
     - 3 (2)
     - 0, 1
     - 0
     - 0
   * - ``pst_full``
     - 0
     - 0
     - 0
     - 316
     - 0 (0)
     - 0, 0
     - 0
     - 0
   * - ``ordering`` (model part)
     - 26
     - 0
     - 3
     - 0
     - 12 (9)
     - 0, 3
     - 20
     - 0
   * - ``capacity``
     - 0
     - 0
     - 0
     - 0
     - 599 (409)
     - 21, 132
     - 142
     - 0

A stale back-pointer is a retirement that the tag entry no longer names, so nothing is retired.

Cases from the model checks
---------------------------

Besides the two cases in the ``ordering`` list above, six more counterexamples of *Model checking of the protocol
and the pipeline* run as directed cases. The bench cannot see the slice's pipeline, so a case that needs a request
at one internal cycle sweeps the request's offset against a port event that the bench controls, with no
back-pressure. Which offsets fall in the window depends on the fill sequencing, which the interface leaves open.
A sweep cannot show by itself that one of its offsets falls in the internal window, so each sweep below was also run
against a copy of the tag partition with the matching fault (see *Faults planted in the tag partition*).

.. list-table::
   :header-rows: 1

   * - Case
     - Run
     - Timing
     - Check
   * - Core reset inside an eviction
     - ``exact``
     - The eviction channel is held after a header is accepted. Three cycles later ``rst_n`` falls for 8 cycles.
     - The memory side discards the partial eviction. After new keys, a dirty line is evicted, and its first word
       must be a header that the model predicts, with the predicted data.
   * - Request one or two cycles behind a held-off request
     - ``ordering``
     - A read miss's fill is held, then released, and 0 to 31 cycles later a write and a read of one line of that
       sector are sent, once on successive cycles and once with one idle cycle between them.
     - The read returns the write's data, against the model and the architectural value. Every pair must be
       accepted with the spacing that it was sent with.
   * - Request held behind a request that then hits
     - ``ordering``
     - As above, with two writes to one line, and a read of the line after they complete.
     - The read returns both writes merged in order, and the slice settles with nothing left in the hold-off queue.
   * - Free while a request is in stage 1
     - ``ordering``
     - A read miss's fill is held and a write of the same line is held off behind it. The fill is released, and 0
       to 31 cycles later a read of the line is sent, which the queued write holds off.
     - The read returns the write's data. A read that waits for a free that has passed fails the settle limit.
   * - Free in the hold-off window
     - ``ordering``
     - A dirty victim's eviction is held at its last word once every fill entry is free. A read of the victim sector
       is queued, and the last word is released 0 to 19 cycles later.
     - The read misses once, after the eviction, and completes. A request that waits for a free that has passed
       fails the settle limit.
   * - Write miss followed by a victim choice
     - ``ordering``
     - A partial write miss and three read misses of a fresh collision group leave all four candidates pending.
       The write's fill is released, and 0 to 31 cycles later a fifth group sector is read.
     - The write's sector must be the victim, and its eviction must carry the written bytes as the model predicts.
   * - Request one cycle behind a retirement
     - ``ordering``, architectural
     - From a core reset, a full-line write of line A and read misses of three more lines of its data set make A
       the dirty data victim in bank 0. A fifth line of the data set misses, its fill is released, and 0 to 23
       cycles later A is read.
     - The read returns A's written data. If the read misses, its miss must follow the last word of A's eviction,
       because a fill sent earlier carries the stale memory value.

The request one cycle behind a retirement runs without the model. Whether that read hits before the retirement or
misses after it depends on the fill sequencing, and the model places a fill when its last beat is accepted, so it
would predict a hit or a miss that the slice may rightly not produce. Each of the 24 cases therefore starts with a
core reset, which brings the model back into step for the set-up, and the model checks that A is the dirty data
victim before it is switched off for the read. Only data and the order of the miss against the eviction are judged.

In run verif-1, the model held off 132 of the 256 paired requests on their sector, 8 of the 20 reads
behind a held eviction word, and 1 of the 32 misses behind a write miss's fill with all candidates pending. 9 of
the 24 reads of a retired line missed and 15 hit before the retirement, so those offsets span both sides of it.

Faults planted in the tag partition
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Three changed copies of ``rtl/llc_tag.sv``, each with one fault in the stage-1 compare or the restart after a
late free, were built outside the project's sources and run with ``tb/run_bench.sh ordering`` in run verif-1, with
this bench and with the bench of commit 2066ac1. The unchanged RTL passes both.

.. list-table::
   :header-rows: 1

   * - Fault
     - Bench of commit 2066ac1
     - Current bench, ``ordering``
   * - The stage-1 compare ignores a held-off lookup in stage 3 (``ahead_block`` keeps only the ``s3_fill_alloc``
       term and the eviction compare)
     - ``ordering`` passes, ``random`` seeds 1 and 2 fail
     - fails in the pairs behind a fill, with wrong read data (the first error in cycle 15,124). A copy of the
       bench that sends the pairs on successive cycles only still passes, so the pairs two cycles apart catch it.
   * - ``s2_stale`` never loads
     - ``ordering`` and ``random`` pass (only these were run)
     - fails at offset 19 of the free while a request is in stage 1: the read waits in the hold-off queue and the
       slice never settles. ``s2_stale`` is therefore the restart for a free that falls while a request that will
       be held off is in stage 1.
   * - The stage-1 compare ignores the eviction entry taken in stage 3 (no ``s3_evict_alloc`` term)
     - not run
     - fails in the victim chase (a miss for a line whose eviction the model still owes). A copy of the bench that
       runs the retirement cases first fails there too, with the miss ahead of the eviction and stale read data.

Lost-cycle checker
------------------

The bank scheduler lets hits win over a fill. A fill loses a cycle when ``fill_request[b]`` is high, ``grant[b]``
is low and a hit of another bank is granted. Change b of revision ECO acts on the eighth such cycle running, so the
checker holds every RTL run to at most seven, in every revision. Why the ports do not bound the run by themselves
is argued in *ECO revision*, *Lost cycles at the slice's ports*.

``tb/llc_lost_cycles.sv`` holds the checker module and a ``bind`` to ``llc_scheduler``. The checker counts the lost
cycles running of each bank, asserts the bound (``lost_cycles``) and passes a failure to the bench through the
package ``llc_lost_cycle_pkg`` in ``tb/llc_slice_tb.sv``, which prints it as a ``BENCH ERROR``. The bench's summary
gives the longest run (``BENCH lost cycles``, ``FIGURE lost_cycles_longest``) or says that nothing was checked.
Only ``tb/run_bench.sh``, ``make bench-4state`` and the cross runs of the revisions compile the file, and they pass
``+lost_cycles``, with which a run fails if the checker is not attached. Two kinds of run go without it:

* Sign-off's bench, gate-level, coverage and mutant runs, because sign-off's design check fails a bench that
  reaches inside the design (its item ``bench/inside`` failed on the ``bind`` when it was tried in the bench
  file). The designs' bench lists therefore leave the file out.
* Netlist runs, which have no ``llc_scheduler``, so the ``bind`` attaches nothing.

The ``ordering`` run ends with the case that presses the bound. Each of 16 passes starts with a core reset, reads
four lines into banks 0 to 3 of one data row, holds the fill of a prefetch to bank 0 of the next row and sends 64
hits to banks 1 to 3, one a cycle, either reads and full-line writes alternately or two reads then two writes. The
fill is released after 0 to 7 requests of the stream, and each pass prints its longest lost run. The self-test
entry ``lost_bound`` lowers the bound to 0, and the ``ordering`` run must then fail on the checker.

In run lost-1 (RTL of commit 2066ac1 with the patches of both revisions, Verilator 5.046) every run passed, with
these longest runs of lost cycles. In the four-state simulator (``make bench-4state``, base revision) every run
passed too, with 7 in ``ordering``, 1 in both ``random`` runs and in ``reset_mid``, and 0 in the others. Why the
``random`` and ``reset_min`` figures differ between the simulators was not looked into.

.. list-table::
   :header-rows: 1

   * - Run
     - Base revision
     - Revision ECO
     - Revision C
   * - ``ordering``
     - 7
     - 7
     - 7
   * - ``random``, seeds 1 and 2
     - 2, 1
     - 2, 2
     - 2, 2
   * - ``reset_mid``, ``reset_min``
     - 1, 1
     - 1, 1
     - 1, 1
   * - the other six
     - 0
     - 0
     - 0

In the fill against streams, the paired stream released after 2 or 7 requests gives 7 and the alternating stream
released after 5 gives 6. The other 13 passes give 0 to 4, in every revision alike.

Core reset at the AXI4-Lite slave
---------------------------------

``make axi-reset-skew`` proves the AXI4-Lite slave and the register block, wired as in the top, against a core
reset that reaches each flop at its own time. The RTL is flattened to single-bit gates, and every flop bit whose next
state depends on ``core_rst_n`` gets its own copy of that logic, fed by its own copy of the reset. At a fall each copy
may see the reset at that ``clk_axi`` edge or at the next, independently of every other bit. A rise is timed on
``clk``, so every bit sees it at the same edge. In the mended RTL 347 of 442 flop bits sample the reset in this way:
``write_ready``, ``axi_arready`` and ``read_live`` in the slave and 344 register bits.

The model has one clock. The register block meets the slave only through the access signals, which change on
``clk_axi`` edges and are written on the ``clk`` edge that is also one. A register that sees the reset at the
``clk`` edge between two ``clk_axi`` edges is covered, because the same fall reaches ``read_live`` by the next
``clk_axi`` edge, as long as the reset's arrival times spread by less than a ``clk`` period. The master keeps the
AXI4-Lite rules, ``rst_axi_n`` is applied in the first cycle only, and the core reset is free in every cycle.

Each property is proved on its own by PDR, with a time limit, and an undecided property fails the run:

.. list-table::
   :header-rows: 1

   * - Property
     - Holds that
   * - ``owes_response``
     - a busy slave owes a response (the slave's own assertion, stated again in the harness, since the proof's
       front end does not read it)
   * - ``write_pair``, ``one_at_a_time``
     - a write address is taken with its data, and one transaction at a time
   * - ``write_response_owed``, ``write_response_given``, ``read_response_owed``, ``read_response_given``
     - every accepted access gets exactly one response, and no response comes without one
   * - ``read_data_held``, ``response_okay``
     - read data stay still while the response waits, and every response is OKAY
   * - ``accept_bound``
     - with ``bready`` and ``rready`` high and the core out of reset, an access waits at most 5 cycles (4 fails)
   * - ``config_word``, ``config_value``
     - a read of CONFIG returns 0 or its whole value, and its value when taken out of reset
   * - ``read_in_reset_zero``, ``ready_in_reset``
     - once the reset has reached every flop, a read returns 0 and no ready rises

``make axi-reset-skew-fails`` runs the same proof on the slave and register block as they were before the mend
(``tests/cases/axi_reset_skew_bad``). They must fail on ``accept_bound`` (the hang) and ``config_word`` (a read word
of mixed 0 and register bits), and with the reset reaching every flop at the same edge both must be proved, so the
failures come from the skew. Three one-line mutants of the mended slave must fail on the property named beside
each (``tests/cases/axi_reset_skew_mutants``). In the first run, on the mended RTL all 14 properties were proved in
about 4 s. The frozen RTL failed 12 of them, among them the two expected ones. It could also take a second access
while a response was owed, or an address without its data, when the ready flop saw the reset late and ``busy`` early.

Not checked by this proof: the mixing of registers other than CONFIG after a core reset of one ``clk_axi`` cycle,
which is shorter than the minimum length; the rule that a write in reset has no effect; ``rst_axi_n`` in mid-traffic;
acceptance while the master holds off responses; the divider, the clock gate and the reset synchronizers; and the
spread of the reset's arrival times in the routed top. The proof runs on the base RTL. With revision C's register
patch applied it passed once, run by hand.

Design review coverage
----------------------

.. list-table::
   :header-rows: 1

   * - Failing case in *Design review*
     - Run
   * - a sector with a fill outstanding chosen as a victim
     - ``exact`` (group bursts with fills held: all four candidates pending, pending candidates passed over),
       ``random`` (collision groups with fills delayed)
   * - a miss overtakes the eviction of its line
     - ``ordering`` (reads behind held evictions), and the miss checks in every run
   * - a core reset inside an eviction
     - ``exact`` (core reset after an eviction header)
   * - a request one cycle behind a held-off request overtakes it
     - ``ordering`` (request pairs one and two cycles apart while their sector's fill completes)
   * - a request one cycle behind a retirement misses during the retirement
     - ``ordering`` (reads of a dirty line as a fill retires it, architectural)
   * - a free in the hold-off window is lost
     - ``ordering`` (read of a sector whose last eviction word is released at offsets, read behind a queued write
       sent as the fill completes)
   * - a replay counts only the queue at its start
     - ``ordering`` (two writes while their sector's fill completes)
   * - a write miss's sector is chosen as a victim before its merge
     - ``ordering`` (write miss's fill followed by a miss whose only free candidate it is)
   * - whole tag writes lose dirty bits, a request behind a sector miss reads the victim's old entry
     - ``ordering`` (first two cases), ``exact`` bursts
   * - PST and hold-off queue overflow behind a registered ready
     - ``pst_full``
   * - the AXI4-Lite master cannot know the divider's phase
     - every run (AXI4-Lite phase check)
   * - read-modify-write over an uncorrectable word hides it
     - ``ecc``
   * - a waiting hit reads a frame that a fill has reused
     - ``ordering`` (last case)
   * - held-off writes lose their data, a partial write miss stalls hits
     - ``ordering`` (writes to a pending sector), ``workload``
   * - a read-modify-write overruns its bank slot
     - ``ordering`` (partial write sequence), ``ecc``
   * - mesh pins in front of the tag partition
     - not a bench case: the floorplan check covers it
   * - ``clk_axi`` one ``clk`` late when ``div_phase`` itself is registered
     - every run (AXI4-Lite phase check), seen to fail with ``+corrupt=axi_phase``
   * - a miss overtakes the eviction of the same line
     - as the second row
   * - one held-off request or dirty eviction closes the request port to hits
     - ``workload`` (the 512-cycle window)
   * - two held-off requests to one sector hold each other off on replay
     - ``ordering`` (replay of two requests)
   * - a request one cycle behind a miss to its sector finds the sector pending
     - ``ordering`` (request one cycle behind a miss)

Readings of open points
-----------------------

Where the specification leaves a point open, the bench takes the reading below, and these are its questions to
the specification.

* A sector entry stays valid when its last line retires, so a later lookup of it is a line miss.
* A read or write miss that completes adds one to the filled line's data count, which starts at 1.
* Unused register bits, including ``KEY*_HI[31:8]``, read 0, and every register but STATUS and CONFIG resets to
  0.
* A write that is accepted before ``rst_axi_n`` falls may or may not take effect.
* ``INJECT`` naming one bit twice with ``TWO`` set is never used. The slice inverts such a bit once, while a
  literal reading inverts it twice.
* The order of the evictions that one request causes is not checked, only the set.
* While the bench holds the eviction channel, hits are not expected to complete. Bank operations leave the tag
  in lookup order, so a held eviction can hold later hits and lookups back. The occupancy is compared after
  release.
* Which request takes a freed eviction entry is left to the slice. With evictions held, a request that the
  slice has not yet looked up can take an entry ahead of older held-off requests to other sectors, so the case
  with more dirty victims than entries checks data and the limit of eight only.

Not checked
-----------

* Scan in the bench: ``test_mode`` and ``scan_en`` stay 0, and ``scan_out`` is not looked at. The gate-level
  checks below shift every chain of the final netlists, but no capture through the logic is simulated.
* The eviction data of the architectural runs on its own. It reaches the memory and is checked by later reads.
* Exact ``HIT_COUNT`` and ``MISS_COUNT`` in the architectural runs, only their sum.
* A hold-off for want of an eviction entry against the model (see the reading above).
* Counter wrap at 2\ :sup:`32`.
* The cycle on which misses, evictions and responses appear, beyond the hit latency, the hit throughput, the
  AXI4-Lite response cycle and the ports kept closed for two edges after a reset.
* The cycle in which ``mesh_req_ready`` first rises after the ``CTRL.ENABLE`` write, which the specification does
  not fix.
* The ECO behaviours (prefetch inserted at count 0, fill priority after eight lost cycles).

Self-test
---------

``tb/run_bench.sh --selftest`` runs the bench 56 times, each with one ``+corrupt`` entry that spoils one observed
output or one bench input, and requires the run to fail with the message of the check that the entry aims at.
The entries cover every row of *Checks in every run* and the run-specific checks of latency, hit pace,
throughput, STATUS, counters, register values, CONFIG, INIT_DONE, settling, the stale fills, the watchdog and the
lost-cycle bound (``lost_bound``, which sets the bound to 0). The
unknown-value check fails in the four-state simulator with ``+corrupt=unknown``. Checks that share one comparison routine (every
register compare, every wait limit) are shown once.

The following checks have not been seen to fail: the fill-entry counts of the repeated-fill rounds and of the
entry reuse in ``pst_full``, the hold-off queue left empty after the replay case in ``ordering``, the line present
after the request behind a miss, an AXI4-Lite response with no transaction outstanding, the
model's internal faults, the bench's set-up checks (a colliding sector found, a sector found for each tag set, a
dirty victim prepared, a hit set present, a sector replaced, a line to retire that is the dirty data victim, a
line with whole-word writes in bank 0), the ``pst_full`` counts of fill and hold-off entries, the limit of eight
eviction entries in STATUS, traffic during ``rst_axi_n``, the register values that the reset runs compare after
each reset, and the AXI4-Lite half of the reset release check (the mesh half is seen to fail by
``+corrupt=release_early`` and by the synchronizer mutant).

Mutants
-------

Sign-off draws mutants at each level and runs every entry of the run list against each one
(``signoff run signoff/NAME.toml --only lock,design,bench,coverage,mutants``, which is also CI's step). The tag
partition and the banks are tested in place through the top's bench. The figures below come from runs verif-3 to
verif-5 (run record *Closing the verification gaps*), with the draw of the default seed, and the earlier figures
from signoff-15, signoff-12 and signoff-13 (bench of commit f57a6f7).

.. list-table::
   :header-rows: 1

   * - Level
     - All modules (bar 85%)
     - Control logic (bar 70%)
     - Bench of commit f57a6f7
   * - ``llc_tag``
     - 28 of 30 (93.3%)
     - 20 of 20 (100%)
     - 28 of 30, 20 of 20
   * - ``llc_bank``
     - 29 of 30 (96.7%)
     - 20 of 20 (100%)
     - 27 of 30, 20 of 20
   * - ``llc_slice``
     - 29 of 30 (96.7%)
     - 17 of 20 (85%)
     - 28 of 30, 16 of 20

Before the bench of commit f57a6f7 the tag partition caught 22 or 23 of 30. The three read hits on every tag entry
catch a way-2 and a way-3 counter that is cleared in every cycle, because the misses that follow then choose another
victim. The seven held evictions catch a stuck compare of eviction entry 6, the tag-update writes in each way catch
a lost sector-address bit in the shift of way 2's update buffer, and the reuse of each fill entry alone catches a
fill entry that is not marked as waiting when it is taken.

Four survivors of that bench are now caught, each by a case added for it:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Caught by
   * - read-data error flag taking ``!mesh_rdat_last`` as 1 (top)
     - ``ecc``, back-to-back reads: the first beat of a clean line that follows a line with an uncorrectable word
       in beat 1 is flagged
   * - first stage of the core reset synchronizer never reset (top)
     - the reset release check in every run: the fill port opens on the second ``clk`` edge after ``rst_n`` rises
   * - bit 414 of the second injection mask stuck at 0 (bank)
     - ``ecc``, double errors through every bit of both masks: the line reads with a corrected word, not an
       uncorrectable one
   * - poison enable of the merge ignoring the byte enables (bank)
     - ``ecc``, whole-word partial writes: the written word is poisoned and reads uncorrectable

The top's control mutant on ``push_valid`` in the hold-off queue's age update was caught in signoff-15, by a
read-back in ``reset_mid`` that never settles. It survived the first run of this bench (verif-2), in which
``reset_mid`` sent its two fills during the walk in the middle of the run and so changed the random traffic after
them. Those fills now come at the end of the run, and the mutant is caught again in the same way. No directed case
aims at it. The mutated age row of entry 8 forgets that entry 0 is older while the hold-off queue is full, so a
directed case needs a full queue whose entry 0 is held again while entry 8, a younger request to its line, is
looked up.

The other survivors cannot be seen at the ports, or change only what the specification leaves open:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Level
     - Reason
   * - way-2 key fold register, bit 6 stuck at 1
     - tag
     - The folded key is XORed into every way-2 index, so a wrong bit relabels the 128 sets of way 2 alike. Sets
       that collide still collide, the back-pointers and fill entries keep the relabelled set, and keys change
       only while the slice is disabled.
   * - reset value of one way-1 sector count set to 2 (tag), reset of one way-3 sector count lost (top)
     - tag, top
     - A count is read only for a valid entry, and an entry becomes valid only through a victim choice, which
       writes its count to 1. The reset walk leaves every entry invalid.
   * - tag partition's ``enabled`` flag stuck at 1
     - top
     - ``mesh_req_ready`` then rises one cycle earlier after the ``CTRL.ENABLE`` write, and at no other time. The
       interface fixes no cycle for it, and *Microarchitecture* describes the ready as the registered AND of
       ``CTRL.ENABLE`` and the other conditions, which the mutant matches. A test needs that cycle in the
       specification.
   * - scheduler's ``last_grant`` never reset
     - top
     - Only the first choice among banks that request in the same cycle after a reset changes. The order of reads
       of different lines, of evictions of one lookup and of operations on different bank rows is free.
   * - scheduler's ``cmd_buf`` and ``cmd_from_fill`` loaded in every cycle
     - top
     - Both are read only through the write-bus data, which a bank loads only in the cycle of a WRITE, MERGE or
       FILL, and through the release of a pool slot or fill buffer, which needs the same command. That command
       loads them in both designs in the cycle before, so no output changes.
   * - inverted clock of one meta SRAM
     - bank
     - Not seen in the zero-delay runs: the SRAM's inputs come from registers and the bus and hold for the whole
       cycle, and its output is used only in the next cycle. This was reasoned, not proved.

Coverage
--------

Sign-off measures the lines and branches of the RTL that the bench's runs reach, at every level, and fails below
90% of each. CI runs the measurement at every level as part of the ``bench-LEVEL`` steps. In run verif-3 the top's
run list reached 1,147 of 1,149 lines (99.8%) and 537 of 539 branches (99.6%) over the whole RTL, the tag
partition 526 of 528 lines (99.6%) and 248 of 250 branches (99.2%) in verif-4, and the data bank 95 of 95 lines
and 38 of 38 branches (100%) in verif-5. The two fills that ``reset_mid`` sends during the tag walk now reach both
fill buffers holding a complete line at once (``rtl/llc_fill_buffer.sv``, line 117).

Two places cannot be reached from the ports:

* The fill sequencer's default case (``rtl/llc_fill_sequencer.sv``, lines 149 and 150). The state register holds
  one of six named states in three bits, every transition names one of them, and every run asserts the core reset
  before the first ``clk`` edge. Codes 6 and 7 could only come from clocking the slice before any reset, which
  no run does and the interface does not provide for.
* The modulo-127 fold's addition of 127 to 127 (``rtl/llc_mod127.sv``, line 62). It needs ``sum_d`` and
  ``carry_d`` both 127. ``carry_d`` is the rotated majority of ``sum_c``, ``carry_c`` and ``carry_b`` and
  ``sum_d`` their XOR, so every bit of all three must be 1. One step up, ``sum_a``, ``carry_a`` and ``sum_b`` must
  then all be 127, and ``sum_b`` and ``carry_b`` both 127 need digits 3, 4 and 5 all 127. Digit 5 is
  ``{2'b00, value[39:35]}`` and at most 31, so no sector address reaches the branch. A search of 2,000,000 random
  sector addresses found none either.

Neither place has an exclusion in the sign-off configurations yet, so both still count as missed.

Results
-------

The runs below used the current bench and the RTL of commit 2066ac1 (32 fill entries). They are run verif-1 in
the run record *Closing the verification gaps*.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``tb/run_bench.sh`` (Verilator 5.046)
     - 12 passed, 0 failed. ``hit_gbps`` 25.60, ``hit_latency_cycles`` 9. The runs take 487,000 ``clk`` cycles in
       all, against 437,000 with the bench of commit 2066ac1.
   * - ``tb/run_bench.sh --selftest``
     - 55 passed, 0 failed
   * - ``make bench-4state``
     - 12 passed, 0 failed, in 14 s
   * - ``signoff run signoff/NAME.toml -j 2 --only lock,design,bench,coverage,mutants`` for the three levels
     - bench passed at every level, coverage and mutants as above (verif-3 to verif-5)
   * - the gate-level harnesses of signoff-15, signoff-13 and signoff-12 with this bench (verif-6)
     - 24 of 24 runs passed on each level's final netlist and on the top's synthesized netlist, from the all-ones
       start and one random start. Sign-off's own ``gatesim`` check was not run.

Gate-level scan and reset checks
--------------------------------

Two short checks run on the netlists rather than through the bench. The scan shift check pushes a pattern through
every chain of every level, and the reset check shows that no control output is unknown once the resets have
acted. Both run in the four-state simulator with the kit's cell models and no cell timing, so every flop starts
unknown and nothing is forced. The cell models cover RVT alone, so ``scripts/gatesim_cells.sh`` writes a copy of
them with the LVT and SLVT names into the build folder. The SRAMs are the project's models in ``tb/models``.

Scan shift
~~~~~~~~~~

``scripts/scan_chains.tcl`` first traces each chain in the netlist under test, from its ``scan_in`` port through
buffers, inverters and the SI to QN path of each scan flop to a ``scan_out`` port. At the top, a chain that enters
a partition continues through that partition's own table at the partition's ``scan_out`` pin, so chains 12 to 39
are counted flop by flop through the partitions' netlists. The trace writes one row per chain (length and
inversions, one for each QN stage and each inverter) and fails if a chain breaks, forks, loops, ends at another
chain's ``scan_out``, or if any scan flop of the level is on no chain.

``tb/scan_shift_tb.sv`` then holds ``rst_n`` (and ``rst_axi_n`` at the top) low, sets ``test_mode`` and
``scan_en`` to 1, keeps every other input at 0 and runs ``clk`` at 10 ns. Each chain gets its own pseudo-random
sequence, so two chains of one length that were exchanged would still differ. The shift lasts four times the
longest chain. A chain passes when, from the cycle equal to its length onward, its ``scan_out`` shows the bit that
went in that many cycles earlier, inverted when the inversion count is odd. Any mismatch, and any unknown value on
``scan_out`` in that window, fails the chain. The expected value therefore holds only for exactly the traced
length.

Reset check
~~~~~~~~~~~

``tb/reset_x_tb.sv`` runs four ``clk`` cycles (1.25 ns) from the unknown start with every input idle, then holds
``rst_n`` and, at the top, ``rst_axi_n`` low for their minimum of 8 ``clk`` cycles while ``div_phase`` toggles,
and releases them. Every control output must be 0 or 1 from the fifth ``clk`` edge in reset to 600 cycles after
the release, which covers the tag clear walk. The run prints how many of the outputs were unknown before the
reset, which shows that the start was unknown.

.. list-table::
   :header-rows: 1

   * - Level
     - Control outputs checked
   * - ``llc_slice`` (RTL and netlist)
     - ``mesh_req_ready``, ``mesh_wdat_ready``, ``mesh_fill_ready``, ``mesh_rdat_valid``, ``mesh_rdat_last``,
       ``mesh_rdat_err``, ``mesh_miss_valid``, ``mesh_evict_valid``, ``axi_awready``, ``axi_wready``,
       ``axi_bvalid``, ``axi_bresp[1:0]``, ``axi_arready``, ``axi_rvalid``, ``axi_rresp[1:0]``
   * - ``llc_tag``
     - ``req_room``, ``op_valid``, ``fill_ready``, ``fill_drop``, ``miss_valid``, ``stat_init_done``,
       ``event_hit``, ``event_miss``
   * - ``llc_bank``
     - ``wbus_out_valid``, ``rbus_out_valid``

Cell models
~~~~~~~~~~~

Both checks rely on how the kit's models behave without timing, so ``tb/cell_models_tb.sv`` runs first. It shifts
a pattern through one scan flop of each flavour with its data input unknown, the second and third clocked three and
six buffers late (a zero-delay run can lose bits there), and captures known data with ``scan_en`` low. It checks
that ``ICGx2`` passes every edge with SE high, none with ENA and SE low and every edge with ENA high, and that an
enable that falls while the clock is high does not cut the pulse. Last, the synchronizer flop must clear between
edges and release after two.

Running the checks
~~~~~~~~~~~~~~~~~~

Each level's run reads ``build/LEVEL/final.v``, and the top's run reads the partitions' netlists too. Set
``GATESIM_NETLIST_llc_bank``, ``GATESIM_NETLIST_llc_tag`` or ``GATESIM_NETLIST_llc_slice`` to read another file.
``make gatesim-top-netlist`` writes the top's netlist from ``build/llc_slice/cts.odb`` (or ``GATESIM_TOP_DB``) to
``build/gatesim/llc_slice/cts.v``. Logs go to ``build/gatesim``. No target builds a netlist or a database of the
flow.

.. list-table::
   :header-rows: 1

   * - Target
     - Run
   * - ``gatesim-models``
     - the cell model check
   * - ``scan-chains-LEVEL``
     - the trace of one level, into ``build/gatesim/LEVEL/chains.txt``
   * - ``scan-shift-LEVEL``
     - trace and shift of ``llc_bank``, ``llc_tag`` or ``llc_slice``
   * - ``reset-x-rtl``
     - the reset check on the top's RTL
   * - ``reset-x-LEVEL``
     - the reset check on one level's netlist
   * - ``gatesim-models-fails``
     - the cell model check on a copy of the models whose RVT clock gate ignores SE, which must fail
       ``icg_test_enable``
   * - ``scan-shift-fails``
     - the middle flop of bank chain 1 has its SI cut in a copy of the bank netlist. The trace of the copy must
       report chain 1 broken and flops off the chains, and the shift of the copy against the intact netlist's
       table must fail chain 1.
   * - ``reset-x-fails``
     - the reset check on a copy of the RTL without the reset of ``mesh_miss_valid``, which must fail that output
   * - ``gatesim``
     - all of the above

Results
~~~~~~~

``make gatesim`` passed at commit 00900a6, in 10 s with 4 threads, on the netlists below. The scan shift and
reset checks of the top were also run on a netlist written from its clock-tree database, and passed alike.

.. list-table::
   :header-rows: 1

   * - Netlist
     - SHA-256 (first 12)
   * - ``build/llc_bank/final.v``
     - ab7d29ec4cff
   * - ``build/llc_tag/final.v``
     - b90f1501ace0
   * - ``build/llc_slice/final.v``
     - 1b34dbce46f7
   * - ``build/gatesim/llc_slice/cts.v``, from ``build/llc_slice/cts.odb``
     - 0fe7422834a4

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - Length (flops)
     - Shift cycles
     - Result
   * - ``llc_bank``
     - 0 to 3
     - 436, 436, 436, 437
     - 1,764
     - 4 of 4 pass, 1,745 of 1,745 scan flops on chains
   * - ``llc_tag``
     - 0 to 11
     - 661 or 662
     - 2,664
     - 12 of 12 pass, 7,941 of 7,941
   * - ``llc_slice`` (``final.v`` and ``cts.v``)
     - 0 to 11 in the top, 12 to 23 through ``u_tag``, 24 to 39 through ``u_bank0`` to ``u_bank3``
     - 779 or 780 in the top, then as the partitions
     - 3,136
     - 40 of 40 pass, 9,349 of 9,349 of the top's own scan flops on chains

Every chain had as many inversions as flops, so no inverter sits on a chain.

.. list-table::
   :header-rows: 1

   * - Reset check
     - Unknown before the reset
     - Result
   * - ``llc_slice`` RTL
     - 10 of 17
     - 17 of 17 known in all 604 checked cycles
   * - ``llc_slice`` netlist (``final.v`` and ``cts.v``)
     - 10 of 17
     - 17 of 17 known
   * - ``llc_tag`` netlist
     - 6 of 8
     - 8 of 8 known
   * - ``llc_bank`` netlist
     - 0 of 2
     - 2 of 2 known

The three ``-fails`` targets failed as they must (``icg_test_enable``, trace and shift of bank chain 1 with 1,328
of 1,328 compared bits unknown, and ``mesh_miss_valid`` unknown from the fifth edge in reset).

Limits of these checks
~~~~~~~~~~~~~~~~~~~~~~

* The runs are zero-delay. Shift timing and hold on the chains are sign-off's to judge.
* The shift is checked against a trace of the same netlist, so a rewiring that still gives whole chains, each
  ending at its own ``scan_out``, passes both. Such a chain still shifts correctly.
* Capture through the functional logic is not simulated, and no test patterns are generated.
* The bank's two valid outputs were already known after the four idle cycles before the reset, because their
  registers load the idle inputs, so the bank's reset check shows little.
* The reset check applies both resets together. Each reset alone is a bench run (``reset_min``).

Flat timing across the hierarchy
--------------------------------

Sign-off times each level alone, and the top on its partitions' timing models, so no sign-off run sees a path
from one level into another with both ends in real gates. ``make flat-timing`` closes that gap. It links the top's
final netlist with the final netlists of ``llc_bank`` and ``llc_tag`` into one design, in which ``u_bank0`` to
``u_bank3`` and ``u_tag`` take their modules, clock trees included, from the partitions' own netlists. The top's
SPEF is read for the top, and each partition's SPEF once per instance (``read_spef -path u_bank0`` and so on).
The top's SDC of the mode is then read with propagated clocks, so the run has the same 5% OCV on cells and nets and
the same 10% derate on the typical-only SRAM views as sign-off. Slacks on SRAM arcs are therefore estimates.

Each mode (``func``, ``shift``) is timed at SS and at FF in a session of its own, ``make flat-timing-MODE-CORNER``
(for example ``flat-timing-shift-fast``), with its reports in ``build/flat/MODE-CORNER/``. ``make flat-timing`` runs
all four one after another and fails if one fails. Each run takes about 10 s and 2 GB with four threads.

Every input file is checked before the session starts, and a missing one stops the run with a ``FAIL ... inputs``
line and exit 2. The final files are never prerequisites of the make targets, so a missing one does not start the
partition's flow. Otherwise a run gives four verdicts and exits 1 if one of them fails:

.. list-table::
   :header-rows: 1

   * - Item
     - Fails when
   * - ``annotation``
     - A driver that feeds a load has no parasitics, or has them only in part. Drivers that feed nothing (unused
       full-adder and SRAM outputs) are counted and pass.
   * - ``constrained``
     - ``check_setup -verbose`` reports anything, or prints a line that the script cannot read. Two cases pass. The
       first is an input without an input delay whose paths a ``set_max_delay`` bounds (``rst_n`` and
       ``rst_axi_n``). The second is an unconstrained endpoint that is an input port feeding nothing (the 34
       reserved request bits and the two low bits of each AXI4-Lite address).
   * - ``setup``, ``hold``
     - The worst slack is negative, or no path was timed.

.. list-table::
   :header-rows: 1

   * - Report
     - Content
   * - ``summary.txt``
     - Worst slack and TNS overall and by level, the ten worst paths by start and end point, the endpoints whose
       worst path starts in another level, the endpoints fed across a partition edge, clock insertion by level,
       and each partition's worst hold slack flat and alone
   * - ``setup.txt``, ``hold.txt``
     - The ten worst paths of each clock, with the clock network expanded
   * - ``clocks.txt``
     - Clock arrival at the register clock pins of each level, and the setup and hold skew of each clock
   * - ``check_setup.txt``, ``annotation.txt``
     - The raw output that the two coverage items read

The level of an endpoint is the partition instance that holds it, or the top. An endpoint is fed across a partition
edge when a path from a partition's input reaches it inside that partition, or a path from a partition's output
reaches it outside. The count includes endpoints whose worst path stays inside one level.

Note that the port budgets in the flat run count from the register whose clock arrival is nearest the mean over
every register of the three levels, because the top's SDC takes the reference from all the registers that it
finds. Sign-off of the top takes the top's own registers alone. Port slacks in the flat run can therefore differ
by a few picoseconds from sign-off's. On the top's clock-tree database with estimated wires, an early run missed
hold by 0.4 ps at ``axi_araddr[9]`` in ``shift`` at FF. Its input delay counted from a register of the tag
partition, with an early clock arrival of 298.9 ps against a mean of 326.9 ps over the top's registers. The routed
top passes there, with 10.3 ps of hold slack at worst over the top's endpoints in ``shift`` at FF (run clean-4).

On earlier layouts the SPEF reader warned where a top net that feeds several ports of one bank got the parasitics
of each of those ports' nets, which it sums, as intended for one flat net. It also warned once that the bank's SPEF
had a coupling capacitor between two nodes of one net (``rbus_in_data``), which it counts at both nodes. On the
layouts named in *Flat results* it gives neither warning.

Before the top is routed, ``make flat-timing FLAT_TOP=cts`` writes the top's netlist from
``build/llc_slice/cts.odb`` and estimates its wires from placement (``make flat-top-estimate``, into
``build/flat/top_cts/``). Figures from such a run are not sign-off figures.

``make flat-timing-fails`` shows that the check fails. The first case is the top's SDC with the core clock cut from
1,250 to 700 ps, 300 ps of hold uncertainty and no output delay on ``mesh_miss_data``, with the tag partition's
SPEF left out (``tests/cases/flat_bad``). All four items must fail. In the second case the top's netlist is
missing, and the run must stop with exit 2.

Flat results
~~~~~~~~~~~~

The figures below come from ``make flat-timing`` in run clean-4, the clean-checkout sign-off of commit c5cf177
(the flow of commit 468458c), on the final layouts that the same run signed off, gathered after the run by ``make
flat-tables`` in its build folder. The files are identified by the first digits of their SHA-256 sums:
``llc_slice`` netlist 6ac1ff309210 and SPEF fa2e15e5177f, ``llc_bank`` netlist 43f32740344b and SPEF f6fe4e8eb5df,
``llc_tag`` netlist d2058a8e803d and SPEF 613d1df9ad5e. Every run passed all four items. TNS is 0.0 ps in every
run. ``make flat-tables`` (``scripts/flat_tables.tcl``) collects the figures of this section and of *Final layout
targets* from the reports of the last ``make flat-timing`` and ``make final-check`` into ``build/flat/tables.txt``.

The tables were first taken on the layouts of run merge-4 (run flat-s2, commit 7e38937). Commit 468458c then kept
the top's vias out of the partitions' edge band, which changed the top's routing near the partition edges and its
SPEF (c850c70cf581 before); its netlist and the partitions' files stayed the same. On the new layout hold rose by
1.0 ps at FF and 2.3 ps at SS, the worst hold path at FF moved into the banks, and the clock means of the top's
``clk`` registers moved by up to 1.7 ps; setup stayed at +41.7 ps.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup slack (ps)
     - Worst setup path
     - Hold slack (ps)
     - Worst hold path
   * - ``func``, SS
     - 41.7
     - ``u_bank0/read_data_q[17]`` to ``u_bank0/output_ce_q``, the same in every bank
     - 18.2
     - ``u_bank0/u_command.drive_lane_q[1]`` to ``u_return.line_data[141]``
   * - ``func``, FF
     - 431.7
     - ``mesh_rdat_ready`` to ``u_read.mesh_rdat_data[43]``
     - 10.0
     - ``u_bank0/output_data_q[203]`` to the scan input of ``u_bank0/output_data_q[199]``, the same in every bank
   * - ``shift``, SS
     - 940.0
     - ``rst_n`` to ``u_reset.u_core_sync.q`` (``set_max_delay``)
     - 18.2
     - as in ``func`` at SS
   * - ``shift``, FF
     - 1,095.9
     - ``rst_n`` to ``u_reset.u_core_sync.q`` (``set_max_delay``)
     - 10.0
     - as in ``func`` at FF

Of the endpoints whose worst path crosses a partition edge, the least setup slack is 132.5 ps in ``func`` at SS,
at an endpoint in the top, and the least hold slack 18.2 ps at SS and 10.9 ps at FF, in the top. Of 51,999 timed endpoints, 7,288 are fed across a partition edge in ``func``: 1,379 in
the top, 700 in each bank and 3,109 in the tag partition. In ``shift`` there are 5,453, because the case analysis
on the scan enable disables the paths into the flops' functional inputs.

Clock arrival at the register clock pins in ``func`` at SS, early and late, with derates and without reconvergence
credit:

.. list-table::
   :header-rows: 1

   * - Level
     - Registers
     - Mean (ps)
     - Earliest (ps)
     - Latest (ps)
     - Spread (ps)
   * - top, ``clk``
     - 9,254
     - 391.5
     - 356.1
     - 427.3
     - 71.2
   * - top, ``clk_axi``
     - 99
     - 388.0
     - 354.7
     - 429.7
     - 75.0
   * - ``u_bank0``
     - 1,751
     - 391.2
     - 341.3
     - 430.0
     - 88.7
   * - ``u_bank1``
     - 1,751
     - 390.8
     - 340.9
     - 429.5
     - 88.6
   * - ``u_bank2``
     - 1,751
     - 390.0
     - 340.1
     - 428.9
     - 88.8
   * - ``u_bank3``
     - 1,751
     - 392.0
     - 341.9
     - 431.0
     - 89.1
   * - ``u_tag``
     - 7,945
     - 395.5
     - 359.7
     - 432.3
     - 72.6

The mean arrivals of the five partition instances and the top lie within 7.5 ps of each other, so the top's tree
makes up for the partitions' own latency.

Hold flat against each partition alone, the latter from the partition's own final timing of the same mode and
corner (``build/PARTITION/reports/final_MODE_CORNER_summary.txt``):

.. list-table::
   :header-rows: 1

   * - Partition
     - ``func`` SS, flat
     - ``func`` SS, alone
     - ``func`` FF, flat
     - ``func`` FF, alone
   * - ``llc_bank`` (each of the four)
     - 30.0
     - 12.3
     - 10.0
     - 9.2
   * - ``llc_tag``
     - 32.1
     - 26.0
     - 10.5
     - 10.3

``shift`` gives the same figures. The figures alone come from the flow's final timing, which since commit 0721a76
equals sign-off's. Alone, the bank's worst hold path starts at a write-bus port (``wbus_in_be[46]`` at SS,
``wbus_in_be[10]`` at FF), and the tag's worst path at SS starts at the port ``scan_in[9]``, each with the SDC's
early input delay. Flat, the real paths from the top arrive later, and the worst paths of both partitions lie
inside them. In ``shift`` at FF the tag's worst path is the same flat and alone (``u_input_queue.nonempty`` to
``u_input_queue.storage[1][54]``).

At SS the worst hold path of the whole design crosses a partition edge. It runs from
``u_bank0/u_command.drive_lane_q[1]`` through the bank's return-bus output ``rbus_out_data[141]`` to
``u_return.line_data[141]`` in the top, with 18.2 ps in both modes. At FF the worst paths lie inside the banks, from
``output_data_q[203]`` to the scan input of ``output_data_q[199]`` with 10.0 ps, the same in each bank; the least
hold slack of the top's endpoints is 10.9 ps in ``func``, on a path across a partition edge, and 10.3 ps in
``shift`` (``mesh_fill_data[98]`` to ``u_fill.beat_data[98]``). The top's own final timing, on the partitions'
timing models, reads the return-bus paths pessimistically: 13.5 ps at SS and 5.9 ps at FF at
``u_return.line_data[141]`` in ``func`` (``final_func_slow_hold.txt`` and ``final_func_fast_hold.txt`` in
``build/llc_slice/reports/`` of run clean-4), which are also sign-off's figures for the top, since sign-off times
the top on the same views. The top's hold margin of 5.9 ps at FF is therefore a figure of the bank's timing model;
flat, no path from a partition into the top has less than 10.9 ps in either mode.

Clock slew
~~~~~~~~~~

None of the constraints (``constraints/*.sdc``) limits the slew on clock paths (``set_max_transition
-clock_path``), so the clock-slew script is not needed, and the project has none. Sign-off still checks the slew
at the register clock pins itself.

Crosstalk bound
---------------

Neither the flow's final timing nor sign-off models the delay that a switching neighbour adds or removes through
coupling capacitance. ``make xtalk`` bounds it on every final layout (``llc_bank``, ``llc_tag``, ``llc_slice``,
``llc_tag_eco``, ``llc_slice_eco`` and ``llc_slice_metal``) and on the flat design, in both modes. Every coupling capacitor of the
extraction is doubled at SS, where setup is judged, and removed at FF, where hold is judged. A factor of 2 stands
for a neighbour that switches the other way at the same time, and 0 for one that switches the same way. A run
passes only when no endpoint has negative slack.

A level is timed by ``flow/scripts/timing.tcl`` in the session that the flow's final timing uses: OpenROAD with
the copied sequential libraries for the base levels, and the layout tool with the kit's libraries for the ECO
levels and revision C, as their stages run it. The script extracts the layout as usual. ``scripts/xtalk_spef.py`` then writes
a copy of that SPEF with every ``*CAP`` entry between two nodes scaled and each net's ``*D_NET`` total changed by
the same amount, and the copy is timed in its place (``PARASITICS_FILTER``). The flat design reads each level's
``final.spef`` through the same scaler. The scaler stops with exit 2 on a line that it cannot read, on a net whose
declared total differs from the sum of its capacitors by more than the extraction's rounding, and on a net
without ``*END``.

Each run writes its reports to ``build/xtalk/LEVEL/MODE-CORNER/`` (``build/xtalk/flat/MODE-CORNER/`` for the flat
design), and ``make xtalk`` ends with a table of every run. A missing input stops a level's run with exit 2. A run
otherwise fails when an endpoint has negative slack, when the timer's count of violating endpoints differs from the
listed paths, when a net on a listed path has no length or coupling figure, when no endpoint is timed, or, on a
level, when a driver with a load has no parasitics. A flat run also fails on the flat timing's own four items.

.. list-table::
   :header-rows: 1

   * - Report
     - Content
   * - ``xtalk_summary.txt``
     - Check, coupling scale, WNS, TNS, failing and timed endpoints, verdict, and the ten worst paths with the
       longest net of each
   * - ``failing_paths.tsv``
     - One row per net of each failing path (the worst path of each failing endpoint): slack, start and end point,
       net, routed length (um), coupling share of the net's extracted capacitance, total capacitance (fF) and the
       worst slew at the load pin (ps) under the scaled coupling
   * - ``nets.tsv``, ``lengths.csv``
     - Coupling and total capacitance of every net before scaling, and the routed length of every net
   * - ``final_MODE_CORNER_*.txt``
     - The final timing's usual reports, on the scaled copy (levels only)

``make xtalk-calibration`` runs the same targets with a scale of 1 into ``build/xtalk_calibration/``. Each run's
timing summary must then equal the flow's final summary of that level, mode and corner line for line, and each
flat run the summary of the last ``make flat-timing``. ``make xtalk-fails`` shows that the check fails. It times
the bank with its coupling inflated twenty times and with 300 ps of hold margin asked for
(``tests/cases/xtalk_bad``), and both must fail. A run on a missing layout must stop with exit 2, and the scaler
must refuse three faulty SPEF files.

The bound is simple, so you should read its limits with its figures. It takes every neighbour as switching at the
worst moment, with no timing windows, so it is pessimistic on logic whose neighbours cannot switch together. The
clock nets are scaled too, so launch and capture clocks move in the same direction. No glitch analysis is made.
The base levels are bounded on OpenROAD's extraction, which gives the same capacitance per net as sign-off's. The
ECO levels and the flat design are bounded on the layout tool's extraction, which carries less coupling (on the
ECO tag partition 9.7 pF of 41.6 pF, against 17.6 pF of 38.0 pF in sign-off's), so their bound is weaker.
``make xtalk XTALK_PARASITICS=signoff`` scales sign-off's own extraction of every level instead
(``build/signoff/LEVEL/parasitics/SS.spef`` and ``FF.spef``, or the folder that ``XTALK_SIGNOFF_DIR`` names),
with its reports in ``build/xtalk_signoff/``. The calibration does not apply to that variant.

The figures of runs xtalk-1 (the flow's parasitics) and xtalk-2 (sign-off's) on the release 1.1 layouts, with the
calibration and the failing cases, are in the run record *Crosstalk bound on the release 1.1 layouts*. The bound
fails there on the bank, the tag partition, the top and the flat design, mainly on long bus wires whose capacitance
is more than three quarters coupling. With ``LLC_BANK_LONG_WIRES=1`` the bank's routing stage puts a held repeater
on every wire of 50 um or more, which cuts the bank's TNS by more than half but leaves a miss of 31.0 ps. The run
record's section "Fix at the cause in the bank" gives the figures and what is left.

Final layout targets
--------------------

``make final-check-LEVEL`` runs the floorplan and scan check (``scripts/check_floorplan.tcl``) on
``build/LEVEL/final.odb``, with its log in ``build/flat/LEVEL_final_check.log``. Besides utilization, channels,
pins, keep-outs, routing layers and chains, the check holds every level to the SLVT limit of 35% of its cells. Taps
are left out of the count, and a cell whose flavour cannot be read from its name fails the item. The routing-layer
item reads every routed wire, which a placed layout does not yet have. CI runs the same check on the placed levels,
and its bad case (``tests/cases/floorplan_bad``) fails the SLVT item with 2 of 3 cells and the routing-layer item
with a wire on M8.

The final layouts named in *Flat results* gave these figures in run clean-4 (the same as in run flat-s2 on
merge-4's layouts). Every item of the three levels passed:
17 of 17 in the bank and the top, and 16 of 16 in the tag partition.

.. list-table::
   :header-rows: 1

   * - Level
     - Utilization (target)
     - SLVT cells
     - Channels (limit 12 um)
   * - ``llc_bank``
     - 48.1% (46%)
     - 3,617 of 12,819 (28.2%)
     -
   * - ``llc_tag``
     - 46.3% (44%)
     - 533 of 31,911 (1.7%)
     -
   * - ``llc_slice``
     -
     - 491 of 28,007 (1.8%)
     - 10.37 um each of the four

On the top of run top-route-5, which ``make signoff`` checked, the top's SLVT share is 1,168 of 38,391 cells
(3.0%), and every item passed again at every level.

Revision ECO
------------

The ECO revision is verified with the same testbench, patched by ``eco/bench.patch`` and built with the define
``LLC_REVISION_ECO``, on the RTL patched by ``eco/llc_tag.patch`` and ``eco/llc_slice.patch``. ``make eco-sources``
writes the patched copy to ``build/eco``, and the ECO designs (``designs/llc_tag_eco.json``,
``designs/llc_slice_eco.json``) read their sources and bench from there. The reference model then inserts a sector
allocated by a prefetch at count 0, and the ``ordering`` run ends with the directed cases of *ECO revision*
(prefetch victim, fill against hits, reset in mid-count). The scheduler of revision ECO carries three assertions and
a cover, and a testbench of the scheduler alone (``tb/llc_scheduler_tb.sv``) drives a fill against an unbroken
stream of hits, which the slice's ports cannot supply. To run the ECO bench yourself:

.. code-block:: sh

   make eco-sources
   BENCH_FLAGS=+define+LLC_REVISION_ECO build/eco/tb/run_bench.sh
   make eco-cross

Results
~~~~~~~

The runs below used the patches of this revision on the RTL and bench of commit 2066ac1, with Verilator 5.046 unless
another simulator is named. Run names are those of the run table. They tested the first form of change b, in which
a flag overrode the grant. The revision as built holds the other banks' timers instead (*ECO revision*). For it,
``make eco-cross`` passed again (matched pairs pass, mixed pairs fail, and ``one_fill``, ``ninth_cycle`` and
``count_clears`` each fail on their bad input), and the release run release-1 gave the ECO top 93.3% of mutants
caught (80% in control logic), 99.66% of lines and 99.27% of branches. Its survivors and unreached items were not
listed again, so the two tables below name the first form's.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - eco-bench-1: ``signoff run signoff/llc_tag_eco.toml --only lock,design,bench,coverage,mutants``
     - bench 12 of 12 runs passed. Coverage 99.6% of lines (527 of 529) and 99.2% of branches (250 of 252), the
       same items left as in the base revision. Mutants 28 of 30 (93.3%) and 20 of 20 in control logic.
   * - eco-bench-2: ``signoff run signoff/llc_slice_eco.toml --only lock,design,bench,coverage,mutants``
     - bench 12 of 12 runs passed. Coverage 99.7% of lines (1,157 of 1,161) and 99.1% of branches (543 of 548).
       Mutants 27 of 30 (90%) and 15 of 20 (75%) in control logic.
   * - ``signoff run signoff/NAME.toml --only lock,design,bench`` for the three base levels
     - passed at every level, so the base revision is unchanged by the ECO files
   * - ``make eco-cross``
     - the pairs of one revision pass, both mixed pairs fail on the prefetch victim and on the fill priority, the
       cover of a reset with a count of 5 is hit with the ECO RTL, and each of the three assertions fails on its bad
       input
   * - ``build/eco/tb/run_bench.sh --selftest`` with ``BENCH_FLAGS=+define+LLC_REVISION_ECO``
     - 53 passed, 0 failed
   * - the simulator, every run of the ECO slice bench and the ``priority``, ``reset``, ``slot`` and ``two_fills`` runs
       of the scheduler bench
     - the 12 slice runs passed, the scheduler runs passed, the cover printed its line, and ``two_fills`` failed on
       ``one_fill``. A scheduler whose flag is never set failed on ``ninth_cycle``, as in Verilator.

In the ECO bench runs of these results no fill lost more than three cycles running. With the fill against streams of
the ``ordering`` run, a fill loses up to seven (run lost-1, *Lost-cycle checker*). The tag partition's survivors are
the two of the base revision (the way-2 key fold bit, and the reset value of a way-1 count set to 2). The top's draw
adds two survivors in change b to the base revision's survivors:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Reason
   * - ``!fill_request[b]`` stuck at 0 in the clear of the count
     - A waiting fill keeps requesting until it is granted, so in the slice the count never has to be cleared without
       a grant. The scheduler bench's ``slot`` run takes the pool slot away and catches it (the FILL goes after 10
       hits instead of 16).
   * - ``!grant[b]`` stuck at 0 in the lost-cycle term
     - The count never rises, which shows only after eight lost cycles. The scheduler bench's ``priority`` run
       catches it (41 hits instead of 8).

Sign-off runs the slice bench alone on the top, so these two stay survivors there. A run with the scheduler bench
added as an ``[[extra_bench]]`` of the top's configuration was tried: sign-off accepted it and counted its lines, but
its runs with either mutant passed as on the clean RTL, so the mutants, which sign-off names in the top's
``u_scheduler``, did not reach the bench's own instance. It was left out.

Coverage of revision ECO
~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's coverage of the top leaves two items of the patched scheduler unreached, besides the base revision's
items. No exclusion is given for them, because the check passes without one.

.. list-table::
   :header-rows: 1

   * - Item
     - Reason
   * - ``rtl/llc_scheduler.sv``, line 283, the branch that holds the count
     - It is taken only while another bank's flagged fill goes first, and at most one fill waits at the scheduler,
       since each fill's PROBE waits for every bank queue to empty. It cannot be reached in the slice.
   * - ``rtl/llc_scheduler.sv``, line 284, the eighth lost cycle
     - The slice's ports cannot hold a fill for eight cycles, as the fill cases in *ECO revision* explain. The
       scheduler bench reaches it in every ``priority`` run.

Not checked in revision ECO
~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The ninth-cycle rule at the slice's ports. The slice bench's fill cases run in both revisions with the same result,
  and only the scheduler bench shows the rule.
* The reset in mid-count at a count of 5 in the slice. The slice bench resets with a count of 3, and the count of 5
  is reached in the scheduler bench only.
* Gate-level runs, equivalence and every layout check of the ECO levels, which need the ECO stage's layouts.

Revision C
----------

Revision C is revision ECO with change c, in which the error log keeps the first line read with an uncorrectable
word until software clears VALID (*Interface of the LLC slice*, *Error log*). Its testbench is the ECO bench patched
once more by ``eco/bench_metal.patch``, and its RTL the ECO RTL patched by ``eco/metal.patch``. ``make
metal-sources`` writes both to ``build/metal``. The bench is built for revision C with both defines,
``LLC_REVISION_ECO`` and ``LLC_REVISION_C``, because revision C holds changes a and b too. The model then logs a
line only while VALID is clear, and a write to ERR_ADDR_HI with byte strobe 3 and data bit 31 set clears VALID.
To run it:

.. code-block:: sh

   make eco-sources metal-sources
   BENCH_FLAGS="+define+LLC_REVISION_ECO +define+LLC_REVISION_C" build/metal/tb/run_bench.sh
   make metal-cross

Error log cases
~~~~~~~~~~~~~~~

The ``registers`` run ends with four cases, from a core reset, in every revision of the bench. Each line that they
read holds a double error in one word, so every read of it is counted in UE_COUNT. Every check compares ERR_ADDR_LO
and ERR_ADDR_HI with the revision's own expectation, and also the model's prediction where the model can follow
the timing.

.. list-table::
   :header-rows: 1

   * - Case
     - Sequence
     - Base and ECO
     - C
   * - (a)
     - Lines L0 and L1 are read, then the log.
     - L1
     - L0
   * - (b)
     - A clearing write (``0x8000_0000``, strobes ``1000``), then the log, a third line L2, the log, L0 again and
       the log.
     - L1 with VALID 1, then L2, then L0
     - L0 with VALID 0, then L2, then L2
   * - (c)
     - A write of 0 to ERR_ADDR_HI, L1, a write of all ones with strobes ``0111``, L0, a write of all ones to
       ERR_ADDR_LO, L1, with the log read after each step.
     - the last line read each time
     - L2 throughout, VALID 1
   * - (d)
     - Before each of 28 steps, a clearing write and a read of line X leave X logged. A read of line Y and a
       clearing write are then started so that the write's handshake falls from 6 cycles before to 8 cycles after
       the edge that counts Y, and the log is read. A read of line Z follows, and the log is read again.
     - Y, then Z
     - Y, then Y, for a write on Y's edge or earlier. X with VALID 0, then Z, for a later write.

A line is counted, and logged where the revision logs it, on the ``clk`` edge that ends the cycle of its first
read-data beat, when no line is ahead of it in the read-data buffer (*Microarchitecture*: the error log updates at
the end of C+5, and a line that finds the buffer empty is in the output stage then). A register write acts on the
``clk`` edge that ends its handshake. The bench measures both edges at the ports and judges each step by their
difference. Before the writes, (d) reads UE_COUNT in 12 steps at the same offsets, which must include Y's count
only when the read's handshake ends after Y's edge. So the ports show which edge counts a line, and the write steps
then show the same-cycle rule. The case fails if no read and no write falls one cycle before, on or one cycle after
that edge.

Cross runs and faults
~~~~~~~~~~~~~~~~~~~~~

``make metal-cross`` runs the ``registers`` and ``ecc`` runs of the revision C bench on the RTL of revision ECO and
of revision C, with the bench built for either revision. A pair of one revision must pass both runs, and a mixed
pair must fail on each of the cases (a) to (d).

Two faults were planted in copies of the revision C RTL outside the sources, and the revision C bench run on each
(run metal-bench-1):

.. list-table::
   :header-rows: 1

   * - Fault
     - Result of ``registers``
   * - A clearing write wins over a line counted on its edge (``error_keep`` taken as ``error_valid |
       error_clear``)
     - fails in (d) at offset 0, where X is left with VALID 0 instead of Y
   * - Lines counted one cycle late (a second register for ``event_ue`` and ``error_la``)
     - fails in (d): UE_COUNT read 1 cycle after the edge lacks the line, and the writes at offset 1 leave Y logged

Results
~~~~~~~

Run metal-bench-1 used the RTL of commit 2066ac1 with ``eco/llc_tag.patch``, ``eco/llc_slice.patch`` and
``eco/metal.patch``, and the bench with ``eco/bench.patch`` and ``eco/bench_metal.patch``, in Verilator 5.046.

.. list-table::
   :header-rows: 1

   * - Command
     - Result
   * - ``build/metal/tb/run_bench.sh`` built for revision C
     - 12 passed, 0 failed. ``hit_gbps`` 25.60, ``hit_latency_cycles`` 9, longest lost run 7 (``ordering``)
   * - the same with ``--selftest``
     - 56 passed, 0 failed
   * - ``make metal-cross``
     - ECO on ECO and C on C pass both runs. Both mixed pairs fail ``registers`` on (a), (b), (c) and (d), and
       ``ecc`` on ERR_ADDR after the write errors.
   * - the ECO bench of ``build/eco`` on the revision C RTL
     - 11 passed, 1 failed: ``ecc``, from its first log compare after two uncorrectable lines
   * - (d) in the revision C pair
     - the writes fell 6 cycles before to 8 cycles after the counting edge, and the UE_COUNT reads 1 cycle before
       to 4 after. UE_COUNT included the line from 1 cycle after, and the log kept Y up to offset 0.
   * - ``signoff run signoff/llc_slice_metal.toml -j 3 --only design,bench,coverage,mutants`` (metal-signoff-1)
     - PARTIAL, every check passed. 99.66% of lines and 99.27% of branches, with the unreached items of revision
       ECO. Mutants 28 of 30 and 16 of 20 in control logic, with the survivors of revision ECO.

Not checked in revision C
~~~~~~~~~~~~~~~~~~~~~~~~~

* A core reset or an ``rst_axi_n`` reset during a clearing write, and a clearing write while the core is in reset.
  *Error log* gives their outcome, but no case drives them.
* A line that waits behind another in the read-data buffer, whose counting edge comes before its first beat. The
  cases read with the buffer empty.
* The error log under back-pressure and random traffic, besides the ``ecc`` run's compares after settling.
* Gate-level runs, equivalence and the layout checks of revision C, which need its metal-only layout.
