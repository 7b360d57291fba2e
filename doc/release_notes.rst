Release notes
=============

Changes after release 1.2
-------------------------

These changes are on the main line and are not yet a release. They mend two faults in the RTL and rebuild and sign
off the three tops. The partitions are those of release 1.2.

* The AXI4-Lite slave no longer hangs after a core reset alone. Its ready flop alone samples the core reset, and
  ``busy`` follows the handshake, so a core reset that falls at any point of a ``clk_axi`` cycle either lets an
  access be taken and answered or leaves it waiting with the slave free. A read takes its zero for the core reset
  from one flop for the whole word. This is in every revision (*Interface of the LLC slice*, "Clocks and resets").
* Change b holds a bank that is in its last busy cycle too, so that a fill that has lost eight cycles running is
  written in the ninth even where the bank granted in the seventh has another hit ready (*ECO revision*,
  "Change b"). This is in revisions ECO and C.
* The top's ``axi`` spare cluster and a new ``relay`` cluster stand at fixed points of the north band, so that a net
  that revision C carries from the east end finds a spare buffer every 300 um at most. The top now has 510 spares
  and 115 tie cells.
* The top's route stage repairs hold to 25 ps on the global routes, against 15 ps before.
* The constraints no longer claim that sign-off times ``scan_en`` in scan shift. No signed-off mode times a change
  of ``scan_en``, and *Integration notes* says so.
* *Interface of the LLC slice* corrects or completes seven statements on ECC correction, the request rate, data
  counts, fill entries, fill beats, error injection and address bits 1:0.

Run mend-1 built the three tops at commit ed634cb and signed them off: SIGNOFF PASS on ``llc_slice`` (setup
+91.4 ps, hold +15.5 ps) and ``llc_slice_eco`` (+74.1 ps and +14.1 ps, 127 cells added, 6 removed), and SIGNOFF
OPEN on ``llc_slice_metal`` (+52.3 ps and +14.0 ps), whose 67 rerouted nets are over its goal of 50. The top's
wider hold repair padded it to 6,491 hold cells and 35,709 placed cells. No release run was made of these layouts.

Release 1.2
-----------

Release 1.2 (commit 9c7b941) delivers three revisions: the base revision with spare cells in every level, the ECO
revision made again on it, and revision C, which adds change c to the ECO revision as a metal-only change on its
routed top. Its release run, rel-12, built every level of every revision from a clean checkout and gave SIGNOFF
PASS with the release bars on all six configurations, with every own script passing, the ECO goals met and revision
C's frozen table and goals met. ``make handoff`` in the same build folder wrote the views of all three revisions.
The RTL, the port budgets, the outlines and the pins of the base and ECO revisions are those of release 1.1.

What changed
~~~~~~~~~~~~

* Spare cells in every level, in clusters at the registers where late changes fall: 192 in each bank, 476 in the
  tag partition and 493 at the top, with 42, 106 and 111 tie cells (*Floorplan*, "Spare cells"). Their inputs are
  tied low, their outputs are open, and they are kept through every repair. Spare flops are clock sinks and scan
  flops from the start, so a change that uses one needs no edit of the clock tree or the chains.
* Revision C: change c (the error log keeps the first line read with an uncorrectable word, and VALID is
  write-1-to-clear) is specified, patched and tested on its own revision, and built by ``make metal`` from the ECO
  revision's routed top on 20 spares and 49 rerouted nets, with M8, M9, V0 and V7 to V9 as they were and no cell
  added, removed, moved or resized. ``signoff/llc_slice_metal.toml`` freezes the base layers.
* The ECO stage keeps the base net on every load that reaches no changed endpoint; the first ECO top on the spares
  had failed equivalence on a register that its patch rewired in error.
* ``make xtalk`` bounds the delay that coupling can add on every final layout and the flat design, and lists the
  paths that would fail. Held repeaters on the bank's long wires can be turned on (``LLC_BANK_LONG_WIRES=1``) and
  take the bank's bound from -39.2 to -31.0 ps, but they are off in this release.
* Every RTL run of the slice testbench checks the longest run of lost cycles of a fill (at most seven).
* ``make signoff`` and ``make handoff`` check the tools that they need before they build anything, and CI installs
  the picture tool.

Figures
~~~~~~~

Setup at SS: bank +11.9 ps, tag +72.0 ps, top +43.7 ps; tag ECO +71.4 ps, ECO top +40.5 ps; revision C +40.7 ps.
Hold at FF: +9.1, +10.0 and +6.4 ps; +10.0 and +6.4 ps; +5.9 ps. Flat across the three levels: setup +49.5 ps, hold +9.8 ps.The full table is in the
run record of release 1.2.

Known limitations
~~~~~~~~~~~~~~~~~

* The bound on crosstalk fails on 13 of its 28 runs, in the bank's bus feedthroughs (-39.2 ps), at every top
  (-48.3 to -81.5 ps) and in the flat design (-178.6 ps), and by 0.6 to 8.1 ps of hold at the tops. No layout was
  changed for it.
* The top's setup margin is +43.7 ps and the ECO top's +40.5 ps, against +128.2 and +83.5 ps in release 1.1: the
  top's worst path is an input on whose trunk the route stage's hold repair put a delay cell, the ECO top's is
  change b's logic.
* Sign-off's DRC deck has checked 170 of the bank's 182 windows and 143 of the tag partition's 154 in their draws,
  and the flow's own deck 9 and 8 more that no draw reaches; 3 windows with logic in each are still to be drawn.
  The top's draws cover 260 of its 1,296 windows.
* The SRAMs have typical-only timing views, so every figure on a path through an SRAM is an estimate, and so are
  the power and the drop.
* The core reset alone, in the 150 ps between its arrivals at two of the AXI4-Lite slave's flops, can leave the
  slave busy with no ready. The hazard is in the frozen base RTL. It is mended after the release.
* Found after the release: in revisions ECO and C a fill can lose its ninth cycle, and every later one, where hits
  alternate between two banks and the bank granted in the seventh lost cycle has another hit ready. It is mended
  after the release.
* The lost-cycle bound of seven is measured at the slice's ports, not derived, and sign-off's own bench runs leave
  the checker out.

Release 1.1
-----------

Release 1.1 (commit c5cf177) delivers the same two revisions and views as release 1.0, built by the closed flow.
Its release run, clean-4, built every level of both revisions from a clean checkout and gave SIGNOFF PASS with the
release bars on all five configurations, with every own script passing; ``make handoff`` in the same build folder
wrote the views of both revisions. The RTL, the port budgets, the outlines, the pins and the ECO patches are those
of release 1.0; the constraints gained only a hold margin on the AXI4-Lite inputs that applies in the flow, not in
sign-off's modes.

What changed
~~~~~~~~~~~~

* Scan chains are stitched by clock leaf after the tree at every level, and the scan-enable and test-mode trees
  are built and held, so that shift paths no longer need hold padding: the top's hold cells fell from 6,992 to
  1,249 (about two delay cells on each mesh input bit, as the specification's clock tree budget of the top derives)
  and the tag partition's from 1,461 to 235.
* The top's design repair on the global routes no longer adds buffers against crosstalk (3 repair buffers where
  there were about 4,900), and constant inputs get a tie cell each: the top has 31,295 instances in place of 41,679.
* The placed top meets its AXI4-Lite budgets on either kind of partition view, by setup repair at placement.
* The partitions' abstracts carry their edge band exactly, and the top keeps its vias out of a 0.5 um band along
  each partition edge, which removed a router violation at the tag's pins and via-spacing markers in the merged GDS.
* The ECO top adds 122 cells on the new base (177 in release 1.0); the tag ECO adds 68 (65 in release 1.0).

Figures
~~~~~~~

Setup at SS: bank +9.5 ps, tag +70.5 ps, top +128.2 ps; tag ECO +62.8 ps, ECO top +83.5 ps. Hold: +9.2, +10.3 and
+5.9 ps; +10.3 and +5.3 ps. Flat across the three levels: setup +41.7 ps, hold +10.0 ps. The full table is in the
run record of release 1.1.

Known limitations
~~~~~~~~~~~~~~~~~

* The SRAMs have typical-only timing views, so every figure on a path through an SRAM is an estimate, and so are
  the power and the drop.
* The top's hold margin at FF at sign-off is 5.9 ps (5.3 ps in the ECO top), on the return bus from bank 0, as the
  bank's timing model gives it; flat timing reads no path from a partition into the top under 10.9 ps.
* Sign-off's DRC deck runs on 260 of the top's 1,296 windows a run. Three draws (the default and seeds 2 and 3)
  covered 457 of the die's 1,296 windows, counted on the deck's own window grid, with no judged marker. The
  figures first given here (422 on the base top, 421 on the ECO top) came from a binning that was not the deck's.
* The east end meets its budgets by setup repair at placement, not by a placement region, which crowded bank 3's
  corner when tried.
* The flow holds the AXI4-Lite inputs 15 ps harder than sign-off, because its estimates read the clock branch
  behind the divider's gate faster than sign-off's extraction; this is a margin, not a cure.
* Crosstalk is analysed at no level.
* Change b never acts from the slice's ports in the slice testbench, as in release 1.0; the scheduler's own
  testbench shows the ninth-cycle rule.

Release 1.0
-----------

Release 1.0 delivers the LLC slice in two revisions, each as GDS, LEF abstract, Liberty models at SS, TT and FF,
netlist, parasitics and the SDC of each mode for every level, written by ``make handoff`` (see *Integration
notes*). The README names the commit and the sign-off run behind the release. Its release run (release-1, on
commit 3ae3f69) passed every level of both revisions but one recorded figure of the ECO top, which came from an
incomplete build folder. With that figure renewed, the ECO top's release run in the same folder (release-2) passed
too.

Base revision
~~~~~~~~~~~~~

The base revision is the design as frozen with the RTL: the tag partition ``llc_tag``, four copies of the data
bank ``llc_bank`` and the top ``llc_slice``, for 800 MHz at SS. Every level passes sign-off with the die-area
goals, and the project's own scripts (scan shift through all 40 chains, flat timing across the levels, the final
layout checks and the supply check) pass on the final layouts.

ECO revision
~~~~~~~~~~~~

The ECO revision adds two functional changes after freeze, each as an ECO on the base routed layout of one level
(see *ECO revision*). The banks are those of the base revision.

.. list-table::
   :header-rows: 1

   * - Change
     - Level
     - Seen at the ports
     - Cells added, resized, moved
   * - a: a prefetch that allocates a sector enters it at reuse count zero, not one
     - ``llc_tag``
     - an untouched prefetched sector is chosen as victim where a demand-filled sector at count one would not be
     - 65, 0, 0
   * - b: a fill that lost bank arbitration to hits eight cycles running wins the ninth
     - ``llc_slice``
     - a fill facing back-to-back hits to other banks is written in the ninth cycle at the latest
     - 177, 0, 0

Change b is made by holding the other free banks for one cycle after a fill's eighth lost cycle, so the request
select, the round robin and the grant keep their base form. The new 12 flops sit on existing clock leaves and in
scan chain 0, which grows to 792 flops.

Known limitations
~~~~~~~~~~~~~~~~~

* The SRAMs have typical-only timing views, so every figure on a path through an SRAM is an estimate, and so are
  the power and the drop.
* Sign-off's DRC deck runs on 260 of the top's 1,296 windows a run. Three draws (the default and seeds 2 and 3)
  covered 420 of the die's 1,296 grid cells on the base top, with no judged marker.
* The top keeps 6,992 hold buffers and about 4,900 route-stage repair buffers, and on the placed partitions'
  views its AXI4-Lite read-data registers miss their output budget. The stitch by clock leaf that removes most
  scan hold buffers is recorded but not in the release (``runs/scan_by_leaf.rst``).
* Change b never acts from the slice's ports in the slice testbench, because the hits that the ports can supply
  leave a cycle with no hit ready within a few lost cycles. The scheduler's own testbench shows the ninth-cycle
  rule, and ``make eco-cross`` runs it.
