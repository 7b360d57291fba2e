ECO revision: bench, coverage and mutants
=========================================

The ECO patches were applied by ``make eco-sources`` to ``rtl/`` and ``tb/`` of commit 2066ac1, and the patched
copy was run through sign-off's function checks at both changed levels, one run at a time with ``-j 3``:

.. code-block:: sh

   signoff run signoff/llc_tag_eco.toml -j 3 --only lock,design,bench,coverage,mutants --out build/signoff/tag_eco
   signoff run signoff/llc_slice_eco.toml -j 3 --only lock,design,bench,coverage,mutants --out build/signoff/slice_eco
   signoff run signoff/NAME.toml -j 3 --only lock,design,bench --out build/signoff/NAME_base
   make eco-cross THREADS=3

Runs eco-bench-1 (``llc_tag_eco``) and eco-bench-2 (``llc_slice_eco``) gave SIGNOFF PARTIAL with every check that
ran passing, and the base levels' ``lock``, ``design`` and ``bench`` passed at all three levels.

.. code-block:: text

   PASS  bench        15 of 15 items passed, 96 s
   PASS  coverage     3 of 3 items passed, 98 s
   PASS  mutants      2 of 2 items passed, 743 s
           note: survivor 5 (all): llc_scheduler.sv:280: '!fill_request[b]' stuck at 0, in the logic of u_scheduler.fill_lost
           note: survivor 100 (control): llc_scheduler.sv:277: '!grant[b]' stuck at 0, in the logic of u_scheduler.fill_beaten

.. list-table::
   :header-rows: 1

   * - Level
     - Bench (base revision, then ECO)
     - Lines, branches
     - Mutants, all and control
   * - ``llc_tag``
     - 12 of 12, then 12 of 12
     - 99.6%, 99.2% (eco-bench-1)
     - 28 of 30 and 20 of 20, then 28 of 30 and 20 of 20
   * - ``llc_slice``
     - 12 of 12, then 12 of 12
     - 99.7%, 99.1% (eco-bench-2)
     - 28 of 30 and 16 of 20, then 27 of 30 and 15 of 20

The base figures are those of *Verification* (bench of commit f57a6f7). The tag partition's survivors are the base
revision's two. The top loses one mutant in each draw to change b, both named above.

Fill priority at the ports
--------------------------

The first form of the fill case sent reads and full-line writes to banks 1 to 3 while a prefetch fill waited for
bank 0, and expected the base revision to write the fill only after the stream. A monitor of the scheduler in a
development build of the ECO RTL (not kept) showed that the FILL reached the scheduler 18 cycles after its last beat,
lost three cycles and was written in the fourth, in which no hit was ready. The base revision does the same, since
the revisions differ only from the eighth lost cycle, so that expectation could not hold. The hits are bounded by three read credits with one line
of read data every two cycles and by the write data at one beat a cycle, and the fill sequencing leaves an idle
operation-port cycle beside the FILL. Over the twelve runs of the ECO bench no fill lost more than three cycles
running. A search over 90 streams (30 to 70% reads, banks drawn at random, three release points) reached four, and a
stream built up behind withheld write data reached none, because the fill's PROBE drains every queue first.

The slice bench's fill cases therefore expect the same in both revisions, and a scheduler bench with every resource
ready now tells the revisions apart. ``make eco-cross`` gave:

.. list-table::
   :header-rows: 1

   * - RTL
     - Bench revision
     - Slice bench ``ordering``
     - Scheduler bench ``priority``, ``reset``, ``slot``
     - Verdict
   * - base
     - base
     - pass
     - pass (41, 41 and 41 hits before the FILL)
     - pass
   * - base
     - ECO
     - fail (prefetch victim: 1 eviction and 2 misses)
     - fail (41 hits where 8 are expected)
     - pass
   * - ECO
     - base
     - fail (prefetch victim: 0 evictions and 1 miss)
     - fail (8 hits where 41 are expected), cover hit
     - pass
   * - ECO
     - ECO
     - pass
     - pass (8, 8 and 16 hits), cover hit
     - pass

``make eco-assertions`` (part of ``make eco-cross``) caught each bad input by its assertion: two FILLs by
``one_fill``, a flag that is never set by ``ninth_cycle`` and a flag kept after the grant by ``flag_requests``.

Other runs
----------

The ECO bench's self-test (``BENCH_FLAGS=+define+LLC_REVISION_ECO build/eco/tb/run_bench.sh --selftest``) gave 53
passed, 0 failed. In the simulator, the 12 runs of the ECO slice bench passed, and the scheduler bench's runs passed
with the cover line printed, while ``two_fills`` and the never-set flag failed on their assertions.

The last edit of the testbench patch after these runs removed an unused variable from the slice bench's fill case and
changed comments. ``lock``, ``design`` and ``bench`` of both ECO levels (``--out build/signoff/tag_eco_bench`` and
``slice_eco_bench``) and ``make eco-cross`` were run again on the final patches and passed. Coverage, mutants, the
self-test and the simulator runs were not repeated.

Not run: gate-level simulation, equivalence and every layout check of the ECO levels, which wait for the ECO
stage's layouts. The two survivors in change b stay survivors in sign-off, which runs only the slice bench.

Lost cycles at the scheduler
----------------------------

The fill cases above rested on the observation that no fill lost more than three cycles running. A checker bound
into the scheduler of the RTL (``tb/llc_lost_cycles.sv``) now counts the lost cycles of every fill in every run of
``tb/run_bench.sh`` and asserts at most seven, the most at which change b does not act.

Run lost-2 was a scratch search, not kept: a copy of the bench with a test that read four lines into banks 0 to 3,
held a prefetch fill for bank 0 and sent 120 hits to banks 1 to 3 one a cycle, with the fill released after 0 to 47
requests. Sixteen stream patterns were tried (alternating reads and full-line writes, pairs, triples, reads only,
writes only, partial writes, banks in order and at random), on the base RTL with seeds 21 to 23 and 31 to 33, and
eight of them on the ECO RTL. The two patterns below gave the longest runs:

.. code-block:: text

   PROBE pattern 0 best 6      (read, write, read, write)
   PROBE pattern 6 best 7      (read, read, write, write)
   PROBE best 7

No pattern went beyond 7 in either revision. A trace of one 7-cycle run showed it ending in a cycle in which the one
waiting hit, a read, found no read credit, a second bank was busy after its write, and the third had no operation.
The earlier search (90 streams at three release points) had reached 4. The release point matters most: one stream
gives anything from 0 to 7 lost cycles, depending on it. The ``ordering`` run therefore ends with the two patterns,
released after 0 to 7 requests.

Run lost-1 ran the benches with the checker:

.. list-table::
   :header-rows: 1

   * - Command
     - Result
   * - ``tb/run_bench.sh``, base revision
     - 12 passed. Longest lost run 7 (``ordering``), 2 and 1 (``random``), 1 (``reset_mid``, ``reset_min``), 0
       in the others
   * - ``tb/run_bench.sh --selftest``
     - 56 passed, ``lost_bound`` caught at the first lost cycle (cycle 73,149)
   * - ``build/eco/tb/run_bench.sh`` with ``LLC_REVISION_ECO``, and its self-test
     - 12 passed, longest 7 (``ordering``); 56 passed
   * - ``make eco-cross``
     - every pair as required, and each of the three scheduler assertions caught its bad input
   * - ``make bench-4state``
     - 12 passed, longest 7 (``ordering``), 1 (``random``, ``reset_mid``), 0 in the others
   * - ``signoff run signoff/llc_slice.toml --only design,bench``
     - PASS, 15 of 15 bench items in 25 s. The checker is not compiled there, and each run prints that nothing
       was checked.

Run lost-3 repeated sign-off's function checks of the base top with this bench (``signoff run
signoff/llc_slice.toml -j 3 --only design,bench,coverage,mutants``). Every check passed, with the figures of run
verif-3: bench 15 of 15 items, 99.83% of lines (1,147 of 1,149) and 99.63% of branches (537 of 539), mutants 29 of
30 and 17 of 20 in control logic. The ``bench`` check took 122 s and ``mutants`` 573 s.

The lowered bound fails as intended:

.. code-block:: text

   CAUGHT  lost_bound           BENCH ERROR cycle 73149: lost cycles: the bank 0 fill lost 1 cycles running to hits, beyond the bound of 0

The ``bind`` was first put into the bench file itself. Sign-off's design check then failed:

.. code-block:: text

   FAIL  design       13 of 14 items passed, 6 s
           fail bench/inside: 1 places where the bench reaches inside the design: tb/llc_slice_tb.sv:64 bind llc_scheduler

So the checker sits in a file of its own, which only the project's runners compile, and sign-off's bench, coverage,
mutant and gate-level runs go without it.

Revision C
----------

Change c (``eco/metal.patch``) makes the error log keep the first uncorrectable line until VALID is cleared. The
bench patch ``eco/bench_metal.patch`` adds the revision to the model and the error log cases (a) to (d) to the end
of the ``registers`` run (*Verification*, *Revision C*). Run metal-bench-1 used the RTL of commit 2066ac1 with the
ECO patches and ``eco/metal.patch``.

.. list-table::
   :header-rows: 1

   * - RTL
     - Bench revision
     - ``registers``
     - ``ecc``
     - Verdict
   * - ECO
     - ECO
     - pass
     - pass
     - pass
   * - ECO
     - C
     - fail on (a), (b), (c) and (d), 25 errors
     - fail (ERR_ADDR after the write errors)
     - pass
   * - C
     - ECO
     - fail on (a), (b), (c) and (d), 25 errors
     - fail (ERR_ADDR after the write errors)
     - pass
   * - C
     - C
     - pass
     - pass
     - pass

The first errors of the revision C bench on the ECO RTL:

.. code-block:: text

   BENCH ERROR cycle 3788: error log (a) two lines: ERR_ADDR_HI, LO read 8000006f_420bdfe9, expected VALID 1 and line 0b33a6f3e0c for revision REVISION_C
   BENCH ERROR cycle 3818: error log (b) after the clearing write: ERR_ADDR_HI, LO read 8000006f_420bdfe9, expected VALID 0 and line 0b33a6f3e0c for revision REVISION_C

On its own RTL the revision C bench passed all 12 runs and its self-test (56 of 56). The first draft of case (d)
took the write's cycle from ``axi_accept_cycle`` after the settle, which a STATUS read in the settle had already
overwritten, so every step judged a write 32 to 34 cycles late and failed. The write's cycle is now kept as soon as
its handshake ends. In (d) the writes fell from 6 cycles before to 8 after the counting edge:

.. code-block:: text

   BENCH cycle 4540: error log (d) UE_COUNT read 0 cycles after the line's edge: 10, 10 before
   BENCH cycle 4774: error log (d) UE_COUNT read 1 cycles after the line's edge: 16, 15 before
   BENCH cycle 6656: error log (d) step 10: write 0 cycles after the line's edge
   BENCH cycle 7680: error log (d) step 15: write 1 cycles after the line's edge

Two faults planted in copies of the revision C RTL failed exactly at the edge. A clearing write that wins over a
line on its own edge:

.. code-block:: text

   BENCH ERROR cycle 7252: error log (d) write 0 cycles after the line's edge: ERR_ADDR_HI, LO read 000000d8_9892e4f3, expected VALID 1 and line 01805d60920 for revision REVISION_C

and lines counted one cycle late:

.. code-block:: text

   BENCH ERROR cycle 4774: error log (d): UE_COUNT read 1 cycles after a line's edge reads 15, expected 16

The bench of revision ECO alone (``build/eco/tb``) on the revision C RTL passed 11 runs and failed ``ecc`` from its
first log compare after two uncorrectable lines.

Run metal-signoff-1 took sign-off's function checks of revision C with the revision's own configuration, on the
sources of ``make metal-sources`` with both bench patches (``signoff run signoff/llc_slice_metal.toml -j 3 --only
design,bench,coverage,mutants``). Every check passed:

.. code-block:: text

   PASS  design       14 of 14 items passed, 5 s
   PASS  bench        15 of 15 items passed, 106 s
   PASS  coverage     3 of 3 items passed, 109 s
   PASS  mutants      2 of 2 items passed, 563 s

Coverage was 99.66% of lines (1,159 of 1,163) and 99.27% of branches (542 of 546). The items left are the base
revision's two and the two of change b that *Verification* lists under revision ECO (the held bank and the count
held at seven), which no fill reaches because none loses eight cycles running. Mutants: 28 of 30 and 16 of 20 in
control logic. The survivors are the base revision's four and change b's two named above. One mutant fell in change
c's logic (the log's load condition stuck at 1), and ``workload`` caught it. An earlier run of the same checks with a
configuration copied from revision ECO's, made before the revision's own existed, gave the same figures.

Not run for revision C: gate-level runs and every layout check, which need the metal-only layout, and no case drives
a reset inside a clearing write.
