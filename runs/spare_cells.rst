Spare cells in the base layouts
===============================

Runs spare-1 to spare-5 put spare cells into the base revision of every level (*Floorplan*, "Spare cells") and
closed the three levels again, and spare-eco-1 made the ECO revision again on them with ``make eco``. Every run
is the flow from placement on, in the build folder of the working tree, with the RTL and floorplans unchanged.
The figures are the flow's final timing, which equals sign-off's (``runs/flow_vs_signoff.rst``); sign-off itself
ran afterwards (run so-spares-1).

Runs
----

spare-1 (bank, tag). 192 spares in the bank and 476 in the tag partition, dont_touch on the gates only. The bank's
placement read -19.7 ps of setup against -3.0 ps without spares, and ended at +7.9 ps setup and +8.2 ps hold at
FF. The final-layout check found one spare flop of the merge cluster resized to SDFHx2 by repair (95 of 96). The
clock tree stage then kept spare flops from repair once the tree was built. A second route-stage hold margin for the
bank (14 ps against 10) was tried for the byte-enable inputs, whose hold fell 4 to 7 ps from the global routes to
the extracted layout: it gave +6.7 ps for 188 more cells and was dropped.

spare-top-1 (top). Clusters ``axi`` (on ``u_registers.*`` and ``u_axi.*``), ``scheduler`` and ``hub``, all three
of which landed in the hub, since the registers block sits there. Setup +86.7 ps, hold +1.0 ps at FF, on
``mesh_fill_data[117]`` into ``u_fill.beat_data[117]``: the global routes had read 10.2 ps on the same paths.

spare-top-2 (top). The registers block got its own cluster in the hub, the slave's cluster follows its handshake
flops, and the route stage repairs hold to 15 ps. Setup +83.1 ps, hold +9.3 ps, but the final-layout check found
no spare buffer: the top's sweep of unloaded buffers before tie repair had removed all 52. spare-top-3, with the
sweep leaving spares alone, gave +97.7 ps and +6.3 ps.

spare-4 (all). The review of the plan (*Design review*, "Spare cells and revision C") found that a tie cell and its
net shared a name, which made every final netlist unreadable to sign-off, and that the slave's spare flops were on
``clk``. The tie nets were renamed, each cluster's flops took its registers' clock, and every level was rebuilt:
bank +22.6/+8.5 ps, tag +95.1/+10.9 ps, top +130.3/+7.9 ps. The top's setup repair at placement had upsized one of
the slave cluster's spare flops (67 of 68), whose scan output crosses from ``clk_axi`` to ``clk``.

spare-5 (all, commit ada2fcf). Spare flops are dont_touch from the tie step on, except while the tree is built and
the chains stitched again. Every level passes the final-layout check with all its spares.

spare-eco-1. ``make eco`` on spare-5's layouts.

Figures
-------

Setup at SS and hold at FF, mode ``func``, with release 1.1 (run clean-4) beside them.

.. list-table::
   :header-rows: 1

   * - Level
     - Release 1.1
     - spare-5 and spare-eco-1
     - Spares
     - Instances
   * - ``llc_bank``
     - +9.5 / +9.2 ps
     - +14.5 / +9.0 ps
     - 192, with 42 ties
     - 15,806
   * - ``llc_tag``
     - +70.5 / +10.3 ps
     - +65.7 / +10.7 ps
     - 476, with 106 ties
     - 34,052
   * - ``llc_slice``
     - +128.2 / +5.9 ps
     - +100.1 / +7.1 ps
     - 442, with 98 ties
     - 32,275
   * - ``llc_tag`` ECO
     - +62.8 / +10.3 ps, 68 cells added
     - +55.6 / +10.9 ps, 103 added, 9 removed, 0 resized or moved
     -
     - 34,146
   * - ``llc_slice`` ECO
     - +83.5 / +5.3 ps, 122 cells added
     - +21.7 / +10.3 ps, 100 added, 4 removed, 0 resized or moved
     -
     - 32,371

Hold improves at the top and in the tag partition and loses 0.2 ps in the bank. Setup gains in the bank and loses
4.8 ps in the tag partition, 28.1 ps at the top and 61.8 ps on the ECO top, all against the flow's aim of 10 ps and
the specification's 0:

* The top's worst path is still the command bus from ``u_scheduler.cmd_buf[0]`` to bank 3, 600 um east. The
  scheduler's cluster sits at the median of its registers (128, 60 um), among the logic that drives the bus.
* The ECO top's worst path ends at ``u_scheduler.cmd_flip_b[7]``, which spare-5 placed in the north band at (214,
  141 um), 76 um above its driver, an AND3x1 that the ECO's incremental routes leave with a 296 ps edge (168 ps of
  delay). In release 1.1 that flop sat at (216, 52 um). Placement, not the spares themselves, moved it, and it was
  not pinned down further.

The top carries 1,661 delay cells, against 1,322 in release 1.1, from the route stage's hold margin of 15 ps.

Not done
--------

The bank's byte-enable inputs and the top's mesh inputs lose 4 to 9 ps of hold between the global routes and the
extracted layout. The route stage's margin covers it at the top; the cause (the port budgets' reference register
and the clock wires' estimate) was not followed further. The ECO top's setup loss is explained by one flop's place
and was not repaired.
