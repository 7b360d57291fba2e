Clock trees and scan order by clock leaf
========================================

Status: adopted. Every level stitches its chains by clock leaf after the tree (see the record *Scan chains by
clock leaf and the scan-enable tree*). The top's first build with it, at commit ec91c66, stopped in routing on the
scan enable's hold, and commit 95378db built it with 5,483 hold cells. Runs hold-s1 to hold-s5 took the top's hold
cells to 1,262 (hold-s5, on 95378db), against 6,992 in the signed-off layout. Merged with the route-stage and
placement changes of the other closure records, the flow of commit 50b3fbd (run merge-4) leaves 1,249, with hold
met at SS and FF in both modes and setup at +128.2 ps (see the section on the merged flow at the end). The
partitions' layouts are the same as those built at commit ec91c66.

Runs clock-1 to clock-11 took all three levels from placement through the clock tree, routing and the final stage,
with ``make THREADS=3 llc_tag-final llc_bank-final llc_slice-final`` in a build folder of their own, from the
working tree on commit 2066ac1 with the changes below. The top was built on the views of the partitions of the
same run. Each run takes about six minutes. The hold cells are counted in each level's ``final.v`` by
``flow/scripts/hold_buffers.py``, which follows every string of hold cells to the pins that it ends at and back to
what drives it (``python3 flow/scripts/hold_buffers.py build/llc_slice/final.v llc_slice
build/llc_bank/views/llc_bank.lef build/llc_tag/views/llc_tag.lef``). Timing figures are the flow's own final
reports (``reports/final_func_*_summary.txt``) on extracted parasitics, setup at the slow corner and hold the
worse of the two corners. They rest on the typical-only SRAM
views and, at the top, on the partitions' timing models, so they are estimates.

Where the hold cells came from
------------------------------

The signed-off layouts of route-5 and top-route-5 hold these cells:

.. list-table::
   :header-rows: 1

   * - Level
     - Hold cells
     - Scan paths
     - Mesh and other inputs
     - From a partition into the top
     - Other functional paths
   * - ``llc_slice``
     - 6,992
     - 3,140
     - 3,251
     - 570
     - 31
   * - ``llc_tag``
     - 1,461
     - 1,338
     - 74
     - (none)
     - 49
   * - ``llc_bank``
     - 280
     - 198
     - 25
     - (none)
     - 57

The range of 293 to 493 ps given for the top's registers in the record of the top's routing is the fast corner's
earliest arrival against the slow corner's latest, not skew. On the tree stage's estimate of top-route-5 the
9,353 registers lie within 491 to 516 ps at the slow corner and within 294 to 315 ps at the fast corner, the 90
registers of the north band and the 13 of the east end included. The tree builder counts the partitions' view
latency: bank 3's ``clk`` pin is reached at 325 ps and its view adds 133 to 177 ps, and the tag's pin at 343 ps
with 129 to 156 ps. The 18 clock gates are reached 107 to 179 ps before their registers, because each drives a
tree of its own. No region of the top was late or early by more than the tree's skew, so the hold cells had three
other causes.

The chains were stitched by location after global placement, before the tree existed, so that consecutive flops
sat on different leaves at most hops. At the fast corner a hop absorbs only about 12 ps (29 ps from clock to QN,
less 7 ps of hold time and 10 ps of uncertainty), and two leaves share only part of their clock path, on whose
rest the 5% derates alone cost more than that.

The mesh inputs are held against the mean clock arrival, and no clock path is common to the port and the
register that captures it. Before repair, on the tree stage's estimate of the same placement:

.. code-block:: text

   437.4 ^ u_read.gen_entry[0].stored_data[264]$_DFF_P_/CLK   (reference register, early)
     0.0  437.4 v input external delay
   467.2 v u_fill.beat_data[87]$_DFF_P_/D
   502.1 ^ u_fill.beat_data[87]$_DFF_P_/CLK                   (capture, late)
    10.0  512.1   clock uncertainty
    11.1  523.2   library hold time
         -56.0   slack (VIOLATED)

This cost grows with the insertion delay, which was set by the trunk to bank 3: eight BUFx12f stages and 325 ps
on the estimate, behind which the bank's own tree adds its latency.

The third cause was the difference between the stages' estimates. The tree stage repaired hold on placement
estimates with the platform's wire values, and the routing stage repairs it again on global routes, which time
the clock slower and the data wires faster. In top-route-5 routing found 339 ends under its margin and added
3,057 hold buffers (``Found 339 endpoints with hold violations``, ``Inserted 3057 hold buffers``), and in the
tag 700.

Changes
-------

The scan chains are now stitched in the clock tree stage, right after the tree, in the order of a depth-first
walk of the tree (``flow/scripts/scan_stitch.tcl``). The chain count, the ports and the lengths are kept (top
779 and 780, tag 661 and 662, bank 436 and 437). Placement no longer stitches. Only the hops where a chain changes
leaf can need delay: 222 in the top's 12 chains, 287 in the tag's 12 and 43 in the bank's 4 (clock-11). No
lockup latch is used, because every chain shifts on ``clk`` alone and a change of leaf costs at most the tree's
skew.

The top's tree is built from BUFx12f, BUFx16f and BUFx24 with a BUFx24 root. On the tree stage's estimate of one
placement this took the mean register arrival (late, derated) from 535 to 473 ps and the worst hold before
repair from -64.8 to -54.3 ps.

Hold repair in the tree stage may use the kit's HB delay cells, and it keeps the setup margin. The top's tree
stage repairs on global routes, as its routing stage does. Estimating the tree stage's wires from the extraction
rules (clock-4 to clock-8) was dropped again in clock-10: the flow's scripts keep to OpenROAD's commands, which
cannot read extraction rules into the estimates, and the tag met its figures without them (clock-2).

The first whole sign-off of the tag, on the layout of clock-5, failed ``structure`` (``12 nets with drivers that
can fight ... scan_out[0], scan_out[10], ...``). Placement had buffered the RTL's tied scan outputs, and once the
stitch moved a port to its chain the old buffer still drove a net named after the port. The stitch now removes
the tie with its buffers and drives each ``scan_out`` through a port buffer of its own. That run was stopped.

The second, on clock-10, failed ``electrical`` (``18 pins over; worst release_event$_SDFF_PP0_/SE 0.5467 ns (at
most 0.32)``), with ``slack``, ``clocks``, ``routing``, ``rtl`` and ``bench`` passed. Setup repair in the tree
stage had rebuffered the scan enable, which the flow times, and left one INVx1 driving eight SE pins. Design
repair, which leaves nets of ports under case analysis alone unless told, now runs with ``-case_ports`` before
hold repair (with the HB cells free) and after it. That run was stopped after ``sdc``.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Hold cells: bank, tag, top
     - Setup, hold (ps): bank / tag / top
     - Outcome
   * - clock-1
     - chains by clock leaf after the tree
     - 69, 287, 3,436 (top: tree stage only)
     - +0.7, +7.9 / +51.5, +5.7 / top not routed
     - scan cells: bank 19, tag 7, top 1 (tree stage)
   * - clock-2
     - top tree with BUFx16f and BUFx24, HB cells in the tree stage's hold repair
     - 53, 242, 4,188
     - +1.2, +10.7 / +55.3, +4.6 / +61.0, +10.6
     - the top's tree stage left 1,364, routing added about 2,800
   * - clock-3
     - every level repairs on global routes in the tree stage
     - 247, 266, 2,918
     - not kept / not kept / +110.6, +8.3
     - bank's scan cells rose from 19 to 208; dropped for the partitions
   * - clock-4
     - every level estimates from the extraction rules in the tree stage
     - bank stopped, 204, not run
     - stopped / +55.9, +11.4 / not run
     - bank's routing stopped at -28.6 ps of setup on global routes
   * - clock-5
     - extraction rules for tag and top only
     - 53, 204, 3,049
     - +1.2, +10.7 / +55.9, +11.4 / +81.5, +11.1
     - routing added 1,806 at the top; tag sign-off failed ``structure``, stopped
   * - clock-6
     - scan outputs through a port buffer, tie buffers removed
     - 55, 221, 6,269
     - -2.9, +7.6 / +44.8, +8.3 / +82.5, +12.4
     - routing added 4,941 at the top; 4 router violations
   * - clock-7
     - top repairs on global routes in the tree stage, without the rules
     - 55, 221, 2,106
     - same / same / +10.4, +12.3
     - HB4 and HB3 on ``u_tag/event_miss`` to ``u_registers.miss_count[31]`` took the top's setup
   * - clock-8
     - hold repair keeps the setup margin, 50 ps at the top's tree stage
     - 55, 221, 1,983
     - -2.9, +7.6 / +44.8, +8.3 / +67.6, +10.4
     - 4 router violations at the top
   * - clock-10
     - tree stage without the extraction rules
     - 55, 253, 2,787
     - -2.9, +7.6 / +47.8, +8.5 / +65.3, +11.6
     - 2 router violations at the top; tag sign-off failed ``electrical``, stopped
   * - clock-11
     - design repair with the scan enable's nets after the tree stage's timing repair
     - 55, 252, 2,848
     - -2.9, +7.6 / +70.2, +7.4 / +142.6, +11.8
     - the layouts that were signed off below; 4 router violations at the top

The bank's setup figures are the flow's, whose final report read -3.5 ps on route-5, which sign-off passed at
+14.5 ps. A scratch run of the routing stage (clock-9) on the top's tree database of clock-5, with the
extraction rules read in the routing stage too, added 709 hold cells where the stage as committed added 1,806,
and left 1,952 in all, with 2 router violations.

Results
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Hold cells before (route-5, top-route-5)
     - Hold cells after (clock-11)
     - Setup before, after (ps)
     - Hold before, after (ps)
   * - ``llc_bank``
     - 280
     - 55
     - -3.5, -2.9
     - +5.5, +7.6
   * - ``llc_tag``
     - 1,461
     - 252
     - +46.3, +70.2
     - +7.6, +7.4
   * - ``llc_slice``
     - 6,992
     - 2,848
     - +93.1, +142.6
     - +8.7, +11.8

The hold cells of clock-11 by path class:

.. list-table::
   :header-rows: 1

   * - Class
     - Top
     - Tag
     - Bank
   * - scan paths, from ``scan_in`` ports included
     - 22
     - 8
     - 17
   * - mesh inputs (top), partition inputs (tag and bank)
     - 1,573
     - 94
     - 8
   * - AXI4-Lite inputs
     - 7
     - (none)
     - (none)
   * - from a partition's outputs into the top's registers
     - 1,215
     - (none)
     - (none)
   * - other functional paths
     - 31
     - 150
     - 30

The counts are of the cells that hold repair added. At the top, hold repair also turned 909 existing buffers
(462 input buffers, 196 slew buffers, 242 rebuffers and 9 others) into HB delay cells, which adds no cell.

Most of the top's 1,215 cells on paths out of a partition sit on bank 0's return bus into ``u_return``. In
clock-8 that class held 300 cells. Its size follows the estimates of the tree and routing stages, in which the
clock is slower than on the extracted layout, rather than the layout itself: on the extracted layout of clock-3,
at the fast corner alone, ``u_bank0/rbus_out_data[348]`` to ``u_return.line_data[348]`` had no hold cell and met
hold by 37.6 ps.

The flow's skew reports on the extracted layouts give the latest register of each level:

.. list-table::
   :header-rows: 1

   * - Level
     - Before, SS and FF (ps)
     - After (clock-11), SS and FF (ps)
   * - ``llc_slice``
     - 447.2, 302.2
     - 436.2, 304.9
   * - ``llc_tag``
     - 182.0 at SS
     - 182.8 at SS
   * - ``llc_bank``
     - 161.8 at SS
     - 173.0 at SS

The larger trunk buffers, which took 62 ps off the top's mean register arrival on the tree stage's estimate, took
11 ps off the latest register at SS once routed and none at FF.

What failed or was left open
----------------------------

* Sign-off fails ``electrical`` at the tag (an INVx1 on the scan enable, 0.487 ns) and at the top (a slew buffer
  made an HB1xp67, 0.381 ns). A likely cure is to free the HB cells for inserted hold cells only, and to drop the
  design repair that runs while they are free, but it was not tried. DRC at the top was not run.
* The top keeps 2,848 hold cells against the goal of fewer than 1,500 (1,983 in clock-8). The mesh inputs need
  one or two delay cells each by the constraint itself (see the specification's clocking section), and the rest
  of the excess comes from hold repair on estimates that time the clock slower than extraction. Estimates that
  agree with extraction in both the tree and the routing stage are the next step, which the scratch run clock-9
  supports.
* The top's detailed routing left spacing violations on M5 at the tag partition's south edge (y 69.12 um), 4 in
  clock-6 to clock-8 and clock-11 and 2 in clock-10, between the top's wires and the tag's pins (for example
  ``req_la[33]`` at x 19.3 um). The tag's pins and supply straps did not change. They were not investigated.
* The bank's flow setup stays at -2.9 ps (TNS -4.9 ps) on the flow's report, as before.
* Placement now leaves the scan inputs open. CI's placed checks and the early sign-off, which accept unstitched
  chains, and a top built on placed partition views (``VIEW_STAGE=place``) were not run on this.

Sign-off
--------

Run clock-12 was ``signoff run signoff/llc_tag.toml -j 3 -D build=build --out build/signoff/tag`` on the tag's
layout of clock-11. It ended ``SIGNOFF FAIL llc_tag (not signed off): 27 passed; failed: electrical, record``.

.. code-block:: text

   FAIL  electrical   9 of 13 items passed
           fail slew/func/SS: 18 pins over; worst release_event$_SDFF_PP0_/SE 0.4873 ns (at most 0.32), ...
           fail slew/func/TT: 1 pins over; worst release_event$_SDFF_PP0_/SE 0.3236 ns (at most 0.32)
   FAIL  record       17 of 18 items passed
           fail wire_length_um: 2.4999e+05, recorded as 2.3961e+05 (within 4.79e+03)

The design repair added in clock-11 did not cure the slew. One INVx1 (``rebuffer178``) drives the SE pins of
eight flops, seven of them within 13 um of it and ``release_event`` 121 um away, and the flow's own reports show
no slew violation on that net, so design repair left it. It is not mended. The wire length is 4.3% over the
figure recorded for route-5 in ``runs/signoff.csv``, which follows from the new layout and was not updated.

.. list-table::
   :header-rows: 1

   * - Tag figure
     - signoff-13 (route-5)
     - clock-12 (clock-11)
   * - setup slack
     - +68.7 ps
     - +81.8 ps
   * - hold slack
     - +8.7 ps
     - +9.5 ps
   * - clock latency, skew
     - 162.7 ps, 14.6 ps
     - 165.5 ps, 13.2 ps
   * - port skew
     - 6.3 ps
     - 5.7 ps
   * - cell area
     - 5,561.5 um2
     - 5,466.8 um2
   * - power
     - 23.727 mW
     - 23.734 mW

Every other check passed, ``slack`` (setup and hold in both modes at SS, TT and FF), ``clocks``, ``gatesim``,
``drc``, ``lvs`` and ``ir`` among them.

Run clock-13 was ``signoff run signoff/llc_slice.toml -j 3 --out build/signoff/top_nodrc --only`` with every
check but ``drc``, on the top's layout of clock-11 with the partitions of clock-11. It ended ``SIGNOFF FAIL
llc_slice (not signed off): 26 passed; failed: electrical, levels, record``. Its ``slack``, ``clocks``,
``routing``, ``lvs``, ``ir``, ``grid``, ``gatesim`` and ``mutants`` passed. ``levels`` failed because the bank's
GDS had no sign-off run of its own and the tag's run failed, and ``record`` because the figures differ from
those of top-route-5 in ``runs/signoff.csv`` (cell area, setup slack, wire length, and power, which the partial
run leaves without the partitions). ``electrical`` failed:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed
           fail slew/func/SS: 2 pins over; worst load_slew13317/A 0.3805 ns (at most 0.32), load_slew10415/Y 0.3783 ns

``load_slew10415`` is a slew buffer that the tree stage turned into an HB1xp67, one of the 909 existing buffers
made delay cells, and it now drives a long wire. A partial run gives the partitions no power, so its power and
drop figures are not comparable with a whole run.

.. list-table::
   :header-rows: 1

   * - Top figure
     - signoff-15 (top-route-5)
     - clock-13 (clock-11)
   * - setup slack
     - +114.7 ps
     - +158.5 ps
   * - hold slack (FF)
     - +7.6 ps
     - +11.6 ps
   * - clock latency, skew
     - 420.8 ps, 22.8 ps
     - 418.8 ps, 23.8 ps
   * - port skew
     - 14.1 ps
     - 12.3 ps
   * - cell area
     - 6,209.1 um2
     - 5,962.9 um2

``make gatesim`` passed on the final netlists of clock-11: every chain of every level shifts (``SCAN PASS`` for the
bank, the tag and the top's 40 chains), the four-state reset runs pass, and the three checks that must fail on
their bad inputs did. There is no ``gatesim-fails`` target; those three proofs are part of ``make gatesim``. The
bank's whole sign-off was not run.

The top with the leaf stitch
----------------------------

Runs hold-s1 to hold-s5 built the top with ``make llc_slice-final`` (``THREADS=4``, 2 in hold-s5) in a build folder
of their own, seeded with the build of every level at commit ec91c66. Hold-s1 to hold-s4 ran on ec91c66 and hold-s5
on commit 95378db, which leaves the scan enable's nets free at the top, with the changes below. The partitions'
stages ran again wherever a shared script changed, and wrote the same layouts (their final DEFs have the checksums
of the ec91c66 build), so only the top changed. A top run takes about seven minutes. The hold cells are counted in
``final.v`` by ``flow/scripts/hold_buffers.py``. The timing figures are the flow's final reports (OpenROAD on
extracted parasitics), which rest on the partitions' timing models and the typical-only SRAM views, so they are
estimates. The excerpts of the layout tool's logs that these paragraphs draw on are in the tools' folder of log
excerpts, under ``llc_slice_hold.txt``.

Why the top stopped in routing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's build at ec91c66 stopped before detailed routing:

.. code-block:: text

   route: global routes give setup 117.0 ps, hold -109.0 ps

The failing end is the scan-enable pin of ``u_axi.access_read_address[8]``. The flow times ``scan_en`` against
``clk``, and the AXI4-Lite slave's registers are clocked behind the divider's clock gate, whose own tree reaches
them late. On the global routes of that build, at FF:

.. code-block:: text

   310.9 ^ u_evict.gen_buffer[0].stored_data[101]$_DFF_P_/CLK   (reference register, early)
   346.2 v u_axi.access_read_address[8]$_DFF_P_/SE             (two repeaters from the east edge)
   427.3 ^ u_axi.access_read_address[8]$_DFF_P_/CLK            (capture, late)
   -96.8   slack (VIOLATED)

The scan-enable tree was held don't-touch once it was repaired, so hold repair could not delay it and left the end
as it was. Hold-s1 to hold-s4 left the net from the port to the tree's root free, and hold repair put four to six
delay cells there. Commit 95378db leaves every net of the tree free at the top (``SCAN_ENABLE_HOLD=cells``) and holds its
cells alone. Its own build routed with 5,483 hold cells, and hold-s5 takes that form.

Hold-s1 then routed, but the shift mode failed hold at FF on the AXI4-Lite inputs (-20.4 ps at ``axi_araddr[10]``).
In shift, ``clk_axi`` is ``clk`` through the divider's gate, and these inputs count from the mean arrival of
``clk``, 72 ps ahead of the slave's registers (263.8 against 335.9 ps). The flow repairs hold in its own mode, in
which they count from the mean arrival of ``clk_axi``, so it saw nothing to repair. The flow's constraints now also
hold the AXI4-Lite inputs at 0 ps from the mean arrival of ``clk``, as shift does.

Hold-s3 passed ``slack`` and ``parasitics`` in a partial sign-off, but failed ``electrical`` on ``test_mode``'s tree
(``load_slew12337/A 0.4417 ns (at most 0.32)``), where an INVx1 drove two slew buffers over a long wire.
``test_mode`` is held by case analysis in every mode, like the scan enable, so the repairs see a slew of a few
picoseconds on its nets and size its cells for area. At the top, the scan-enable script now repairs and holds the
``test_mode`` tree too (``TEST_CONTROL_TREES``): 29 repeaters in the tree stage and 43 after routing's repair in
hold-s4. The partitions keep the scan enable alone.

Where the hold cells came from
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The mesh inputs are held at 0 ps from the mean clock arrival, and OpenROAD credits no clock path that the port's
reference register shares with the capture register. The derates then act on the whole insertion delay, about 300 ps
at FF. From the extracted layout of hold-s3, at FF, against a path out of a bank that gets the credit:

.. code-block:: text

   285.4 ^ u_pool.gen_slot[1].gen_beat[0].stored_data[98]$_DFF_P_/CLK   (reference register, early)
    14.7 v input5691/Y (BUFx2_ASAP7_75t_R)
    32.2 v hold12150/Y (HB3xp67_ASAP7_75t_R)
    31.9 v hold12151/Y (HB3xp67_ASAP7_75t_R)
   333.2 ^ u_pool.beat_data[116]$_DFF_P_/CLK                            (capture, late)
     0.0   clock reconvergence pessimism
    15.6   slack (MET)

   u_bank0 to u_return.line_data[28]:
   -17.8   clock reconvergence pessimism
    17.8   slack (MET)

Without its two cells this input misses by 48.5 ps, so each mesh input that goes straight to its register needs
about 50 ps of delay at FF, and 60 ps with the repair's 10 ps margin. The specification's clock tree budget of the
top derives this. A BUFx2 adds 13 to 15 ps at FF, so the signed-off layout carried about five buffers on each of the
652 mesh input bits (3,201 cells). The kit's delay cells HB3xp67 and HB4xp67 add 26 to 41 ps at FF. They were barred
at every level because a weak cell that a repair puts on a long wire breaks the slew limit (clock-13's failure), so
the top now frees ``HB*xp67_ASAP7_75t_R`` for its hold repair alone and bars them again right after it
(``HOLD_CELLS``).

The tree stage then padded each mesh input with two delay cells, but routing added 2,152 more in hold-s1. Two causes
stood behind them. The stages estimated the wires from the platform's values rather than from the extraction rules.
With the extraction rules read into the estimates of the tree and routing stages through a tool hook
(``ESTIMATE_RULES``, as in clock-9), routing added 847 in hold-s2. The rest were padding of ends that met the
margin. On the global routes of hold-s2, just before routing's hold repair, 12 ends at FF and none at SS were under
the 10 ps margin, yet the repair added 847 cells. It padded ends that met the margin narrowly too, and sized 518
input buffers into delay cells, after which 503 inputs needed a port buffer again. On the extracted layout of
hold-s2 the mesh inputs kept 21 ps and more at FF (62 ps at the median), and 87 ps and more at SS. Hold repair now
pads only the ends that miss its margin (``HOLD_PAD_MISSED_ONLY``, through the same hook). The margin stays 10 ps.
Routing then added 12 to 15 cells in hold-s3 to hold-s5, and the 760 cells on paths out of the partitions in hold-s1
(242 in hold-s2) went away with them.

The tree itself was left as it was (BUFx12f, skew bounded to 30 ps at SS), which the budget allows. The tree builder
reports that its own reserve for routing takes up that bound, and that about 58 ps would leave it room. A scratch
run of the tree stage (hold-t1) with a 60 ps bound on the placement of ec91c66 left 2,838 hold cells at that stage
against 2,980 and a tree skew of 52.6 ps against 40.9 ps, so the bound was kept. Another scratch run (hold-t2)
repaired hold after detailed routing, on the layout tool's own extraction, instead of on the global routes. It added
940 cells and was dropped.

The precaution buffers of routing's design repair (``load_slew*``, 4,097 in hold-s5) do not set the hold count. Of
the 1,262 hold cells of hold-s5, 1 has a pin on a net of one of them and none is driven by one. Routing added 15 of
the 1,262.

Results
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Class at the top
     - top-route-5 (signed off)
     - 95378db
     - hold-s1
     - hold-s2
     - hold-s3
     - hold-s4
     - hold-s5
   * - mesh inputs
     - 3,201
     - 3,567
     - 1,818
     - 1,773
     - 1,232
     - 1,235
     - 1,231
   * - from a partition into the top
     - 570
     - 857
     - 760
     - 242
     - 0
     - 0
     - 0
   * - scan paths, ``scan_in`` included
     - 3,140
     - 41
     - 31
     - 13
     - 6
     - 7
     - 11
   * - AXI4-Lite inputs and ``scan_en``
     - 50
     - 46
     - 15
     - 21
     - 14
     - 13
     - 12
   * - other functional paths
     - 31
     - 972
     - 1,034
     - 52
     - 7
     - 7
     - 8
   * - all
     - 6,992
     - 5,483
     - 3,658
     - 2,101
     - 1,259
     - 1,262
     - 1,262

The 95378db column is the top that commit built with the leaf stitch and none of the changes here. Hold repair also
sized existing buffers into delay cells, which adds no cell: 509 in hold-s1, 527 in hold-s2 and 19 in hold-s3 to
hold-s5.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup, func SS (ps)
     - Hold, func FF, SS (ps)
     - Hold, shift FF, SS (ps)
     - Cell area (um2)
   * - 95378db
     - leaf stitch, scan enable's nets free
     - +119.6
     - +10.0, +27.3
     - +3.8, +27.3
     - 6,291.3
   * - hold-s1
     - delay cells for hold repair, scan enable's root free
     - +97.1
     - +10.1, +27.3
     - -20.4, +27.3
     - 6,048.2
   * - hold-s2
     - estimates from the extraction rules, AXI4-Lite inputs held against ``clk`` in the flow
     - +118.6
     - +11.6, +22.2
     - +11.6, +22.2
     - 5,944.1
   * - hold-s3
     - hold repair pads the ends under the margin alone
     - +111.3
     - +8.2, +23.3
     - +4.3, +23.3
     - 5,870.5
   * - hold-s4
     - ``test_mode`` tree repaired and held
     - +109.2
     - +5.5, +28.2
     - +4.8, +28.2
     - 5,817.7
   * - hold-s5
     - hold-s4 on 95378db, whose scan-enable nets replace the free root
     - +114.1
     - +7.7, +27.7
     - +1.4, +27.7
     - 5,832.8

The signed-off top (top-route-5) had setup +114.7 ps and hold +7.6 ps at FF. Hold at FF now ends under the 10 ps
that repair aims at (+1.4 ps in shift on ``axi_araddr[9]`` and +7.7 ps in func on ``mesh_wdat_data[26]`` in
hold-s5), because the estimates still give these few paths a little more hold slack than extraction does, and repair
no longer pads ends that meet its margin on the estimates. Every router run left the one M5 spacing violation at the
tag's south edge (x 19.27 um, y 69.12 um) seen since clock-6.

Sign-off and scan shift
~~~~~~~~~~~~~~~~~~~~~~~

Partial sign-offs ran with ``signoff run signoff/llc_slice.toml -j 2 --out build/signoff/RUN --only
parasitics,electrical,slack,clocks``. The one on hold-s5 (run hold-s6) ended ``SIGNOFF PARTIAL llc_slice (not signed
off): 4 passed``, with the figures ``setup_slack_ns=0.1141 hold_slack_ns=0.001427``. The signed-off top
(signoff-15) had a clock latency of 420.8 ps, a skew of 22.8 ps and a port skew of 14.1 ps.

.. list-table::
   :header-rows: 1

   * - Layout
     - parasitics
     - electrical
     - slack
     - clocks
   * - hold-s3
     - pass
     - fail, 4 pins over on ``test_mode``'s tree (``load_slew12337/A 0.4417 ns``)
     - pass, 42 of 42
     - stopped before its end
   * - hold-s4
     - pass
     - pass, 13 of 13
     - pass, 42 of 42
     - stopped, because the build of hold-s5 rewrote the layout under it
   * - hold-s5
     - pass
     - pass, 13 of 13
     - pass, 42 of 42: setup +114.1 ps (func, SS), hold +7.7 ps (func, FF) and +1.4 ps (shift, FF)
     - pass, 13 of 13: clock latency 441.9 ps, skew 25.0 ps, port skew 16.4 ps, clock slew 35.9 ps

``make THREADS=2 gatesim`` passed on the final netlists of hold-s3 and of hold-s5: every chain of every level shifts
(``SCAN PASS`` for the bank's 4 chains, the tag's 12 and the top's 40, with 9,349 of the top's 9,349 scan flops on
its chains), the four-state reset runs pass, and the three checks that must fail on their bad inputs did. The shift
runs have no cell delays, so they prove the chains' order and connections, not their hold. ``make THREADS=2
final-check-llc_slice`` passed 17 of 17 items on the final layout of hold-s5, among them ``chains``,
``flops_on_chains`` and ``slvt_share`` (3.5%).

What failed or was left open in these runs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Hold at FF on the extracted top ends under the 10 ps that repair aims at: +1.4 ps in shift on the AXI4-Lite inputs
  and +7.7 ps in func on mesh inputs (hold-s5). It is met, but the estimates still differ from extraction by several
  picoseconds on these paths.
* The mesh inputs keep about two delay cells each (1,231 of the 1,262), which the budget says is their floor at this
  insertion delay. Hanging their capture registers on earlier branches of the tree was not tried, because each
  ``beat_data`` register feeds the pool and fill buffer registers with little logic between, so those paths would
  then need the delay instead.
* The top's whole sign-off, its DRC and the partitions' sign-offs were not run on these layouts. CI's placed checks
  and the early sign-off were not run.
* The router left the known M5 spacing violation at the tag's south edge in every run.
* The layout tool's own report at the end of the final stage reads hold -15.7 ps in hold-s3 (``scan_in[37]`` to bank
  3), with no wire delay on the clock nets. OpenROAD's reports and sign-off's ``slack`` give +4.3 ps and more on the
  same layout. The difference was not investigated.
* Hold repair still sizes a few existing buffers into delay cells (19 in hold-s5). None of them broke a slew limit
  in hold-s4 or hold-s5, but nothing prevents it.
* The ECO stages, whose repairs run on this flow's layouts, were not run with the delay cells or the held
  ``test_mode`` tree.
* The skew of every mesh capture register against the reference register was not measured, only that of
  ``u_pool.beat_data[116]``, which the specification's budget quotes.


The merged flow
---------------

Runs merge-1 to merge-4 (``make THREADS=8 llc_slice-final`` in a build folder of their own, seeded with the
partitions of commit 95378db) put the changes of hold-s5, of repair-s4 (``runs/top_route_repair.rst``), of
east-s5 (``runs/top_east_end.rst``) and of pin-s3 (``runs/top_pin_access.rst``) together. Without the route
stage's crosstalk buffers, merge-1 left the top with 1,276 hold cells and 32,187 instances, but its flow reports
missed hold by 1.1 ps at FF in ``shift``:

.. code-block:: text

   Startpoint: axi_araddr[7] (input port clocked by clk)
   Endpoint: u_axi.access_read_address[7]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)
                              -1.1   slack (VIOLATED)

The routing stage had read the same relation at +10.3 ps on the global routes. The slave's registers are clocked
behind the divider's gate, and on that branch the layout tool's estimates and extraction give less delay than the
extraction that the final reports and sign-off use. A hold repair on the routing stage's own extraction in the
final stage (merge-2) found nothing under 5 ps there and was dropped. The flow's constraints now hold the AXI4-Lite
inputs 15 ps harder than the shift relation (merge-3). Merge-4 adds the exact abstract edge, and routed with no
violation.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-route-5 (signed off)
     - main-2 (95378db)
     - hold-s5
     - merge-4 (50b3fbd)
   * - hold cells
     - 6,992
     - 5,483
     - 1,262
     - 1,249
   * - on mesh inputs
     - 3,251
     - 3,567
     - 1,231
     - 1,202
   * - on scan paths and scan ports
     - 3,140
     - 62
     - 11
     - 12
   * - from a partition into the top
     - 570
     - 857
     - 0
     - 0
   * - other
     - 31
     - 997
     - 20
     - 35
   * - instances
     - 41,679
     - 40,637
     - not kept
     - 31,295
   * - setup, SS ``func`` (ps)
     - +93.1
     - +119.6
     - +114.1
     - +128.2
   * - hold, worst of FF ``func`` and ``shift`` (ps)
     - +8.7
     - +3.8
     - +1.4
     - +4.7
   * - router violations
     - 0
     - 1
     - 1
     - 0

The figures are the flow's final reports. In merge-4, 99 existing buffers were also made delay cells. The mesh
inputs keep about two delay cells a bit, as the clock tree budget of the specification derives, and the other 47
cells lie on AXI4-Lite inputs (26), scan ports and paths (12), ``div_phase`` (2) and functional paths (7).
In hold-s5 the scan enable's cells are counted with the AXI4-Lite inputs under other. The
layouts of the clean-checkout run that signs this flow off are recorded in ``runs/clean_signoff.rst``.

