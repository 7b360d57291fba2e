AXI4-Lite slave at the east end
===============================

Status: adopted. The top's placement now repairs setup on its own estimate (``PLACE_SETUP_MARGIN`` of 10 ps in
``flow/llc_slice/config.mk``), with no region and no fixed cell, and CI fails when the placed top's worst setup
slack is below -62.5 ps, 5% of the 1,250 ps core period. With it the top meets its AXI4-Lite budgets at placement
on the placement views (+122.4 ps, east-s5) and on the routed views (+136.6 ps, east-s6). Holding the slave's
output registers beside their pins made the placement worse, and a repeat of the earlier trials' region (east-s10)
crowded bank 3's north-east corner, where int-1 had shorted. The routed layout of east-s6 still fails sign-off's
electrical check on one net in the north band (see "What failed or was left open").

Cause
-----

On the placement views of the partitions, as CI builds the top, the placer puts the AXI4-Lite read-data registers
in the hub, and the placement stage ran design repair alone, which buffers for slew and not for delay. The output
paths then crossed about 600 um of the north band on buffers far slower than a repeated wire needs to be. From the
placement's failing-path list of east-s1 (the base commit, ``make VIEW_STAGE=place THREADS=3 llc_slice-place``):

.. code-block:: text

   end           start_register   slack   buffer  wire   buffers  distance  length  per_mm  best_per_mm
   axi_rdata[2]  u_axi.axi_rdata  -142.9  1049.3  272.6  23       623.15    969.17  1363.9  335.0

The route took 969 um for a distance of 623 um, and its delay came to 1,364 ps/mm against the 335 ps/mm of a
well-buffered wire. Six outputs failed (-490.1 ps in all). Top-place-1, on an older commit, had missed by 326.5 ps
in the same way. On the routed views the same placement met setup by +8.8 ps, with the registers between x = 333
and 363 um.

Why the registers are not held at the east end
----------------------------------------------

The read data is a combinational read of the register file (``u_registers``, near x = 200 um) and of the tag's
status outputs, captured on ``clk_axi`` by ``u_axi.axi_rdata``. The path from a ``clk`` register into
``axi_rdata`` has one core cycle (1,250 ps less 40 ps of uncertainty), and the path from ``axi_rdata`` to the pin
has 1,300 ps less the same 40 ps. Both legs share the 600 um between the hub and the east edge, and wherever the
register is placed the two legs together carry the whole wire. The leg from the hub also carries the read
multiplexer and the late outputs of the tag's timing model. Runs east-s2 to east-s4 placed the
port registers by a query-driven script before global placement, each on the free site nearest its pin, and held
them there. ``runs/patches/port_registers.patch`` (for ``git apply`` on this change) gives the settings of
east-s4. East-s2 used an earlier form of the script that also took the registers behind the input ports.

.. list-table::
   :header-rows: 1

   * - Run
     - Held at the pins
     - Setup repair at placement
     - Setup WNS, TNS (ps)
     - Worst path
   * - east-s2
     - 95 input and output registers
     - no
     - -949.2, -14,822.0
     - ``access_read_address[3]`` to ``axi_rdata[2]``, 2,458 um out to the hub and back
   * - east-s3
     - 36 output registers
     - no
     - -386.1, -4,500.6
     - ``u_registers.key[2][12]`` to ``axi_rdata[12]``, 1,028 um
   * - east-s4
     - 36 output registers
     - yes
     - -203.9, -1,131.5
     - ``u_tag/stat_hoq_used`` to ``axi_rdata[26]``, 818 um
   * - east-s5
     - none
     - yes
     - +122.4, 0
     - none failing

All four ran on the placement views. In east-s4 the tag's status output leaves the partition's model at 233.2 ps,
and the read multiplexer and 22 buffers (738.3 ps) follow, so the hub leg cannot carry the wire. In east-s5 the
read-data registers stay in the hub (x = 214 to 285 um) and setup repair buffers their output leg instead, which
has only the register's clock-to-output ahead of it. The design therefore keeps no placement constraint at the
east end, and the check below holds the placement to its slack.

Fix
---

``flow/scripts/place.tcl`` runs ``repair_timing -setup`` after design repair when the level sets
``PLACE_SETUP_MARGIN``, and only the top sets it. In east-s5 it found 12 endpoints under the margin, removed 913
buffers, inserted 371 and resized 16,831 cells, 10,653 of them to another threshold voltage (SLVT share 5.5%). In
east-s6 on the routed views it found 146, removed 997 buffers and inserted 312.

Why int-1 shorted beside bank 3
-------------------------------

The layout of int-1 was not kept, so its shorts were not read again. Run east-s10 put the region of the earlier
trials back (x 787.968 to 808.704 um over the whole height, the slave's 146 cells, emptied after the first global
placement) with the same placement setup repair, on the routed views, and took it through the flow's own clock
tree and routing scripts. The region was made by a script of that run alone, which the project does not keep.
East of x = 760 um and above y = 130 um, where the north band meets the east end over bank 3's north-east corner,
the placement then held 574 cells against 265 in east-s6:

.. list-table::
   :header-rows: 1

   * - Cells in the corner, west of the east end's rows
     - east-s6
     - east-s10
   * - repair buffers (``rebuffer``)
     - 46
     - 263
   * - slew buffers (``load_slew``)
     - 12
     - 42
   * - port buffers of the AXI4-Lite outputs and inputs
     - 0
     - 56

Bank 3's return-bus inputs on its east edge (``rbus_in_data`` and ``rbus_in_ue``, 520 pins) are tied, since no
bank lies east of it. In east-s6 their tie cells and all but one of the 127 buffers that drive bank 3's pins stand
in the east end. In east-s10 the region had filled the east end's 20 um column with the slave at the first
placement, and 151 of those buffers, with the AXI4-Lite port buffers, were placed in the band just west of it,
above the channel between bank 3 and the east end. The later placement did not move them back. Design repair at
placement inserted 673 buffers, 135 of them behind tie cells, against 359 and 77 in east-s6.

After the route stage's repair the incremental global route started from an overflow of 3,231 tracks (715 in
east-s6) and ended with 2 gcell edges holding more wires than free tracks. Its congestion report lists 375 gcells
over the adjusted capacity, 369 of them between x = 772 and 784 um and y = 136 and 151 um, where east-s6 lists 25
and none east of x = 700 um (``reports/route_congestion_repaired.rpt``). Detailed routing then stalled near 190
violations, mostly shorts on M2, M4 and M6 (189, 189 and 198 in its last three passes), and was stopped after nine
minutes, so the places of its violations were not written.

That corner is the mouth of the only channel between the east end and the band, and every wire of the east end to
the rest of the top passes it. A constraint at the east end would have to leave it and the east end's west rows
free for the ties of bank 3. The adopted fix moves nothing there.

Scan enable at the slave's registers
------------------------------------

At ec91c66 the top's route stage stopped before detailed routing. Hold repair on the global routes could not lift
the worst endpoint, ``u_axi.access_read_address[8]$_DFF_P_/SE``, above -109.0 ps:

.. code-block:: text

   route: global routes give setup 117.0 ps, hold -109.0 ps

The slave's registers are clocked behind the divider's clock gate, and on the tree stage's estimate at the fast
corner they were reached at 366.9 ps, against 296.6 ps at the core register that the scan enable's input delay
refers to. ``flow/scripts/scan_enable.tcl`` held the scan enable's nets don't-touch as well as its repeaters, so
hold repair could not add delay ahead of their SE pins. Commit 95378db holds only the repeaters at the top
(``SCAN_ENABLE_HOLD=cells``). Runs east-s6 and east-s8 were made before it, with the script changed the same way
for every level (the partitions were not rebuilt), and east-s13 built east-s6's placement again on 95378db. The
final layout of east-s6 has 11 hold buffers on ``scan_en`` branches (``flow/scripts/hold_buffers.py``), and its
route stage went on at +13.0 ps hold.

Results
-------

Figures are the flow's own reports at the slow corner unless named otherwise, and rest on the partitions' timing
models and the typical-only SRAM views, so they are estimates. East-s8 is the base commit with the scan enable
change alone, which was needed to route it, and the build of 95378db gave the same final timing figures. East-s13
wrote the same final layout, netlist and SPEF as east-s6, so the figures of east-s6 and of its sign-off run
east-s7 hold for 95378db with this change.

.. list-table::
   :header-rows: 1

   * - Figure
     - base
     - this change
   * - placement on placement views: setup WNS, TNS (ps)
     - -142.9, -490.1 (east-s1)
     - +122.4, 0 (east-s11)
   * - AXI4-Lite ports at placement on placement views: worst output, input (ps)
     - -142.9 at ``axi_rdata[2]`` (east-s1)
     - +177.2, +598.2 (east-s11)
   * - AXI4-Lite ports at placement on routed views: worst output, input (ps)
     - not read
     - +430.1, +771.0 (east-s12)
   * - placement on routed views: setup WNS (ps)
     - +8.8 (east-s8)
     - +136.6 (east-s6)
   * - global routes: setup, hold (ps)
     - +78.3, +10.3 (east-s8)
     - +79.0, +13.0 (east-s6)
   * - router violations
     - 1 (east-s8)
     - 1 (east-s6)
   * - final, ``func`` SS: setup, hold (ps)
     - +119.6, +27.3 (east-s8)
     - +134.8, +40.1 (east-s6)
   * - final, worst hold at FF of ``func`` and ``shift`` (ps)
     - +3.8 (east-s8)
     - +11.8 (east-s6)
   * - instances, hold buffers
     - 40,637, 5,483 (east-s8)
     - 40,101, 5,285 (east-s6)
   * - sign-off ``electrical``
     - passed (east-s9)
     - failed, 3 pins (east-s7)
   * - sign-off ``slack``, ``clocks``, ``parasitics``
     - not run
     - passed (east-s7)

Run east-s7 is ``signoff run signoff/llc_slice.toml -j 2 --out build/signoff/east-s7 --only
parasitics,electrical,slack,clocks`` on the layout of east-s6. Its figures are setup slack +134.8 ps and hold
slack +11.8 ps. Its output-setup items cover every output port in both modes, and the worst of them is on the mesh
port (+220.5 ps at SS in ``func``), so the AXI4-Lite outputs have more in hand.

.. code-block:: text

   PASS  parasitics   3 of 3 items passed, 309 s
   FAIL  electrical   11 of 13 items passed, 309 s
           fail slew/func/SS: 3 pins over; worst _35899_/A 0.3871 ns (at most 0.32), load_slew14966/A 0.383 ns (at most 0.32)
   PASS  slack        42 of 42 items passed, 309 s
   PASS  clocks       13 of 13 items passed, 976 s

CI check
--------

``make place-slack-llc_slice`` (``scripts/place_slack.tcl``) reads the placed top's summary and fails when its
worst setup slack is below -62.5 ps. It runs in CI right after ``llc_slice-place``, and a missing summary or an
unreadable figure stops it with exit 2. ``make place-slack-fails`` runs it on ``tests/cases/place_slack_bad``,
the placement summary of east-s1, and must see it fail:

.. code-block:: text

   place slack check on tests/cases/place_slack_bad, which must fail
   expect_failures: the check exited with 1
   expect_failures: caught stage/llc_slice/place_slack
   expect_failures: every expected failure was reported

On the placement of east-s11 it reads ``PASS stage/llc_slice/place_slack: setup slack 122.4 ps, total 0.0 ps,
against a floor of -62.5 ps``.

What failed or was left open
----------------------------

* Sign-off's ``electrical`` check fails on east-s6 at the pins of one net, ``_14114_``. An INVx1 at x = 674 um
  in the band's lowest row drives the AXI4-Lite reset gate (``_35899_``, with ``u_reset.u_axi_sync.q``) 67 um
  east of it and a slew buffer 47 um west of it. The router laid 57 um of the 125 um net on M2, and the slew
  reached 0.387 ns against 0.32 ns. The route stage's design repair had judged the net within its limit on the
  global routes, and the layout tool's own report on the extracted wires (``reports/route_electrical.txt``)
  lists no pin, while the flow's final timing in OpenROAD (``reports/final_func_slow_electrical.txt``) reads the
  same three pins as sign-off. The base layout east-s8 has the same driver and a similar route (54 um on M2) and
  passed the same check (east-s9), but with little to spare: the flow's final timing script, run on the build of
  95378db, reads 0.288 ns at the same pin of the AND gate. On the extracted wires the net has 23.8 fF of wire
  capacitance in east-s6 against 17.7 fF in that build, for 125 um against 117 um of route, so its neighbours in
  the band were probably denser. That was not traced further, and the net's INVx1 driver has little margin in
  either layout.
* The router left one violation in both east-s6 and east-s8, an M5 spacing at the tag's pin ``req_la[33]``
  (x = 19.27 um, y = 69.12 um), far from the east end. It was not worked on.
* The partitions were taken from the build of every level at ec91c66 and 95378db. The bank's placement was run
  again once with the changed ``place.tcl`` (a make call stopped early) and came out byte for byte the same.
* The routed runs used the place stage with the port-register hook of east-s2 to east-s4 still present but unset.
  East-s11 and east-s12 placed the top again with the final scripts, on the placement and the routed views, and
  wrote the same placements as east-s5 and east-s6 (the same DEF, and for east-s12 the same database), so the
  routed layout of east-s6 stands for this change.
* ``make ci`` was not run as a whole. The slack check ran on its bad input and on the placement of east-s11, and
  the floorplan check of the top (``make floorplan-check-llc_slice``) passed on the placement of east-s12.
* No whole sign-off run was made of east-s6.

Earlier trials
--------------

Why the first region held nothing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The floorplan stage runs the level's ``floorplan.tcl`` and then swaps every plain flop for its scan twin. The swap
destroys each flop and creates a new instance under the same name, and a new instance belongs to no group. The
region's group was therefore empty of registers when placement ran.

In the trials the region was drawn in the top's floorplan (x 787.968 to 808.704 um, the whole height), and the
placement stage filled its group by query after the swap. It took the slave's cells (``u_axi.*``, 97
registers) and the logic between the ``axi_*`` ports and their first registers, 146 cells in all.

Region trials
~~~~~~~~~~~~~

Each run placed the top with ``make VIEW_STAGE=final THREADS=3 llc_slice-place`` on the routed partition views of
route-5, or with ``VIEW_STAGE=place`` on the placement views, from the top's commit 2066ac1. Runs top-east-1 to
top-east-10 also left the repair's crosstalk precaution out (``runs/top_route_repair.rst``), which later failed
sign-off, and the runs from top-east-11 on keep it. Slack is the placement's own estimate at the slow corner.

.. list-table::
   :header-rows: 1

   * - Run
     - Views
     - Cells in the group
     - Group kept
     - Setup WNS, TNS (ps)
     - Worst endpoint
   * - top-east-1
     - routed
     - slave and port logic (146)
     - through the stage
     - -682.7, -7,950.7
     - ``u_read.mesh_rdat_data[94]``
   * - top-east-2
     - routed
     - slave, port logic and ``u_registers.*`` (490)
     - through the stage
     - -259.1, -7,280.1
     - ``u_registers.miss_count[26]``, from ``u_tag/event_miss``
   * - top-east-3
     - routed
     - port logic alone (145)
     - through the stage
     - -1,130.2, -18,742.6
     - ``u_registers.key[2][0]``, from the core reset synchronizer
   * - top-east-4
     - routed, placement
     - output registers and their logic (78)
     - through the stage
     - -133.4, -133.4; -38.6, -38.6
     - ``u_axi.axi_rdata[7]``; a scan input
   * - top-east-5
     - routed, placement
     - as top-east-4, with setup repair at placement
     - through the stage
     - -362.6, -362.6; +1.5, 0
     - ``u_scheduler.cmd_flip_b[9]/SI``; none
   * - top-east-7
     - routed
     - slave and port logic, in a region widened over the band of bank 3
     - through the stage, repair buffers taken out before each step
     - -1,014.8, -71,606.1
     - ``u_axi.axi_rdata[21]``
   * - top-east-9
     - routed
     - output registers and their logic (78)
     - first placement
     - -72.7, -116.4
     - ``u_registers.ue_count[31]``
   * - top-east-10
     - routed
     - slave and port logic (146), with setup repair at placement
     - first placement
     - +100.8, 0
     - none
   * - top-east-6
     - placement
     - slave and port logic (146)
     - first placement
     - +54.2, 0
     - none
   * - top-east-8
     - routed
     - slave and port logic (146)
     - first placement
     - +109.1, 0
     - none
   * - top-east-11
     - routed
     - slave and port logic (146)
     - first placement
     - -76.3, -143.6
     - ``u_registers.ce_count[31]``, 23 gates from ``ce_count[0]``
   * - top-east-12
     - routed
     - as top-east-11, with setup repair at placement
     - first placement
     - +136.6, 0
     - none
   * - top-east-13
     - placement
     - as top-east-12
     - first placement
     - +98.6, 0
     - none
   * - top-east-14
     - placement
     - no region, with setup repair at placement
     - none
     - +84.5, 0
     - none

The failing paths of the first trials ran hundreds of micrometres out of their way. In top-east-5 the scan path
from ``u_axi.axi_rdata[14]`` to the hub went west along the north band to x = 415 um, back to a buffer at the east
end (x = 788 um) and west again (``reports/place_setup.txt``), and legalization had moved that buffer 423 um. The
group then held 108 cells where 78 had been queried: buffers that placement and repair put on the nets of a group's
cells join the group, and legalization moves them into the region, far from their wire. Holding the group to its
queried cells before each step (top-east-7) left all 146 cells in the region, but the output path of
``axi_rdata[28]`` then missed by 602.3 ps and the worst path by about a nanosecond. Those paths were not taken
apart further. In top-east-9 and top-east-10 a name clash with the scan stitch's script emptied the group only in
part before the second placement.

The group then steered the first global placement only and was emptied after it. The slave's registers started at the
east end, and the later placement moved them by timing. With the precaution on, placement itself missed by 76.3 ps
on a counter whose increment takes 23 gates (top-east-11), a path that the clock tree stage's repair closes. The
top's placement therefore repaired setup too (``PLACE_SETUP_MARGIN`` of 10 ps), which gave +136.6 ps on the routed
views and +98.6 ps on the placement views. Without the region the same repair gave +84.5 ps on the placement views
(top-east-14), with the slave's registers between x = 208 and 748 um (median 458 um). In top-east-12 they ended
between x = 447 and 785 um (median 612 um), against 326 to 795 um (median 478 um) in top-route-5's placement, and
only 1 of the 146 cells stayed inside the 20 um column
(``place: 145 of 146 cells of region east_end stand outside it``).

Result of the region trials
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - top-place-1
     - top-east-13
     - top-place-2
     - top-east-12
   * - partition views
     - placement
     - placement
     - routed
     - routed
   * - setup WNS, TNS (ps)
     - -326.5, -1,777.9
     - +98.6, 0
     - +70.2, 0
     - +136.6, 0
   * - hold WNS (ps)
     - +18.3
     - +18.5
     - +18.4
     - +18.3
   * - failing endpoints
     - ``axi_rdata[26]`` and others
     - none
     - none
     - none

Run top-east-15 took the placement of top-east-12 on through the final stage
(``make VIEW_STAGE=final THREADS=3 llc_slice-final``). After the tree, setup was +81.3 ps and hold +7.9 ps. On the
global routes the design repair inserted 6,215 buffers in 5,703 nets, setup repair only resized cells, and hold
repair inserted 4,443 buffers. The router left no violation. The final layout has 45,816 instances, against
41,679 in top-route-5, and reads +44.6 ps setup and +30.5 ps hold at SS in ``func``, and +8.3 ps hold at FF in
``func`` and ``shift``. These rest on the partitions' timing models and the typical-only SRAM views, so they are
estimates. Sign-off's own timing and slew checks (signoff-east-3, ``--only parasitics,electrical,slack``) passed,
with setup slack +60.9 ps and hold slack +8.0 ps. In the whole sign-off run of top-east-15 (signoff-east-4,
``signoff run signoff/llc_slice.toml -j 3 --out build/signoff/top``) every check that had finished
passed, from ``lock`` to ``gatesim`` (IR drop, LVS, bench and coverage among them); ``drc`` and ``mutants`` were
still running, so the layout is not signed off by this record.

The scan stitch takes each ``scan_out`` port off the RTL's tie, and where that tie also fed partition pins its net
kept the port's name. A first whole sign-off run of top-east-8 failed ``structure`` on ``scan_out[3]``, ``[5]``,
``[7]`` and ``[9]``, reading those nets as second drivers of the ports, and was stopped. With the precaution on, the
repair rebuilds those tie nets at placement and no net keeps a port's name. In those trials placement also
renamed such a net (``tie_scan_out[3]``). Top-east-8 built with it passed ``structure`` (signoff-east-1), and
top-east-15's layout had no renamed net left.

