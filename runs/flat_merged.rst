Flat timing and final layout checks on the merged flow
======================================================

Status: adopted. The figures of *Verification*, "Flat results" and "Final layout targets", come from run flat-s2.

Runs flat-s1 and flat-s2 took the final layouts of every level of run merge-4 (the flow of commit 50b3fbd) through
``make THREADS=2 flat-timing`` and ``make THREADS=2 final-check-llc_bank final-check-llc_tag
final-check-llc_slice`` at commit 7e38937, in a build folder seeded with those layouts. Every flat run passed its
four items, and every final layout check passed, in both runs.

Partition timing read from an earlier layout
--------------------------------------------

In flat-s1 the column of hold "alone" read 14.7 ps and 7.1 ps for the bank and 16.6 ps and 8.7 ps for the tag
partition, the figures of the route-5 layouts. The partitions' final timing reports
(``build/PARTITION/reports/final_MODE_CORNER_summary.txt``) in the seeded folder were older than the final DEFs
beside them, and they still counted the route-5 instances:

.. code-block:: text

   build/llc_tag/reports/final_summary.txt:              instances 33633
   build/llc_tag/reports/final_func_fast_summary.txt:    instances 34853

The flat run reads those reports for comparison only and does not depend on them in make, so nothing rebuilt them.
``make THREADS=2 llc_bank-final llc_tag-final`` then redid the eight reports from the seeded layouts, with the
instance counts of the final DEFs. It also redid the two partitions' GDS files, whose script had a newer date in the
checkout. The flat timing figures themselves did not change between the two runs.

Top rebuilt at commit 7e38937
-----------------------------

Commit 7e38937 changed only a comment in the top's SDC, but the stage stamps hash the SDC's text, so
``make THREADS=2 llc_slice-final`` redid the top from synthesis in 8 min 19 s. The rebuilt top is identical to
merge-4's, byte for byte, in its final DEF, netlist, SPEF and database. Its flow reports give setup +128.2 ps at
SS and hold +4.7 ps at FF, as in merge-4, and the router left no violation. Run flat-s2 then ran the flat timing,
the final layout checks, ``make flat-tables``, ``make flat-timing-fails`` and ``make floorplan-check-fails``, and
all passed.

Results
-------

The earlier figures are those of the route-5 and top-route-5 layouts, as rebuilt by run clean-1 and timed at
commit 9b6a841.

.. list-table::
   :header-rows: 1

   * - Figure
     - route-5 and top-route-5
     - merge-4 (flat-s2)
   * - setup, ``func`` SS (ps)
     - +46.4, in ``u_tag``
     - +41.7, in each bank
   * - hold, ``func`` SS (ps)
     - +15.7, in each bank
     - +15.9, bank 0 to the top
   * - hold, ``func`` FF (ps)
     - +5.5, in each bank
     - +9.0, bank 0 to the top
   * - least setup slack across a partition edge, ``func`` SS (ps)
     - +92.3, in ``u_bank3``
     - +131.9, in the top
   * - spread of mean clock arrival over the levels, ``func`` SS (ps)
     - 11.8
     - 9.0
   * - bank hold flat and alone, ``func`` FF (ps)
     - +5.5 and +7.1
     - +10.0 and +9.2
   * - tag hold flat and alone, ``func`` FF (ps)
     - +9.6 and +8.7
     - +10.5 and +10.3
   * - SLVT cells, bank, tag and top
     - 23.8%, 1.6%, 4.8%
     - 28.2%, 1.7%, 1.8%

The worst hold path of the flat design now crosses a partition edge, from ``u_bank0/u_command.drive_lane_q[1]``
through the bank's ``rbus_out_data[141]`` to ``u_return.line_data[141]``:

.. code-block:: text

   hold_path 9.0 u_bank0/u_command.drive_lane_q[1]$_SDFF_PP0_/QN -> u_return.line_data[141]$_DFF_P_/D
   hold_path 9.2 u_bank0/output_data_q[94]$_DFF_P_/QN -> u_return.line_data[94]$_DFF_P_/D

The top's own timing on the partitions' models reads ``u_return.line_data[141]`` at +12.7 ps at SS and
``u_return.line_data[94]`` at +4.7 ps at FF, where the flat run gives +15.9 ps and +9.2 ps, so the models are the
more pessimistic view there.

What was left unchecked
-----------------------

* Sign-off was not run on these layouts in these runs.
* The flat run reads the partitions' own reports without a check that they belong to the layouts that it times,
  which is how flat-s1 printed stale figures.
* The flat runs used two threads and took 10 to 12 s each, so the four-thread run time that the document gives
  was not measured again.
