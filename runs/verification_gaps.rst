Closing the verification gaps
=============================

Sign-off runs signoff-12, signoff-13 and signoff-15 left mutants that the bench did not catch at every level, the
coverage of the top left three branches, and the model counterexample of a request one cycle behind a retirement
had no bench case. Only the testbench changed (``tb/llc_slice_tb.sv``, ``tb/llc_model.sv`` and
``tb/run_bench.sh``). The RTL is that of commit 2066ac1, and the sign-off configurations and the mutant draw are
unchanged.

.. list-table::
   :header-rows: 1

   * - Run
     - Command
     - Result
   * - verif-1
     - ``tb/run_bench.sh``, ``tb/run_bench.sh --selftest``, ``make bench-4state``, ``tb/run_bench.sh
       ordering`` on three changed copies of the tag partition built outside the sources, and single mutants
       in copies of the mutant harnesses of signoff-15 and signoff-12, rebuilt in the build folder with this bench
     - 12 passed, 55 passed, 12 passed; each changed copy fails ``ordering``
   * - verif-2
     - ``signoff run signoff/llc_slice.toml -j 2 --only lock,design,bench,coverage,mutants``
     - PARTIAL, every check passed, with a new survivor (see below)
   * - verif-3
     - the same for ``llc_slice`` after the fix
     - PARTIAL, every check passed
   * - verif-4
     - the same for ``llc_tag``
     - PARTIAL, every check passed
   * - verif-5
     - the same for ``llc_bank``
     - PARTIAL, every check passed
   * - verif-6
     - the gate-level harnesses of signoff-15, signoff-13 and signoff-12, rebuilt in the build folder with this
       bench, every run from the all-ones start and from one random start
     - 24 of 24 passed on each final netlist and on the top's synthesized netlist

Survivors
---------

The top's read-data error flag with ``!mesh_rdat_last`` stuck at 1 takes the second beat's flag of the line just
sent as the first beat's flag of the next line, whenever two lines leave back to back. No run streamed a line with
an uncorrectable word in beat 1 straight into a clean one. The ``ecc`` run now streams 36 reads of three lines
(an uncorrectable word in beat 1 only, none, and in beat 0 only), and the mutant fails there:

.. code-block:: text

   BENCH ERROR cycle 27554: read 004dd of line 089493f0691 beat 0: err 1, model 0

The first stage of the core reset synchronizer, never reset, stays 1 after the first cycles, so the core comes out
of reset one ``clk`` edge early and the fill port opens on the second edge after ``rst_n`` rises. The interface
says that a port stays closed for two or three cycles of its clock after its reset input rises, so every run now
checks that every mesh valid and ready stays low through that second edge, and every AXI4-Lite valid and ready
through the second ``clk_axi`` edge after ``rst_axi_n``. The mutant fails all 12 runs:

.. code-block:: text

   BENCH ERROR cycle 18: a mesh valid or ready output is not low 2 clk edges after rst_n rose

The bank's two survivors that the ports can show were a poison enable of the merge and one bit of the second
injection mask. The ``ecc`` run now writes a double error into each word of a line in each bank and overwrites the
whole word with a partial write, and it puts 512 double errors into a line in bank 0 that take every bit of both
masks once. Both mutants fail ``ecc`` in a copy of the bank's mutant harness built in the build folder.

The first top run with these cases (verif-2) had a new survivor, the hold-off queue's age update taking
``push_valid`` as 1. signoff-15 had caught it only by chance, in the ``reset_mid`` read-back, and verif-2 lost it
because ``reset_mid`` then sent its two fills during the walk in the middle of the run, which changed all the
random traffic after them. Those fills moved to the end of the run, after its own checks, and the mutant fails
``reset_mid`` again. A directed case for it was not written.

The remaining survivors are listed with their reasons in *Verification*, "Mutants". Four of them cannot change an
output, the bank's inverted meta SRAM clock changes none in a zero-delay run, and two change only a timing or an
order that the specification leaves open: the cycle in which ``mesh_req_ready`` first rises after the
``CTRL.ENABLE`` write, and the first choice between banks after a reset. The first of those two needs a decision
in the specification before a test can catch it.

Coverage holes and the model cases
----------------------------------

Both fill buffers holding a complete line at once needs the tag partition to refuse fills while two arrive. It
does so during the tag walk, so ``reset_mid`` ends with a core reset and two fills that name no waiting miss,
which the slice must accept and drop. ``rtl/llc_fill_buffer.sv`` line 117 is now covered. The fill sequencer's
default case and the modulo-127 fold's 127 + 127 branch cannot be reached. *Verification*, "Coverage", gives the
reasons, with a proof for the fold.

The request pairs behind a fill now also go two cycles apart, where the second request is in stage 1 while the
first is held off in stage 3. A new sweep sends a read behind a queued write as the fill completes, and 24 cases
read a dirty line while a fill retires it, each from a core reset and judged on data and on the order of the miss
and the eviction. Three changed copies of ``rtl/llc_tag.sv`` show that each sweep reaches its window:

.. list-table::
   :header-rows: 1

   * - Fault
     - Bench of commit 2066ac1
     - Current bench, ``ordering``
   * - stage-1 compare without the held-off lookup in stage 3
     - ``ordering`` passes, ``random`` 1 and 2 fail
     - fails in the pairs two cycles apart (cycle 15,124, wrong read data); passes with the pairs one cycle apart
       alone
   * - ``s2_stale`` never loaded
     - ``ordering`` and ``random`` pass
     - fails at offset 19 of the read behind a queued write (cycle 28,434, never settles)
   * - stage-1 compare without the eviction entry taken in stage 3
     - not run
     - fails in the victim chase (cycle 1,638, a miss while the model owes its eviction); the retirement cases,
       run first in a copy of the bench, fail too

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Mutants, all and control, before (run)
     - After (run)
     - Lines and branches, before (run)
     - After (run)
   * - ``llc_slice``
     - 28 of 30, 16 of 20 (signoff-15)
     - 29 of 30, 17 of 20 (verif-3)
     - 99.83%, 99.44% (signoff-15)
     - 99.83%, 99.63% (verif-3)
   * - ``llc_tag``
     - 28 of 30, 20 of 20 (signoff-13)
     - 28 of 30, 20 of 20 (verif-4)
     - 99.62%, 99.20% (signoff-13)
     - 99.62%, 99.20% (verif-4)
   * - ``llc_bank``
     - 27 of 30, 20 of 20 (signoff-12)
     - 29 of 30, 20 of 20 (verif-5)
     - 100%, 100% (signoff-12)
     - 100%, 100% (verif-5)

The bench's 12 runs simulate 487,004 ``clk`` cycles against 436,582 before (+11.5%): ``ordering`` grew from
37,468 to 73,426 and ``ecc`` from 29,498 to 44,492. Verilator took 6.2 s for the runs against 5.4 s for the bench
of commit 2066ac1, one run of each on the shared machine. The three sign-off runs at ``-j 2`` took these times,
which include the builds:

.. list-table::
   :header-rows: 1

   * - Run
     - bench (s)
     - coverage (s)
     - mutants (s)
   * - verif-3, ``llc_slice``
     - 123
     - 125
     - 788
   * - verif-4, ``llc_tag``
     - 126
     - 126
     - 284
   * - verif-5, ``llc_bank``
     - 123
     - 126
     - 167

That is 33 minutes at two threads for the three levels. The runs before this change were made with 6 to 10
threads (signoff-12, signoff-13, signoff-15), so their times do not compare, and the same step with the old bench
at two threads was not run.

Not run or not checked
----------------------

* Sign-off's own ``gatesim`` check was not run with this bench. Its recorded harnesses passed in verif-6, but with
  one random start instead of three, and without the partitions' synthesized netlists.
* No directed case catches the hold-off queue's age mutant, and the two unreachable coverage places have no
  exclusion in the sign-off configurations.
* The sweeps show their windows only through the changed copies above. A change of the fill sequencing can move a
  window out of a sweep's offsets without any run failing.
* The lost-cycle bound of seven is measured, not proved (run lost-2 in *ECO revision: bench, coverage and
  mutants*). The ports can supply a hit in every cycle, and the fill against streams of the ``ordering`` run
  reaches seven lost cycles running, one short of the cycle in which change b acts. No run has shown an eighth, and
  no proof excludes one.
* Sign-off's bench, coverage, mutant and gate-level runs go without the lost-cycle checker, because sign-off's
  design check fails a bench that binds into the design. Only the project's runners check the bound.
* In revision C, no case drives a core or AXI4-Lite reset during a clearing write, nor a line counted while it waits
  behind another in the read-data buffer.
