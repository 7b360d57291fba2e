Sign-off from a clean checkout
==============================

Run clean-1 is one ``make THREADS=7 signoff`` in a fresh clone of commit 2066ac1, with an empty build folder and
an empty home folder. It built every level to GDS from the committed files, signed each level off with a whole
``signoff run`` in turn, and then ran the own scripts. Every step passed.

.. list-table::
   :header-rows: 1

   * - Step
     - Verdict
     - Time (s)
   * - build of every level (synthesis to GDS, views, pictures)
     - done
     - about 224
   * - ``signoff run signoff/llc_bank.toml -j 7``
     - SIGNOFF PASS, 29 checks passed
     - 394
   * - ``signoff run signoff/llc_tag.toml -j 7``
     - SIGNOFF PASS, 29 checks passed
     - 856
   * - ``signoff run signoff/llc_slice.toml -j 7``
     - SIGNOFF PASS, 30 checks passed, goals included
     - 5,867
   * - ``make gatesim``, ``flat-timing``, ``flat-timing-fails``, ``final-check``, ``supply-check``
     - pass
     - 46
   * - whole run
     - ``signoff: 8 passed, failed: none``
     - 7,387

The top's drc check took 5,860 of its 5,867 seconds, with the deck on 260 of the 1,296 windows, while other
jobs shared the machine. The record check passed at every level, and the figures are those of runs signoff-12,
signoff-13 and signoff-15 to the last digit, so the rebuilt layouts equal the ones signed off before.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``llc_bank``
     - ``llc_tag``
     - ``llc_slice``
   * - die area (goal)
     - 17,916 um2 (18,100)
     - 15,049 um2 (15,200)
     - 122,276 um2 (123,500)
   * - setup slack at SS
     - +14.5 ps
     - +68.7 ps
     - +114.7 ps
   * - hold slack, worst of SS and FF
     - +7.1 ps
     - +8.7 ps
     - +7.6 ps
   * - power
     - 29.9 mW
     - 23.7 mW
     - 150.1 mW
   * - static drop, VDD and VSS
     - 0.551%, 0.611%
     - 0.489%, 0.472%
     - 0.794%, 0.844%
   * - mutants caught, all and control
     - 90%, 100%
     - 93.3%, 100%
     - 93.3%, 80%

The own scripts gave flat setup +46.4 ps and hold +5.5 ps (SS and FF, both modes), every scan chain shifted, and
every final-layout target passed. The excerpts of the three sign-off runs are in ``runs/excerpts/clean-1_*.txt``.

This run checks the base revision as it stood before the closure work recorded in ``runs/clock_tree_scan_order.rst``,
``runs/top_route_repair.rst``, ``runs/top_east_end.rst``, ``runs/flow_vs_signoff.rst`` and
``runs/verification_gaps.rst``. It did not include the ECO revision, which did not exist yet.

Second run
----------

Run clean-2 is the same command with 12 threads in a fresh clone of commit 9b6a841, which adds the new bench
cases, the final timing on sign-off's timer, the hand-off, the ECO patches and stages (not part of ``make
signoff`` by default) and the new pictures. The layouts are unchanged, since the layout scripts and settings are
those of 2066ac1, and the rebuilt netlists and SPEFs have the same SHA-256 sums as in clean-1.

.. list-table::
   :header-rows: 1

   * - Step
     - Verdict
     - Time (s)
   * - build of every level
     - done
     - about 830, most of it in the final timing sessions
   * - ``signoff run signoff/llc_bank.toml -j 12``
     - SIGNOFF PASS, 29 checks passed
     - 325
   * - ``signoff run signoff/llc_tag.toml -j 12``
     - SIGNOFF PASS, 29 checks passed
     - 566
   * - ``signoff run signoff/llc_slice.toml -j 12``
     - SIGNOFF PASS, 30 checks passed, goals included
     - 2,050
   * - own scripts, now with ``macro-place-check-fails``
     - pass
     - 35
   * - whole run
     - ``signoff: 9 passed, failed: none``
     - 3,810

Setup, hold, power, drop and area equal clean-1's. The new bench cases raise the mutants caught at the bank to
96.7% (29 of 30) and at the top to 96.7% and 85% (29 of 30, 17 of 20 control), and the top's branch coverage to
99.63%. The tag stays at 93.3% and 100%. The top's drc took 2,044 s on the same 260 windows, with the machine
otherwise nearly idle. The excerpts are in ``runs/excerpts/clean-2_*.txt``.

Another draw of the top's drc windows
-------------------------------------

The sign-off command runs the deck on 260 of the top's 1,296 windows. On the same layout as clean-2, run drc-2 is
``signoff run signoff/llc_slice.toml -j 14 --only drc --seed 2`` with an output folder of its own. It passed, with
no judged marker, in 1,827 s. Binned by their centres on a 72 x 18 grid over the die, the windows of clean-2's
default draw fall in 249 cells and those of seed 2 in 246, with 152 in common, so the two runs cover about 343
cells of the 1,296 together. The deck's markers lie in the rules that stock blocks break too and are not judged:

.. list-table::
   :header-rows: 1

   * - Rule
     - Default draw (clean-2)
     - Seed 2 (drc-2)
   * - V6.M7.AUX.2
     - 43,698
     - 44,194
   * - V4.M5.AUX.2
     - 30,099
     - 29,924
   * - V5.M6.AUX.2
     - 23,856
     - 24,777
   * - V2.M3.AUX.2
     - 13,890
     - 13,906
   * - M1.S.2
     - 10,217
     - 10,680
   * - LIG.S.4-5
     - 10,020
     - 10,460
   * - M4.S.5
     - 4,653
     - 4,999
   * - M5.S.5
     - 1,505
     - 1,527
   * - other rules (LIG.LISD.S.7, V0.S.1, M4.S.3, M4.S.4, GATE.S.1, V1.S.4, LIG.SDT.S.8)
     - 644
     - 409
   * - total
     - 138,582 in 15 rules
     - 140,876 in 14 rules

Run drc-3 is the same with ``--seed 3``, on the same layout, at ``-j 8`` beside other work. It passed, with no
judged marker, in 2,617 s, and its 138,915 markers lie in 13 of the same rules (V6.M7.AUX.2 43,324, V4.M5.AUX.2
30,080, V5.M6.AUX.2 24,031, V2.M3.AUX.2 13,738, M1.S.2 10,507, LIG.S.4-5 10,302, M4.S.5 4,796, M5.S.5 1,584,
and 553 in LIG.LISD.S.7, V0.S.1, M4.S.3, M4.S.4 and V1.S.4).

The three draws were then binned again by one method (``scripts/drc_windows.py``): a window's place is the smallest
extent among the via and lower metal layers of its clip (``windowN.gds``), binned by its centre on the 72 x 18 grid.
So binned, the default draw covers 246 cells, seed 2 252 and seed 3 246, with 155 (default and seed 2), 145 (default
and seed 3) and 153 (seeds 2 and 3) in common, and the three runs together cover 420 of the 1,296 cells. The counts
given for drc-2 above came from an earlier binning and differ slightly. About two thirds of the top's windows have
been checked by no run.
