Floorplan
=========

The slice is a strip between the core's L2 on the north edge and the mirrored neighbour tile on the south edge.
The tag partition and the hub of the top share the west end, the four banks follow in a row, and the east end
holds the AXI4-Lite slave, the registers, the divider and the test pins. A band along the north edge carries the
clock trunk, the resets, the scan chains and the configuration and status wires. Requests enter the hub on the
west edge, go up into the tag partition, come back to the scheduler in the hub and run east along the write bus.
Read data run back west on the return bus to the hub and leave on the west edge. Neither long edge has a signal
pin.

The top's scripts are ``flow/llc_slice/floorplan.tcl`` (outline, partitions, rows and taps), ``pins.tcl`` and
``pdn.tcl``. Their settings are in ``flow/llc_slice/config.mk``. Every position follows from the partitions'
measured outlines, which the floorplan reads from their views, so you do not edit a coordinate when a partition
changes size.

Strip and regions
-----------------

All coordinates are in um from the south-west corner. The plan's figures were set before the first synthesis.
The measured ones come from the floorplan of the top (``make llc_slice-floorplan``) on the views of the first
placed partitions with 40 PST fill entries, whose outlines the partition flow sizes at 46% (bank) and 44% (tag)
utilization.

.. list-table::
   :header-rows: 1

   * - Region
     - Plan
     - Measured
     - Content
   * - tag partition
     - x 0-158, y 72-140
     - x 0-217.728, y 69.12-138.24
     - tag partition, R0, no die pins in front of it
   * - hub (top)
     - x 0-160, y 0-70
     - x 0-218.096, y 0-67.12
     - port registers, write-data pool, fill buffers, scheduler, bus drivers facing bank 0
   * - bank *k* (k = 0 to 3)
     - x 170 + 157 *k*, 147 x 140
     - x 228.096 + 139.968 *k*, 129.6 x 138.24
     - bank partition, R0, SRAM row along the north, buses in the south half
   * - east end (top)
     - x 798-818
     - x 787.968-808.704
     - AXI4-Lite slave, registers, divider, test pins
   * - north band (top)
     - y 140-150
     - y 138.24-151.2
     - clock trunk, resets, scan, configuration and status

The die is 808.704 x 151.2 um (5.3:1), as the floorplan of run top-route-2 measured it with 32 PST entries. Its width is the sum along the strip:

.. math::

   W = W_\mathrm{tag} + c_0 + 4 W_\mathrm{bank} + 4 c + W_\mathrm{east}
     = 217.728 + 10.368 + 4 \times 129.6 + 4 \times 10.368 + 20.736 = 808.704

where the channels *c* are the plan's 10 um rounded up to the placement lattice, and the east end keeps the plan's
20 um on the same lattice. The height is the bank height plus the 10 um band, rounded up on the lattice. The tag
partition's top edge is level with the banks', so the band runs straight over both. The hub is what is left under
the tag partition, less the 2 um keep-out: 67.12 um, which the west-edge pins need (see below).

Placement lattice
~~~~~~~~~~~~~~~~~

Every partition lies on a lattice of 1.728 um in x and 4.32 um in y. 1.728 um is the least common multiple of the
site width (0.054) and the vertical track pitches (M1, M3 0.036; M5 0.048; M7 0.064), and 4.32 um that of the row
pattern (0.27) and the horizontal pitches (M2 0.036, M4 0.048, M6 0.064). Since the partitions' own tracks start
at their origin with the same offsets, a partition on the lattice has every pin on a track of the top.

Channels and keep-outs
~~~~~~~~~~~~~~~~~~~~~~

The four channels (tag to bank 0 above the hub, bank to bank, and bank 3 to the east end) are each 10.368 um, within
the limit of 12 um. They hold no cells: the top's rows stop a whole channel short of a partition's side, and 2 um
short of its north and south edges. A row piece under 14 um is removed, because it would get no tap. So the buses
cross each channel on M2 to M7 without cells in their way, and the hub ends 10.368 um short of bank 0, where the
bus drivers face it.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Span (y, um)
     - Ports, in order from north to south
     - Layers
   * - west, hub
     - 1.0 to 66.12
     - ``mesh_req_*``, ``mesh_miss_*``, ``mesh_evict_*``, ``mesh_fill_*``, ``mesh_wdat_*``, ``mesh_rdat_*`` (1,062)
     - M4 and M6
   * - west, band
     - 140.24 to 149.2
     - ``clk``, ``rst_n``
     - M4 and M6
   * - east, upper
     - 98.24 to 149.2
     - ``scan_out``, ``scan_in``, ``scan_en``, ``test_mode``, ``div_phase``, ``rst_axi_n`` (84)
     - M4 and M6
   * - east, lower
     - 2.0 to 96.24
     - ``axi_aw*``, ``axi_w*``, ``axi_b*``, ``axi_ar*``, ``axi_r*`` (106)
     - M4 and M6
   * - north, south
     - none
     - none
     -

The mesh channels are ordered from the tag partition down to the bus drivers: the request next to the tag
partition, which it feeds, and the read data at the bottom, next to the return register. Within a span the pins
alternate between M4 and M6 in proportion to the track counts (4 to 3), each on a track of its layer with at least
one free track beside it. In the hub's 65.12 um the west edge has 1,356 M4 and 1,017 M6 tracks. The 607 pins on M4
and 455 on M6 take 45% of each. The plan's 42% was worked out over 70 um.

Partition pins
~~~~~~~~~~~~~~

The top reaches a partition only from its own regions, so the partitions keep these rules, which the floorplan
check holds them to:

.. list-table::
   :header-rows: 1

   * - Partition
     - Ports
     - Edges
   * - bank
     - ``wbus_in_*``, ``rbus_out_*``
     - west, south half, each level with its east twin on the same layer
   * - bank
     - ``wbus_out_*``, ``rbus_in_*``
     - east, south half
   * - bank
     - ``clk``
     - north
   * - bank
     - every other port
     - north, east or west (the south edge is the strip's outline)
   * - tag
     - ``clk``
     - north
   * - tag
     - every other port
     - north or south (the west edge is the strip's outline, and the east edge faces a channel without cells)

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Layer
     - Shape
     - Where
   * - M1, M2
     - rails on the rows, 0.018 um
     - top's regions
   * - M5
     - straps 0.12 um, pairs every 5.4 um
     - top's regions
   * - M6
     - straps 0.288 um, pairs every 5.4 um
     - top's regions; in the partitions their own straps are their supply pins
   * - M7
     - straps 0.544 um, a VDD and a VSS every 5.12 um
     - the whole die, over the partitions too

The M7 pitch is 80 tracks, and VSS lies half a pitch from VDD, so every partition M6 strap meets straps of both
nets every 2.56 um. The M6 to M7 vias over the partitions and in the top use a cut pitch of 0.078 um, since the
default array breaks the V6 spacing rule. M7 is also the top's only layer over a partition, and the straps take
0.544 of every 2.56 um of it. At a pitch of 10.24 um the sign-off's drop analysis of the top gave 1.47% on VDD and
1.52% on VSS, at u_bank1 and u_bank3, over the top's share of 1.2% (``runs/top_signoff.rst``). The partitions draw
their power through the M6 to M7 vias, and the halved pitch doubles those vias and halves the M7 resistance
between them and the feed points.

.. image:: images/llc_slice_grid.png
   :width: 100%

The picture shows 60 x 40 um of the signed-off layout of run mend-1 at the north end of the channel between
``u_bank0`` and ``u_bank1`` (``make llc_slice-grid-picture``). The top's M7 straps cross the banks' own M6 straps,
and the M6 to M7 vias at the crossings of each net, drawn in yellow, are the partitions' feed points.

Supply points
~~~~~~~~~~~~~

The chip grid above the slice is taken as M8 straps running east to west, a VDD and a VSS strap every 30 um, VDD
at y = 7.5 + 30 *k* and VSS at y = 22.5 + 30 *k* um. Each crossing with a top M7 strap of the same net is a feed
point. With 157 VDD and 158 VSS straps on M7 and 5 M8 straps of each net over the 151.2 um height, that gives 785
and 790 feed points, each feeding about 5.12 x 30 um. ``signoff/llc_slice.supply.toml`` lists them for the drop
analysis. ``make llc_slice-supply`` writes it from the top's grid, and ``make supply-check`` fails when it no longer
matches the grid. The limit of the static drop at the top is 1.2% of the supply, since 0.8% is spent inside each
partition.

A partition is fed in the same way one level down, at the M6 to M7 vias where the top's M7 straps cross its own M6
straps. ``make partition-supply`` reads these vias from the top's grid, moves them into each instance's own
coordinates and writes ``signoff/llc_bank.supply.toml`` and ``signoff/llc_tag.supply.toml``, which the partitions'
sign-off configurations include. ``make supply-check`` fails when either file no longer matches the grid. The tag
partition gets 546 VDD and 559 VSS points. The banks repeat every 139.968 um, which is not a multiple of the M7
pitch, so each bank instance meets the M7 straps at its own offset and gets 325 or 338 points a net. The drop was
computed with the points of every instance (runs supply-8 to supply-12). It is highest on VDD in u_bank0 and
u_bank3, 0.551%, at the meta SRAM by the east edge, and on VSS in u_bank1, 0.611%. The bank's file therefore takes
its VDD points from u_bank0 and its VSS points from u_bank1. The tag partition's drop is 0.489% on VDD and 0.472%
on VSS. ``runs/partition_supply.rst`` has every figure.

Scan chains
-----------

The top has 40 chains, with their ports on the east edge. Chains 0 to 11 are the top's own flops, stitched by the
flow after placement. Chains 12 to 23 run through the tag partition and chains 24 to 39 through banks 0 to 3, four
each, entering and leaving at the partitions' own scan ports. The reset synchronizers stay off the chains. The
limit is 1,000 flops a chain.

Spare cells
-----------

Every level carries spare cells in its base revision, so that a fix found after the base layers are made can be
done in metal alone. They were added after netlist freeze, with the RTL unchanged, so the base layouts of every
level were built and signed off again with them (release 1.2), and the ECO revision was made again on those
layouts. They sit in clusters beside the logic where late changes fall, about 1.5% of each level's cells. The
registers block is placed in the hub, next to the event sources that it counts, and the AXI4-Lite slave's flops
along the north band, so the top's AXI4-Lite registers and slave get five clusters: one in the hub at the
registers block, one at the slave's read data above the hub, two along the band and one at the slave's handshake
and address flops at the east end:

.. list-table::
   :header-rows: 1

   * - Level
     - Cluster
     - Groups
     - Placed at the median of the registers, or at a given x
   * - ``llc_bank``
     - ``command``
     - 6
     - ``u_command.*``, the command pipeline
   * - ``llc_bank``
     - ``merge``
     - 6
     - ``input_be_q``, ``poison_q``, ``read_check_q``, around the ECC merge of a partial write
   * - ``llc_tag``
     - ``count``
     - 10
     - ``u_reuse.*``, the reuse counters
   * - ``llc_tag``
     - ``victim``
     - 9
     - ``s2_*`` and ``s3_evict_*``, the victim choice between the second and third stage
   * - ``llc_tag``
     - ``pst``
     - 9
     - ``u_pst.*``, the prefetch stream table
   * - ``llc_slice``
     - ``registers``
     - 8
     - ``u_registers.*``, the registers block, which sits in the hub beside bank 0
   * - ``llc_slice``
     - ``axi``
     - 4
     - ``u_axi.access_write_data*``, the slave's write data, on ``clk_axi``, at their height in the north band and
       at x = 420 um
   * - ``llc_slice``
     - ``band``
     - 3
     - ``u_axi.read_data*``, the slave's read data, on ``clk_axi``, which lands at the hub's top edge
   * - ``llc_slice``
     - ``relay``
     - 1
     - the same registers, at x = 620 um
   * - ``llc_slice``
     - ``scheduler``
     - 7
     - ``u_scheduler.*``
   * - ``llc_slice``
     - ``hub``
     - 5
     - ``u_request.*``, ``u_miss.*`` and ``u_return.*``, the hub's port registers and return path
   * - ``llc_slice``
     - ``address``
     - 2
     - the slave's handshake flops (``u_axi.*_seen``, ``busy``, ``prefer_read``, ``write_ready``, ``axi_bvalid``,
       ``axi_rvalid``, ``axi_arready``) and access addresses, on ``clk_axi``, at the east end

.. image:: images/llc_slice_spares.png
   :width: 100%

The picture shows the top west of x = 700 um, from run mend-1 (``make llc_slice-spare-picture``, which writes it
to ``build/llc_slice/images/spares.png``): the tag partition and the banks in blue, the hub's cells in grey, and
each cluster of spares in its own colour.

The slave's flops are spread along the north band: its read data at the west end, its write data in the middle,
and its handshake flops and access addresses from the middle to the east end. A signal from the east end to the
registers block runs about 600 um, along the band and down into the hub, and one spare buffer drives at most 300 um
of it within the slew limit at SS. The ``address`` cluster starts such a signal where a register decode reads the
address bits, and the ``relay`` and ``axi`` clusters, at x = 620 and 420 um, repeat it so that no stop is more than
300 um from the next. Without the ``address`` cluster, the spares that read those bits sat 330 um from their flops,
and broke the slew limit in revision C. With the ``axi`` cluster at the median of all the slave's flops, as it was
in release 1.2, a later layout put it 160 um from the read data, and the one hop of about 400 um from the east end
read 455 ps of slew (limit 320 ps).

A group is the smallest set from which a small change can be built. Its mix follows what the levels' netlists are
made of: complex AND-OR gates, inverters and buffers are most of the logic, a tenth of the bank's cells are the ECC
code's XOR gates, and flops are 14% of the bank's cells, a quarter of the tag partition's and a third of the
top's. A group holds two NAND2x1, two NOR2x1 and two INVx2, one each of AOI21x1, OAI21x1, AOI22x1, BUFx2, BUFx4,
TIEHIx1 and TIELOx1, and in the tag partition and the top one OAI22x1, one XOR2x1 and two SDFHx1. The bank's group
has two XOR2x1 and one SDFHx1, and no OAI22x1. All are regular-Vt cells, so they leak least and leave the SLVT
share alone. A gate that the nearest cluster lacks is built from NAND2 and INV, or taken from the next cluster.

The cells are added by ``flow/scripts/spares.tcl`` after global placement, from the settings ``SPARE_CLUSTERS``
and ``SPARE_MIX`` in ``flow/LEVEL/config.mk``. The script finds each cluster's registers by name, lays its groups
out in rows around their median position or the given x, and locks them while incremental placement runs, so legalization only
moves them to the nearest free sites. ``flow/scripts/spare_ties.tcl`` then ties every data input low, eight
inputs to a TIELOx1, and marks the spares, the ties and the tie nets dont_touch, so that no repair step removes,
resizes or buffers them. Outputs stay open. The spares are named ``spare_CLUSTER_N``, their ties
``tie_spare_CLUSTER_N`` and the tie nets ``tie_spare_CLUSTER_N_low``.

Spare flops are clock sinks and scan flops from the start. Their clock pin is on the net that clocks most of
their cluster's registers before the tree is built (``clk_axi`` for the slave's cluster, ``clk`` or its gated
branch for the others), so the tree drives them like the registers that they serve, and the scan stitch takes them
into the chains by location. A change that uses one then needs no edit of the clock tree or the chains, only its
data pin and output, and the tree of a metal change stays frozen. The cost is small: 12 flops in each bank, 56 in
the tag partition and 52 in the top add under 1% of each level's clock sinks, and a chain grows by a few flops
(every chain stays under 1,000). The flops are dont_touch like the gates, except while the clock tree stage
builds the tree and stitches the chains again, because the tree builder stops on a flop that repair may not touch.

The final-layout check (``make final-check``) counts each cluster's spares by master against its groups and mix,
and fails when a data input is not on a tie cell or an output reaches anything but the scan chains. A layout made
by a metal change names the spares that it uses, and each of those must drive a load and have no open input. The
check also fails on an instance that has a net's name, which a Verilog netlist cannot hold.

Checks
------

``scripts/check_floorplan.tcl`` holds each placed level to these rules, and to the flow settings in
``flow/LEVEL/config.mk`` and the level's scripts:

* utilization of cells and macros over the core, from 1 point below to 8 points above the target (46% bank, 44%
  tag), because taps, port buffers and repair come after the outline is sized,
* the settings ``CORE_UTILIZATION`` and ``LEVEL_SCAN_CHAINS``, and the top layer of every ``set_routing_layers``
  (M6 in the partitions, M7 at the top), and no pin or wire above it,
* macros inside the die, apart, never turned by 90 degrees, with 2 um of room in front of their pins, and no row
  within 2 um of them,
* pin sides and spans as in the tables above, and bus pins level with their twins,
* at the top, the partitions in R0, channels at most 12 um wide and free of rows, and nothing above M6 in a
  partition's view,
* every chain traced from ``scan_in[k]`` to ``scan_out[k]`` through repeaters and partitions, under 1,000 flops, and
  every flop but the synchronizers on a chain,
* each cluster's spare cells by master, every spare data input tied, and no spare output used but those of a
  metal change, and no instance named as a net.

You run it with ``make floorplan-check-LEVEL``. Each item prints PASS or FAIL, or OPEN where signoff/pending lists
it. ``make floorplan-check-fails`` runs it on ``tests/cases/floorplan_bad``, a floorplan whose faults fail seventeen
items, and fails unless every one of them is reported.
