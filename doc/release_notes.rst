Release notes
=============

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
