Repair buffers at the top's route stage
=======================================

Status: fixed in runs repair-s1 to repair-s4. The precaution is left out on the top's global routes, where design
repair now adds 16 buffers in place of 5,167, and the constant nets that it had hidden are repaired at their cause.
The partitions keep it.

The top's signed-off layout (run top-route-5) got most of its buffers after global routing. The design repair on
the global routes inserted 4,881 buffers in 4,686 nets, and setup repair added 209 more while removing 583. The
placement stage had inserted 458. The router's lines for top-route-5, top-repair-1 and repair-s4 are in
``tools/logs/llc_slice_route_repair.txt``.

Which nets
----------

The buffers of top-route-5 were traced from the routed database against the clock tree stage's database
(``build/llc_slice/route.odb`` against ``cts.odb``), each repair tree back to its driver and on to its loads. The
4,044 nets that design repair buffered carry 4,687 added cells (hold buffers on their branches included), and
most of them join the top's own cells:

.. list-table::
   :header-rows: 1

   * - Driver
     - Loads
     - Nets
     - Added cells
   * - top logic or register
     - top logic or registers
     - 3,490
     - 3,969
   * - top logic
     - bank write-bus pins (``wbus_in_*``)
     - 333
     - 430
   * - bank return-bus pins (``rbus_out_*``)
     - top registers
     - 108
     - 165
   * - top logic or tag pins
     - tag pins, or top logic
     - 71
     - 71
   * - ports
     - top logic, or top logic to ports
     - 39
     - 46
   * - other bank pins
     - top logic
     - 3
     - 6

The buffered nets are long for the top: half of them span more than 71 um, against 2.6 um for the other nets, and
2,862 of them are driven in the hub and 920 in the north band. Their edges are slow but legal. After global
routing, 3,234 nets had an edge over 113 ps at a load and 387 over 160 ps, against the library's limit of 320 ps.
The repair counted only 2 slew and 1 capacitance violations, 274 long wires and 382 nets near a limit. The other
4,807 nets were buffered as a precaution against crosstalk: among hardened blocks, the repair sharpens every edge
slower than about 113 ps on the global routes. No limit of the specification or of the library asks for that.

The clock tree database of top-route-5 was repaired once more on its global routes with that precaution left out.
The same repair then inserted 18 buffers in 14 nets.

The placement's wire model
--------------------------

The placement stage estimates signal wires with the platform's mean resistance and capacitance. On the same
database it gave 2,176 nets with an edge over 113 ps, where the global routes gave 3,234. For those nets the
global routes read 1.15 times slower at the median, and an estimate on M2 and M3 read 1.03 times. The routed wire
of the nets over 30 um lies 22% on M2, 7% on M3, 33% on M4, 7% on M5, 24% on M6 and 6% on M7.

Buffering at placement does not remove the route stage's buffers. Two trials repaired the placed top with 65% of
the slew limit kept in hand (an aim of 112 ps) and then routed it globally:

.. list-table::
   :header-rows: 1

   * - Signal wires estimated on
     - Buffers at placement
     - Placement setup WNS (ps)
     - Buffers on the global routes
   * - M2 and M3
     - 3,383
     - -369.8
     - 2,346
   * - M4 and M5
     - 2,436
     - +28.4
     - 3,164

The precaution looks at the routed neighbours, which no estimate at placement has, so the count on the global
routes stays in the thousands.

The precaution left out
-----------------------

Three runs left the precaution out with a hook of the layout tool, on the routed partition views, from the top's
commit 2066ac1 (``make VIEW_STAGE=final THREADS=3 llc_slice-final``):

.. list-table::
   :header-rows: 1

   * - Figure
     - top-route-5
     - top-repair-1
     - top-east-8
     - top-repair-3
   * - precaution left out
     - nowhere
     - every stage
     - every stage
     - route stage
   * - east end region, setup repair at placement
     - no, no
     - no, no
     - yes, no
     - yes, yes
   * - design repair on the global routes: buffers
     - 4,881
     - 4
     - 26
     - 36
   * - setup repair on the global routes: buffers added, removed
     - 209, 583
     - 0, 0
     - 397, 100
     - 0, 0
   * - global routes: setup, hold (ps)
     - +46.2, +10.1
     - +131.9, +11.0
     - +25.9, +10.7
     - +95.1, +10.7
   * - instances after routing
     - 41,679
     - 38,337
     - 40,243
     - 40,376
   * - final, SS ``func``: setup, hold (ps)
     - +93.1, +25.5
     - +150.6, +30.8
     - +90.4, +32.4
     - +110.7, +17.3
   * - final, FF ``func``: hold (ps)
     - +8.7
     - +3.9
     - +8.8
     - +4.7
   * - sign-off ``electrical``
     - pass (signoff-15)
     - not run
     - 62 pins over the slew limit
     - 33 pins over the slew limit

The final figures are the flow's own reports on its extraction. The route-stage count fell to a few dozen and setup
held, but sign-off failed. The whole sign-off run of top-east-8 (signoff-east-1,
``signoff run signoff/llc_slice.toml -j 3 --out build/signoff/top``) failed ``electrical``, passed the 14 other
checks that had finished (from ``lock`` to ``routing``) and was stopped before the rest, IR drop, LVS and DRC among
them:

.. code-block:: text

   FAIL  electrical   7 of 13 items passed, 998 s
         fail slew/func/SS: 62 pins over; worst load_slew16762/A 0.4932 ns (at most 0.32), _29063_/A 0.4837 ns (at most 0.32)
         fail slew/func/FF: 9 pins over; worst u_bank3/rbus_in_data[412] 0.3528 ns (at most 0.3145), ...

57 of the 62 pins are return-bus inputs of bank 3, which the RTL ties to zero, and the other 5 lie on the nets
from ``test_mode`` and the AXI4-Lite reset synchronizer. These nets are constant in the flow's timing, and the
flow's own extraction puts them far lower: 267 ps at ``u_bank3/rbus_in_data[412]`` (437 ps in sign-off), 131 ps at
``rbus_in_data[46]`` (389 ps) and 80 ps at ``load_slew16762/A`` (493 ps). The precaution had buffered these nets as
well, so the route stage's repair never saw them. Keeping the precaution at placement and the clock tree stage
(top-repair-3, signoff-east-2 with ``--only parasitics,electrical,slack``) left 33 of the tied bank 3 inputs over
the limit (worst 391 ps against 307 ps) and a hold miss of 6.2 ps at the fast corner in ``shift`` from
``axi_arvalid`` to ``u_axi.ar_seen``. Top-repair-2, the same without setup repair at placement, missed at
placement by 76.3 ps and hold at the fast corner by 1.2 ps.

The precaution therefore stays on at every stage, and the route stage of the top still adds thousands of buffers:
6,215 in run top-east-15 (``runs/top_east_end.rst``), whose placement repair removes 1,481 of the placement's
buffers. The aim of a few hundred is not met.

The precaution left out at the top's route stage
------------------------------------------------

Runs repair-s1 to repair-s4 were built with ``make THREADS=4 llc_slice-final`` from commit ec91c66, with the
scan enable's nets left free at the top as commit 95378db does. Repair-s1 left them free in the partitions too,
which changed none of their outputs. The build of 95378db is the reference. Each run fixed what the one before it
showed.

The precaution is switched off by a hook of the layout tool that runs in the routing stage just before design
repair on the global routes, for a level whose settings give ``CROSSTALK_REPAIR=0`` (only the top). The setting is
kept in the database, so the final stage inherits it. Placement and the clock tree stage keep the precaution, which
there buffers 27 and 50 nets.

The constant nets were fixed at their cause:

* Ties. Synthesis leaves one tie cell of each value. After the scan stitch, the placement stage now gives each of
  the 556 tied pins a tie cell of its own (``repair_tie_fanout -separation 1``). 522 of them are bank 3's tied
  return-bus inputs, whose ties stand 10 or 11 um away at the west side of the east end, since the channel has no
  rows. In repair-s1 twelve tie cells were left without a load. They had fed the buffers that tied the scan
  outputs until the stitch, which the clock tree stage later swept. The placement stage now removes those buffers
  before it gives out the ties.
* Test controls. In these runs ``flow/scripts/scan_enable.tcl`` was generalised to walk the trees of
  ``scan_en`` and ``test_mode`` through buffers and inverters, lift their case analysis, repair them at their real
  slew and hold them. The adopted flow does the same with the form of ``runs/clock_tree_scan_order.rst``
  (``TEST_CONTROL_TREES``), which holds ``test_mode``'s tree whole. The reset synchronizers' data and set pins are
  tied in the synthesized netlist, so they now have tie cells of their own too. The nets behind the synchronizers
  were not changed. The pins that top-east-8 had over the limit were not traced again on that layout, but no pin of
  the top is over it in repair-s1 or repair-s4.
* Hold of the AXI4-Lite inputs in scan shift. Without the precaution's buffers, repair-s3 missed hold at the fast
  corner in ``shift``, as top-repair-3 had. In shift these inputs count from clk's registers, which the tree
  reaches before the slave's registers behind the divider's gate, and the flow timed only the ``func`` relation.
  In the flow's mode the constraints now add a minimum input delay of 0 from clk's mean arrival, so that hold
  repair pads both. Sign-off's modes are unchanged.

.. code-block:: text

   repair-s3  FAIL  slack  41 of 42 items passed
              fail hold/shift/FF: -0.002671 ns (at least 0), axi_araddr[11] to u_axi.access_read_address[11]$_DFF_P_/D;
              4 of 21489 endpoints miss, by 0.005267 ns in all
   repair-s4  PASS  electrical  13 of 13 items passed
              slew/func/SS: 0 pins over; worst rebuffer741/A 0.2484 ns (at most 0.32)
              slew/func/FF: 0 pins over; worst _25279_/A 0.1943 ns (at most 0.32)
              PASS  slack  42 of 42 items passed
              setup/func/SS: 0.077094 ns (at least 0), u_tag/op_buf[1] to u_read.credits[1]$_DFF_P_/D
              hold/shift/FF: 0.011751 ns (at least 0), u_fill.gen_buffer[0].gen_beat[0].stored_data[210]$_DFF_P_/QN
              to u_fill.gen_buffer[1].gen_beat[0].stored_data[210]$_DFF_P_/SI
              PASS  parasitics, clocks

Figures are the flow's own (route log, ``route_summary.txt`` and the final reports on its extraction), and the hold
cells are counted in ``final.v`` by ``flow/scripts/hold_buffers.py``. The sign-off runs are
``signoff run signoff/llc_slice.toml -j 2 --out build/signoff/RUN --only parasitics,electrical,slack,clocks``.

.. list-table::
   :header-rows: 1

   * - Figure
     - 95378db
     - repair-s1
     - repair-s3
     - repair-s4
   * - precaution on the global routes
     - on
     - off
     - off
     - off
   * - tie cells
     - 2, shared
     - one per pin, 12 unloaded
     - one per pin
     - one per pin
   * - shift hold of AXI4-Lite inputs in the flow
     - no
     - no
     - no
     - yes
   * - design repair on the global routes: buffers (nets)
     - 5,167 (4,945) and 9
     - 13 (12) and 1
     - 13 (13) and 1
     - 16 (16) and 0
   * - hold buffers on the global routes
     - 2,494
     - 460
     - 2,103
     - 1,790
   * - global routes: setup, hold (ps)
     - +78.3, +10.3
     - +58.9, +13.3
     - +118.4, +10.4
     - +34.3, +12.5
   * - instances
     - 40,637
     - 33,845
     - 35,277
     - 34,951
   * - cell area (um2)
     - 6,291.3
     - 5,697.5
     - 5,915.0
     - 5,807.0
   * - hold cells in the final netlist
     - 5,483
     - 3,584
     - 4,992
     - 4,686
   * - final, SS ``func``: setup, hold (ps)
     - +119.6, +27.3
     - +116.2, +40.4
     - +129.1, +28.2
     - +77.1, +33.6
   * - final, FF: hold ``func``, ``shift`` (ps)
     - +10.0, +3.8
     - +11.7, +11.7
     - +11.0, -2.7
     - +11.8, +11.8
   * - router violations left
     - 1
     - 1
     - 1
     - 1
   * - sign-off, four groups
     - not run
     - pass
     - slack failed, clocks stopped
     - pass

Repair-s2 differed from repair-s1 only in the order of the tie step and in the partitions' settings. Its routed top
was byte for byte that of repair-s1, so its final stage did not run again.

The partitions are unchanged. Their stages ran again because their scripts changed, and their ``final.def``,
``final.v``, ``final.spef``, abstracts and timing models at all three corners have the same SHA-256 as those of
the 95378db build. The top's synthesis ran again only for the constraint change of repair-s4, and wrote the same
netlist as the 95378db build.

What failed or is unchecked
---------------------------

Setup at SS is +77.1 ps in repair-s4, on a logic path from the tag's ``op_buf`` output to
``u_read.credits[1]``, against +116 to +129 ps in the runs before. The cause was not traced, and setup repair on
the global routes, at +34.3 ps, was above its margin and did nothing. The route-stage hold buffers vary from
460 to 2,103 between runs whose netlists differ in a few cells, so their count does not measure this change. The
router leaves one M5 spacing violation beside the tag's ``req_la`` pin (net ``_14273_``) in every run, as it does
in the 95378db build. Only four groups of sign-off were run, and no whole run. The ECO stage was not rebuilt on
the new layout. Reading the constraints again after the test control repair warns that the minimum delay of the
AXI4-Lite inputs on clk_axi ousts the added one on clk, which the next lines set again. Crosstalk is analysed at no level,
so what the precaution guarded against stays unchecked, now without its buffers. The hold buffers on the global
routes were not part of this work; most of them pad mesh port inputs.
