Scan chains by clock leaf and the scan-enable tree
===================================================

Status: adopted at every level in commit ec91c66, with one change at the top in 95378db (below). The change was
first kept as a patch on commit fecc735 while release 1.0 was built on the layouts of run clean-2.

Placement stitches the scan chains by location, before the clock tree exists, so consecutive flops sit on
different clock leaves at most hops. The signed-off tag (route-5) carries 1,461 hold cells, 1,338 of them on scan
paths, and the bank 280, 198 of them on scan paths. Runs scan-1 and scan-2 keep the placement's stitch and stitch
the chains again in the clock tree stage, in the order of a walk of the built tree. Run scan-2 also gives the scan
enable a buffer tree that the later repairs leave alone. Scan-1 built the tag alone, and scan-2 the tag and then
the bank (``make THREADS=3 llc_tag-final``, then ``llc_bank-final``), each from a copy of the signed-off layouts,
so only the clock tree, routing and final stages ran again.

Restitch by clock leaf
----------------------

``flow/scripts/scan_leaf_stitch.tcl`` runs right after ``clock_tree_synthesis``. It walks the tree depth first
from ``clk``, through the tree's buffers and the clock gates, and takes each driver's loads nearest first from the
last flop visited, so that a leaf's flops stay together and the next leaf is a near sibling. The walk must reach
every scan flop, or the stage stops. The walk is cut into the configured number of chains of equal length (tag
661 and 662, bank 436 and 437, as before), each chain is given the nearest free pair of scan ports and turned
round when its other end lies nearer. The port buffers of ``scan_in`` and ``scan_out`` are kept, and the
repeaters that fed only the placement's chains are removed (53 in the tag, 26 in the bank). The stitch leaves 299
hops between leaves in the tag's 7,941 flops on 300 leaves, and 39 in the bank's 1,745 flops on 40 leaves.

The tag and the bank hold no synchronizer. Flops with an asynchronous clear are never swapped for scan flops,
so no chain can end on a synchronizer's first stage.

Why sign-off saw the scan enable's slew and the flow did not
------------------------------------------------------------

The scan enable is held by case analysis in both modes of the SDC (0 in ``func``, 1 in ``shift``). Placement
buffers it with ``repair_design -case_ports``, which builds a tree of about 450 repeaters (``rebuffer*``) from
the port, and no later stage repairs it. The layout tool's timer gives the nets of the tree, which case analysis
holds, a slew of a few picoseconds. On the clock tree stage's database of scan-1, with the mode's constraints:

.. code-block:: text

   net net99  driver rebuffer99 BUFx5_ASAP7_75t_R  loads 29  worst slew 14.5 at u_pst.g_fill_payload[9].la[5]$_DFF_P_/SE
   net net97  driver rebuffer97 BUFx3_ASAP7_75t_R  loads 19  worst slew  3.5 at u_pst.g_fill_payload[12].request_id[11]$_DFF_P_/SE

With ``unset_case_analysis [get_ports scan_en]`` in the same session, pins on the same nets read 112 to 119 ps, and
the worst pins of the tree read 307.8 ps (``rebuffer374/A``) against the library's limit of 320 ps. The repairs
after placement therefore see the tree as met, and the timing repair of the tree and routing stages, which sizes
every cell for slack and area, downsized cells of the tree, through which no timed path runs. Between the tree stage
and the final layout of scan-1, ``rebuffer256`` went from BUFx8 to BUFx2 with 22 of its 35 loads, and in the
signed-off tag four drivers of the tree had gone down a size in the same way (``rebuffer217``, ``rebuffer220``,
``rebuffer348`` and ``rebuffer368``). OpenROAD's timer, which the flow's final reports and sign-off use, does
compute the slew on such nets: on the extracted layouts the worst SE pin read 306 ps in the signed-off tag and 311
ps in scan-1. The structure that failed in clock-10 and clock-12 (one INVx1 driving eight SE pins, one of them 121
um away) was not rebuilt here, because the scripts of those runs were not kept, but the same mechanism lets any
later repair leave such a driver unseen.

Fix
---

``flow/scripts/scan_enable.tcl`` runs in the clock tree stage after the stitch and in the routing stage after
design repair on the global routes. It lifts the case analysis of ``scan_en``, runs ``repair_design`` with a
slew margin (20% on placement estimates in the tree stage, 10% on global routes), marks the tree's nets and
repeaters don't-touch and reads the mode's constraints again. The margins are set per level as
``SCAN_ENABLE_SLEW_MARGIN`` in each ``config.mk``. In the tag's tree stage the repair found 20 slew violations
and one capacitance violation, added 18 buffers and resized 4 cells, and the routing stage found nothing more to
do. The tree then held 453 repeaters on 454 nets through timing repair. In the bank the tree stage found 14 slew
violations, added 12 buffers and resized 2 cells, and the tree held 135 repeaters.

Results
-------

Figures are sign-off's where a sign-off run is named, and the flow's final reports otherwise. The hold cells are
counted in ``final.v`` by ``flow/scripts/hold_buffers.py``.

.. list-table::
   :header-rows: 1

   * - Tag figure
     - route-5 (signed off)
     - scan-2
   * - hold cells, all
     - 1,461
     - 235
   * - hold cells on scan paths
     - 1,338
     - 25
   * - hold cells on partition inputs
     - 74
     - 105
   * - hold cells on other functional paths
     - 49
     - 105
   * - setup slack, sign-off
     - +68.7 ps
     - +70.5 ps
   * - hold slack, sign-off (FF)
     - +8.7 ps
     - +10.3 ps
   * - worst slew, sign-off, func at SS
     - 292.1 ps (``g_tag_way[1].u_way.pending_entry[1][10]$_DFFE_PP_/SE``)
     - 246.5 ps (``g_tag_way[1].u_way.pending_entry[0][20]$_DFFE_PP_/SE``)
   * - clock latency, skew
     - 162.7 ps, 14.6 ps
     - 163.2 ps, 14.8 ps
   * - port skew
     - 6.3 ps
     - 6.0 ps
   * - cell area
     - 5,561.5 um2
     - 5,475.8 um2
   * - wire length
     - 239,613 um
     - 250,033 um
   * - power
     - 23.727 mW
     - 23.757 mW
   * - IR drop
     - 0.489%
     - 0.488%

.. list-table::
   :header-rows: 1

   * - Bank figure
     - route-5 (signed off)
     - scan-2
   * - hold cells, all
     - 280
     - 131
   * - hold cells on scan paths
     - 198
     - 78
   * - hold cells on partition inputs
     - 25
     - 21
   * - hold cells on other functional paths
     - 57
     - 32
   * - setup slack, sign-off
     - +14.5 ps
     - +9.5 ps
   * - hold slack, sign-off (FF)
     - +7.1 ps
     - +9.2 ps
   * - worst slew, sign-off, func at SS
     - 224.4 ps (``rebuffer67/A``)
     - 236.5 ps (``read_check_q[15]$_DFF_P_/SE``)
   * - clock latency, skew
     - 165.9 ps, 28.4 ps
     - 166.6 ps, 30.9 ps
   * - cell area
     - 1,864.7 um2
     - 1,857.9 um2
   * - wire length
     - 294,810 um
     - 298,206 um

Of the bank's 78 scan hold cells, 67 sit on hops between two flops of one leaf, 4 on hops between leaves and 7
behind ``scan_in``. Route-5 had 194 between leaves and 4 behind ``scan_in``. In the tag, 12 of the 25 lie between
leaves and 13 behind ``scan_in``. Of the 67, 66 follow an SLVT flop (``SDFHx1_ASAP7_75t_SL``), although only 88 of
the bank's 1,745 scan flops are SLVT. On the final layout at FF, ``output_data_q[94]`` to ``output_data_q[101]``
on ``clknet_leaf_1__02354_`` (whose 53 clock pins lie within 2.9 ps of one another) has 26.8 ps from clock to QN
and meets hold by 22.1 ps through ``hold11080``, which adds 14.6 ps. Without the cell the hop would meet hold by
about 7.5 ps, under the flow's hold margin of 10 ps, so repair added it. A stitch that puts no flop of the same
leaf right after an SLVT flop, or a smaller hold margin on scan inputs, might remove most of them. Neither was
tried.

The tag's wire grew by 10,420 um. Counted from the routed nets of ``final.def``, nets that feed a scan input grew
from 31,608 to 47,602 um (the 24 nets that feed only scan pins or ports hold 2,459 um of it, mostly the wires from
the east edge to chains that lie in the west), the other nets lost 5,607 um, most likely with the hold cells that
went away, and the scan enable's nets stayed at 12,340 and 12,373 um. The walk within a leaf is a nearest-first
walk, which leaves long steps near a leaf's end.

Sign-off
--------

The tag's layout of scan-2 was signed off whole with ``signoff run signoff/llc_tag.toml -j 3 -D build=build
--out build/signoff/tag_scan``. It ended ``SIGNOFF FAIL llc_tag (not signed off): 28 passed; failed: record; not
applicable: frozen, antenna, rebuilt, levels, faults``. Every check but ``record`` passed, ``electrical``,
``slack``, ``clocks``, ``gatesim``, ``drc``, ``lvs``, ``ir``, ``equiv`` and ``mutants`` among them.

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 632 s
   FAIL  record       17 of 18 items passed, 0 s
           fail wire_length_um: 2.5003e+05, recorded as 2.3961e+05 (within 4.79e+03)

The wire length is 4.3% over the figure recorded for route-5, as in clock-12. It follows from the new chains,
which run between leaves and out to the ports on the east edge, and ``runs/signoff.csv`` was not renewed.

The bank's layout of scan-2 was signed off whole with ``signoff run signoff/llc_bank.toml -j 3 -D build=build
--out build/signoff/bank_scan``. It ended ``SIGNOFF PASS llc_bank: 29 passed; not applicable: frozen, antenna,
rebuilt, levels, faults``, ``record`` included (its wire length is within the recorded figure's margin).
``make THREADS=3 scan-shift-llc_bank`` passed (``SCAN PASS``, chains of 436 and 437 flops), and
``make THREADS=3 final-check-llc_bank`` passed 17 of 17 items.

After the scripts' comments were reworded, ``make THREADS=3 llc_tag-final llc_bank-final`` ran the tree and
routing stages of both partitions again. Both wrote the same routed database, so the final stages were not redone,
and the final DEFs and netlists have the same checksums as those signed off above.

``make THREADS=3 scan-shift-llc_tag`` passed on the tag's ``final.v`` of scan-2 (``SCAN PASS``, every chain of
661 or 662 flops with as many inversions), and ``make THREADS=3 final-check-llc_tag`` passed 16 of 16 items,
among them ``chains`` and ``flops_on_chains``.

What failed or was left open
----------------------------

* ``record`` fails on the tag's wire length until ``runs/signoff.csv`` is renewed from an adopted run.
* The timing reports of scan-1 were not kept: the make of scan-2 was started in the same build folder while the
  final timing of scan-1 still ran, and overwrote its layout. Only the tree stage and the extracted scan-enable
  slews of scan-1 are quoted, and the shift-mode report at FF that mixed the two was made again for scan-2.
* The top was not built, and its tree stage was not tried with the restitch. The stitch walks through clock gates
  and skips macros and partitions, but the top's chains that pass through the partitions were not considered.
* The ECO flow on a layout with a don't-touch scan-enable tree was not run.
* CI's placed checks see the placement's chains, which the tree stage then replaces, so CI does not judge the
  chains of the final layout. ``final-check`` does.

The top
-------

Run main-1 (``make THREADS=4 llc_slice-final`` at ec91c66, on the partitions of the same run) stitched the top's
9,349 scan flops on 244 clock leaves into its 12 chains of 779 and 780 flops, with 241 hops between leaves, and
removed 331 repeaters of the placement's chains. The routing stage then stopped on the global routes:

.. code-block:: text

   route: global routes give setup 117.0 ps, hold -109.0 ps
   u_axi.access_read_address[8]$_DFF_P_/SE (SDFHx1_ASAP7_75t_R)  443.22  334.24 -108.97 (VIOLATED)

Unlike the partitions' constraints, which hold ``scan_en`` by case analysis in the flow, the top's time it, so that
its paths get hold repair. The AXI4-Lite slave's registers are clocked by ``clk_axi`` about 130 ps after the
registers on ``clk``, and with every net of the tree held, repair could not pad the paths to their SE pins. At the
top only the tree's repeaters are now held (``SCAN_ENABLE_HOLD=cells``). Run main-2 (95378db) routed the top with
setup +119.6 ps and hold +10.0 ps in the flow's final reports and 5,483 hold cells, 33 of them on scan paths
(6,992 and 3,140 in the signed-off top-route-5). One router violation was left at a pin of the tag partition.

