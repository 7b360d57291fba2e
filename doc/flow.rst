Implementation flow
===================

The slice is built bottom up. Each partition, ``llc_bank`` and ``llc_tag``, is synthesized, floorplanned, gridded
and placed on its own, and then gives the top an abstract and a timing model per corner. The top ``llc_slice`` is
synthesized with the partitions as black boxes and is laid out on those views. Every level goes through the same
stages, driven by one ``Makefile``, and each stage starts from the database that the stage before it saved. The
tools that run each stage and their versions are listed in ``tools/README.rst``.

Running the flow
----------------

``make`` rebuilds every level from the committed files. You can also build one level or one stage:

.. list-table::
   :header-rows: 1

   * - Command
     - Result
   * - ``make``
     - the partitions through the final stage and the top through placement, with the partition views
   * - ``make llc_bank-place``
     - one level through one stage (``synth``, ``floorplan``, ``grid``, ``place``, ``views``, and for a partition
       ``cts``, ``route`` and ``final``)
   * - ``make place``
     - one stage at every level
   * - ``make llc_tag-picture``
     - a picture of the placed level (OpenROAD draws it, and pngquant from Debian's package of that name cuts it
       to eight colours)
   * - ``make llc_tag-routed-picture``
     - a picture of the routed partition with every layer
   * - ``make llc_slice-routed-picture``
     - a picture of the routed top as a labelled strip, without wires. The partitions are filled in blue, with the
       outlines of their SRAMs at the places read from each partition's own routed layout, and the top's cells are
       coloured by region (hub, north band and east end). It also makes the detail of the top's supply grid, which
       ``make llc_slice-grid-picture`` draws alone.
   * - ``make llc_slice-final``
     - the top through the clock tree, routing and the final stage on the routed partitions' views
   * - ``make VIEW_STAGE=place llc_slice``
     - the top on the views of the placed partitions, as CI builds it
   * - ``make model``
     - the protocol models (``models/run.sh``)
   * - ``make llc_bank-clean``
     - removes the level's results

Each run uses ``THREADS`` threads (4 by default), so ``make -j2 THREADS=4 llc_bank llc_tag`` runs both partitions
side by side on eight threads. ``BUILD`` moves the results from ``build/`` to another folder, which keeps your own
experiments apart from the team's results. Each step prints one line as it starts and writes its log to
``logs/``; a failing step prints the end of its log.

A stage is redone only when its inputs change in content. Before it runs, make hashes the stage's input files (the
previous stage's database, its scripts, the constraints) together with its settings and the tool version into
``STAGE.stamp``. The stamp is rewritten only when that hash changes, so a touched file with the same content
does not rerun the flow, and an edited comment in a stage script reruns that stage and the ones after it.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Script
     - Work
     - Result
   * - synth
     - ``tools/synth.tcl``
     - synthesis at the slow corner in LVT, RVT and SLVT, registers kept as written and in their true polarity
     - ``synth.v``
   * - floorplan
     - ``flow/scripts/floorplan.tcl``
     - outline, macros and taps (level's ``floorplan.tcl``), pins (level's ``pins.tcl``), scan flop swap
     - ``floorplan.odb``
   * - grid
     - ``flow/scripts/grid.tcl``
     - power grid (level's ``pdn.tcl``) and a connectivity check of VDD and VSS
     - ``grid.odb``
   * - place
     - ``flow/scripts/place.tcl``
     - timing-driven global placement, scan stitch, port buffers, design repair, setup repair where the level sets
       a margin, detailed placement, reports
     - ``place.odb``, ``place.def``
   * - cts
     - ``flow/scripts/cts.tcl``
     - clock tree, the constraints again against the built tree, setup and hold repair at the slow and fast
       corners, detailed placement
     - ``cts.odb``
   * - route
     - ``flow/scripts/route.tcl``
     - global routing, repair on the global routes, antenna check, detailed routing
     - ``route.odb``
   * - final
     - ``flow/scripts/final.tcl``, ``timing.tcl``, ``gds.py``
     - fill, the final layout and netlist, parasitic extraction, timing of both modes at the slow and fast
       corners (one session each), GDS
     - ``final.odb``, ``final.def``, ``final.v``, ``final.spef``, ``final.gds``
   * - views
     - ``flow/scripts/views.tcl``
     - abstract LEF and a timing model for the slow, typical and fast corners, one session each
     - ``views/``

Each level is synthesized flat, so optimization crosses the borders of the units. Registers keep the names of the
RTL with their instance path, which is what the sign-off RTL check, the scan swap and later ECOs need. Kept
hierarchy has not been tried.

A stage is one block of rules in the ``Makefile``: a stamp of its inputs and a recipe that runs its script on the
previous stage's database. The partitions go on from placement through the clock tree, routing and the final
stage. ``make llc_slice-final`` takes the top through the same later stages as a partition, with its GDS merged from the kit's cells and the partitions' own GDS.

Every layout stage reads the slow-corner Liberty, the level's constraints in the functional mode and the
platform's wire parasitics, with the clock estimated on M5. ``flow/scripts/open.tcl`` does this for all of them.
The clock tree and routing stages also load the fast corner, so that one session repairs setup at the slow corner
and hold at both.

Results
-------

Everything that a level produces lands in ``build/LEVEL/``:

.. list-table::
   :header-rows: 1

   * - Path
     - Content
   * - ``synth.v``, ``floorplan.odb``, ``grid.odb``, ``place.odb``, ``cts.odb``, ``route.odb``, ``final.odb``
     - the saved database of each stage
   * - ``place.def``
     - the placed layout for the early sign-off run and the pictures
   * - ``final.def``, ``final.gds``, ``final.v``, ``final.spef``
     - the hand-off of a routed partition: layout, stream, netlist and extracted parasitics
   * - ``views/LEVEL.lef``, ``views/LEVEL_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - the partition views for the level above
   * - ``reports/synth_summary.txt``
     - cells by threshold flavour, cell and macro area
   * - ``reports/place_summary.txt``
     - setup and hold slack, TNS, instances, SLVT share, area and utilization after placement
   * - ``reports/place_setup.txt``, ``place_hold.txt``
     - the worst paths per endpoint, with every cell, slew and load on the way
   * - ``reports/place_failing.tsv``
     - each failing path split into logic, buffers, wire and skew
   * - ``reports/place_check_setup.txt``
     - unconstrained endpoints and other gaps in the constraints
   * - ``reports/cts_sinks.txt``, ``cts_skew.txt``
     - clock arrival at each SRAM clock pin, each gated net with its loads, and the skew after the tree
   * - ``reports/route_congestion.rpt``
     - the global router's congestion map, gcell by gcell, before and after repair
   * - ``reports/route_drc.rpt``
     - what the detailed router left, empty when clean
   * - ``reports/final_MODE_CORNER_summary.txt``, ``_setup.txt``, ``_hold.txt``
     - setup slack, TNS and hold slack of ``func`` and ``shift`` at the slow and fast corners, with the mode named,
       and the worst paths beside them (see "Final timing")
   * - ``reports/scan_chains.txt``
     - each chain with its ports and its flops in shift order
   * - ``images/place.png``, ``images/final.png``
     - the placed cells and macros, and the routed partition
   * - ``logs/``
     - one log per step

Final timing
------------

The final timing reports come from OpenROAD, whose timer sign-off uses, in one session for each mode and corner
on ``final.def``. Each session reads only that corner's Liberty, extracts the parasitics with the platform's rules
(the platform's RC settings give the cut layers the kit's via resistance), and then reads the level's constraints
with ``SIGNOFF_MODE`` set, so that the mode's clock period, port budgets and case analysis apply. The parasitics
are read before the constraints because the port budgets count from the register nearest the mean clock arrival,
which the constraints find on the extracted wires.

The sequential libraries are read from copies in ``build/timing_libs/`` that drop the condition on the clock
gates' falling clock arc. With that condition, a gate whose test enable is held at 1 in ``shift`` passes no clock
edge in OpenROAD, which leaves its registers untimed. The rule that writes a copy fails unless it drops exactly one
condition for each clock gate in the library.

On the route-5 layouts of the partitions and the top-route-5 layout of the top, these reports give sign-off's
setup and hold slack to 0.1 ps in both modes at the slow and fast corners (runs flowrep-2 and flowrep-3). The
typical corner, which sign-off also times, has no final report. Note that the bank's worst setup path is the
return-bus feedthrough, whose required time does not depend on the period, so its ``func`` and ``shift`` figures
are the same, as they are in sign-off. The layout stages time with the layout tool's own timer, which reads output
delays against the early clock arrival at their reference pin and times gate inputs that share a signal as
switching together. On the same parasitics it read the bank 29 ps and the tag 14 ps below sign-off (run
flowrep-1), so the repair in those stages works to a pessimistic figure on such paths. ``final.spef``, which the
views, the flat timing and the hand-off use, comes from the layout tool's extraction and has 4.3% more wire
capacitance than OpenROAD's on the bank.

Settings by stage
-----------------

Each level keeps its settings in ``flow/LEVEL/config.mk``, as make variables named after the level and the stage.
A stage variable holds ``NAME=value`` words, which the stage's scripts read from the environment.

.. list-table::
   :header-rows: 1

   * - Variable
     - Meaning
     - Bank
     - Tag
   * - ``LEVEL_RTL``
     - RTL files of the level, the package first
     - bank units, ECC, SRAM wrappers
     - tag units, SRAM wrapper
   * - ``LEVEL_MACROS``
     - SRAM masters whose LEF and Liberty the level reads
     - 256x128, 256x64, 256x32
     - 128x64
   * - ``LEVEL_SCAN_CHAINS``
     - chains stitched in the level itself
     - 4
     - 4
   * - ``CORE_UTILIZATION`` (floorplan)
     - cells and macros over the core, in percent
     - 46
     - 44
   * - ``CORE_HEIGHT`` (floorplan)
     - height of the partition in the strip, in um
     - 138.24
     - 69.12
   * - ``OUTLINE_LATTICE`` (floorplan)
     - the width is rounded up to this step, in um
     - 1.728
     - 1.728
   * - ``MIN_CHANNEL``, ``PIN_CHANNEL`` (floorplan)
     - least or given width of the SRAM pin channels, in um
     - 12
     - 16
   * - ``BUS_BOTTOM``, ``BUS_TOP`` (floorplan)
     - span of the bus pins on the west and east edges, in um
     - 1.0 to 48.0
     -
   * - ``M5_STRAP_PITCH``, ``M6_STRAP_PITCH`` (floorplan, grid)
     - pitch of the supply strap pairs, which the pins keep clear of, in um
     - 5.4, 10.8
     - 5.4, 5.4
   * - ``PLACE_DENSITY`` (place)
     - target density of global placement
     - 0.40
     - 0.55
   * - ``CLOCK_BUFFER`` (cts)
     - root and tree buffer
     - BUFx12f, SLVT
     - BUFx12f, SLVT
   * - ``MAX_SKEW``, ``MAX_CLOCK_SLEW`` (cts)
     - bound on the tree's skew and aim for the slew at the registers, at the slow corner, in ps
     - 30, 50
     - 30, 50
   * - ``SETUP_MARGIN``, ``HOLD_MARGIN`` (cts, route)
     - slack that repair aims for, in ps
     - 10, 10
     - 10, 10
   * - ``ROUTE_ADJUSTMENTS`` (route)
     - layers and the share of their capacity that global routing leaves free
     - M2-M6 0.25
     - M2-M6 0.25
   * - ``ROUTE_MAX_MISS`` (route)
     - largest setup or hold miss on the global routes with which detailed routing starts, in ps
     - 25
     - 25
   * - ``REPEAT_LENGTH``, ``REPEATER_CELL`` (route)
     - wire length in x plus y from which a held repeater is put in, in um, and its cell
     - unset; 50 and BUFx6f, LVT with ``LLC_BANK_LONG_WIRES=1``
     - unset
   * - ``REPEATER_FAST_CELL``, ``REPEATER_FAST_SLACK`` (route)
     - repeater for wires whose driver has less setup slack than the given ps
     - unset; BUFx6f, SLVT under 100 with ``LLC_BANK_LONG_WIRES=1``
     - unset

The width of a partition follows from its synthesized area: cells, with each flop counted at the size of the scan
flop that replaces it, plus macros, divided by the utilization and the height. The heights are the partitions'
places in the strip, rounded to 4.32 um, on which the top's rows and tracks repeat.

Partition floorplans
--------------------

Both partitions keep their SRAMs flush with the north edge, in R0 or mirrored about the vertical axis, so that
two SRAMs face each other across one pin channel. The kit's SRAM pins are all on one edge on M4, and the channel
holds their address, data and output registers. Rows keep 2 um from every SRAM.

In the bank, data SRAMs 0 and 1 face each other across the first channel and 2 and 3 across the second, with 1 and
2 back to back. The check SRAM over the meta SRAM closes the row at the east edge and faces the third channel. The
logic band along the south carries the write and return buses straight across: each west pin and its east twin
share a track and a layer (M4 or M6), spread over y 1 to 48 um with the control bits nearest the SRAMs and the line
bit by bit below them. The clock enters the north edge in the middle channel, the reset and bank number in the
first, and the scan and test ports sit on the east edge above the buses.

In the tag partition, ways 0 and 1 face each other at the west end and ways 2 and 3 at the east end. The middle,
between the pairs and below them, holds the hashes, compare, counters, pending bits and the PST. Every signal pin
is on the south edge facing the hub, ordered from west to east as the top's units lie: request and miss queue,
fills and probes, bank operations, configuration and status, and test. The clock enters the north edge between
the pairs.

Power grid
----------

The partitions share one grid: M1 and M2 rails on the rows, vertical M5 straps every 5.4 um and horizontal M6
straps, which are the partition's supply pins. The M6 pitch is 10.8 um in the bank, to leave tracks to the buses,
and 5.4 um in the tag. The SRAMs' VDD and VSS pins are M4 stripes across the whole macro, which the M5 straps
over it reach with V4 vias. The top joins the partitions' M6 pins from its own M7 straps.

Scan
----

After the floorplan every DFFHQN flop is swapped for the SDFH flop of the same drive and flavour, which keeps its
instance name and nets, with its SE pin on ``scan_en``. Flops with an asynchronous clear, which only the
synchronizers have, have no scan twin and stay off the chains. After the first global placement the flops are
cut into as many bands of equal count as the level has chains, along the edge that holds the scan ports and in
the order of the ``scan_in`` pins. Each chain leaves its ``scan_in`` pin, runs away from the edge through one half
of its band in columns of 5 um, and comes back through the other half to its ``scan_out`` pin, which then replaces
the RTL's tie. SDFH has only an inverted output, so each chain inverts at every flop. Design repair gives
``scan_en`` its buffer tree. The stitch stops the stage on a chain of 1,000 flops or more, unless the level's
``LEVEL_SCAN_LONG_CHAINS`` names the reason, in which case each long chain is reported.

Clock tree
----------

The tree is built from BUFx12f in SLVT, with its skew bounded to 30 ps and the slew at the registers aimed at
50 ps at the slow corner, and the clock routed on M4 to M6. The SRAM clock pins are ordinary sinks of the
register tree. The tree builder gives each SRAM a leaf buffer of its own and balances it with the registers, so
that the SRAMs are not clocked early from a tree of their own. ``reports/cts_sinks.txt`` lists each SRAM clock
pin's arrival and each clock gate's gated net with its loads, so that you can see that every gated net got a tree.

After the tree the constraints are read again with ``clock_tree_built`` set, so that the port budgets count from
the mean clock arrival at the partition's registers. Setup is repaired at the slow corner and hold at both
corners, with 10 ps of margin each, and detailed placement then legalizes the new cells.

Every input that switches must reach its logic through a buffer or an inverter. Port buffering and the repairs
leave a few bank inputs bare (about 50 of the byte enables and return-bus bits), so placement, the clock tree
stage and routing each buffer the bare ones again with BUFx3 and hold the new buffers from later repair. The clock
and the test controls held by case analysis are left as they are.

Routing
-------

Global routing runs on M2 to M6 with 25% of every layer's capacity held back, and stops the stage on any
overflow. Timing and hold are repaired once more on the global routes. Detailed routing starts only if setup and
hold then miss by no more than 25 ps. The kit has no antenna rules, so the antenna check before detailed routing
must find nothing. The partition pins keep clear of the supply straps on their own layer: a pin under an M6 strap
pair, or within one spacing and one track of it, has no access point for the router.

The final stage fills every gap in the rows with FILLER cells of each flavour, without decap, writes the final
database, DEF and netlist, and extracts the parasitics with the platform's rules, which serve both corners. The
GDS is merged by KLayout from the DEF and the kit's cell layouts. The kit ships no layout of its SRAMs, so they
stay empty cells that sign-off reads as black boxes from their LEF.

Partition views
---------------

The views stage writes the abstract with the partition's shapes as drawn within 0.5 um of its edge, and the rest
of each used layer merged into blockages. An abstract with every used layer blocked whole covered the pins too,
and the top's router then landed its pin vias on that blockage. The shapes in that band are written exactly, not
grown before merging, because grown shapes merged each row of pins into one blockage over the pins, at which the
top's router left spacing violations. A pin's own wire within the band then becomes part of the pin
(``flow/scripts/abstract_pins.tcl``), because as a blockage it stands at the pin's line end as another net's
metal, which the routing check of sign-off marks. The floorplan is the stage that reads the
abstracts, so a new abstract reruns the top from its floorplan. The timing models are written one corner per session, with only that corner's Liberty loaded and from
the constraints without their driving cells (``PARTITION_VIEW``), so that the top does not count a port driver
twice. By default the views come from the routed partition, with its built tree and extracted parasitics, which
is what the hand-off needs. With ``VIEW_STAGE=place`` (as in CI) they come from the placed partition, on
estimated wires and an ideal clock, and the clock pin then carries the capacitance of every flop behind it. The SRAM arcs rest on typical-only views with a 10% derate in both cases, so figures at
the top that use them are estimates.

The top level
-------------

The top runs through the same stages. Its own files are ``flow/llc_slice/config.mk`` (with
``llc_slice_PARTITIONS`` and ``llc_slice_BLACKBOXES`` naming the partitions), ``floorplan.tcl``, ``pins.tcl``,
``pdn.tcl`` and ``constraints/llc_slice.sdc``. Its synthesis reads the partitions' slow views, and its layout
stages their abstracts and the timing models of the corner in use, so a new partition view reruns the top.

The top's placement also repairs setup, with a margin of 10 ps (``PLACE_SETUP_MARGIN``). Design repair alone
buffers for slew, and on the placement views the paths from the AXI4-Lite read-data registers to their pins then
missed their budget by up to 326 ps (top-place-1). CI fails a placement of the top whose worst setup slack is
below -62.5 ps, 5% of the core period (``make place-slack-llc_slice``).

The top's clock tree is built with the same buffer, skew bound and slew aim as a partition's. A routed
partition's timing model gives the latency of its own tree at its ``clk`` pin (133 to 177 ps at the slow corner
for the bank), and the tree builder counts that latency, so each partition's ``clk`` pin is reached that much
earlier than the top's registers. Routing runs on M2 to M7.

The top's hold repair differs from a partition's in four settings of its clock tree and routing stages, three of
which keep its hold cells down (see the specification's clock tree budget of the top for why every mesh input needs
delay):

.. list-table::
   :header-rows: 1

   * - Variable
     - Meaning
     - Top
   * - ``HOLD_CELLS`` (cts, route)
     - cells that hold repair alone may use; they stay barred for every other repair, because they drive long
       wires badly
     - ``HB*xp67_ASAP7_75t_R``
   * - ``ESTIMATE_RULES`` (cts, route)
     - 1 has the wire estimates follow the platform's extraction rules, through the tool hook ``open``
     - 1
   * - ``HOLD_PAD_MISSED_ONLY`` (cts, route)
     - 1 has hold repair pad only the ends that miss its margin, through the tool hook ``open``
     - 1
   * - ``HOLD_MARGIN`` (route)
     - hold slack that repair aims for on the global routes, in ps. The extracted routes read bank 0's return bus
       into the top 17 ps worse, and 15 ps left 2.1 ps of hold missing in sign-off. At 25 ps the top carries 6,491
       hold cells (run mend-1).
     - 25

At the top, ``test_mode`` gets the scan enable's treatment as well (``TEST_CONTROL_TREES``). Case analysis holds
it in every mode, so the repairs would otherwise see a slew of a few picoseconds on its nets and size its cells for
area. Its tree is repaired at its real slew and held whole. The scan enable's tree keeps only its cells held at the
top (``SCAN_ENABLE_HOLD=cells``), so that hold repair can pad its paths to the AXI4-Lite slave's late registers.

Synthesis leaves one tie cell of each value, and its nets reach bank 3's return-bus inputs, which the top ties to
zero, the partitions' bank numbers and a few outputs. After the scan stitch the placement stage gives every tied
pin a tie cell of its own (``TIE_SEPARATION``), as near as the rows allow. For bank 3's east edge that is the
west side of the east end, 10 um from the pins, since the channels have no rows.

In the flow the AXI4-Lite inputs also get the hold relation of scan shift, in which they count from the
registers on ``clk``.

Design repair on the global routes keeps to the slew, capacitance and fanout limits alone. The router's own
repair would also buffer some 5,000 nets into or over the partitions as a precaution against crosstalk, which no
limit asks for, and ``CROSSTALK_REPAIR=0`` leaves that out through a hook (Implementation tools, Files). The
setting is kept in the routed database, so the final stage and the ECO stage on that database keep it too.

A level that sets ``REPEAT_LENGTH`` gets held repeaters on its long wires in the routing stage
(``flow/scripts/long_nets.tcl``). Before global routing, every group of loads that lies that far from its driver is
driven through a repeater one even step toward it, and the new nets are looked at again until no wire is that long.
A wire whose driver has less setup slack than ``REPEATER_FAST_SLACK`` gets the faster repeater, so that the share of
SLVT cells stays within its limit. The setup repair on the global routes then takes out no buffer, since that would
join two repeated wires again, and a hook keeps the layout tool's repair from rebuilding logic around the repeaters
(Implementation tools, Files). After the repair and the input port buffers a second pass repeats the wires that they
made long, and setup is repaired once more. The bank's setting ``LLC_BANK_LONG_WIRES=1`` turns this on for its bus
feedthroughs, whose coupling otherwise makes them fail the crosstalk bound (*Verification*, "Crosstalk bound"). It
is off by default, and the bank then builds as before.

ECO stages
----------

Revision ECO is built on the base routed layouts, not from a new floorplan. ``make eco`` applies the patches of
``eco/`` to a copy of ``rtl/`` and ``tb/`` in ``build/eco/`` (``make eco-sources``), and then runs the ECO stage of
the tag partition and of the top into ``build/llc_tag_eco/`` and ``build/llc_slice_eco/``. ``make llc_tag-eco``
and ``make llc_slice-eco`` run one level. The top's stage reads the tag partition's ECO abstract, timing models
and GDS, and the banks' views of the base revision, so it runs after the tag's. Each level's results folder holds
the same outputs as a base level's final stage: ``final.odb``, ``.def``, ``.v``, ``.spef``, ``.gds``, the views
in ``views/`` and the timing reports of both modes at SS and FF in ``reports/``.

The stage of a level runs these steps:

#. The patched level is synthesized with the base revision's synthesis script and settings. This netlist,
   ``synth.v``, is the one that the ECO sign-off compares the layout with.
#. ``flow/eco/cones.py`` reads the base synthesized netlist, the base layout's netlist and the new netlist with
   the slow Liberty files. It simulates all three on the same random values of every register output, block
   pin and input port, with ``scan_en`` at 0 as the sign-off equivalence check holds it, in words of 16,384
   values and then 24 rounds of 65,536, some of them biased so that most registers and ports are clear or most
   are set. It lists every register or block input whose next state differs, and every new register.
#. From these endpoints it follows the new cone and the layout's cone back gate by gate, through the layout's
   buffers and inverters, to the first layout nets whose function changes (the patch points). Each patch
   point's loads are moved to a copy of the new netlist's logic, which goes down to the first nets that the
   layout already has with equal values, or with inverted values through a new inverter (the cut nets). Where
   the change adds registers, the stage first looks for a small cut between them and the changed endpoints,
   and falls back to each changed register's own cone.
#. The patched layout netlist is simulated again on fresh values in 8 rounds. An endpoint that differs gets a
   copy of its own cone, and a cut net whose values differ is dropped. The stage stops if any endpoint still
   differs. The sign-off equivalence check later proves the final netlist equal to ``synth.v``.
#. ``flow/eco/eco.tcl`` reads the base ``final.odb``, removes the fill and routes globally as the base routing
   stage did. It then adds the copied gates and the new registers (as scan flops of the same drive and
   flavour), rewires the patch points and removes every gate left without a load.
#. A new flop goes on a leaf of its own clock (the port, or the clock gate that the new netlist gives it): the
   leaf with the fewest sinks among the six whose drivers lie nearest. No leaf may grow past the largest leaf of
   the base tree. It is stitched into the chain of the nearest scan flop,
   behind it, and takes that flop's ``scan_en`` net. No clock buffer is added.
#. Every cell of the base layout is locked, and the legalizer places only the new cells. Repair then aims at
   zero slack, or at the base layout's own slack on its global routes where that is lower, so paths that the
   ECO leaves alone are not padded. ``repair_design`` runs only if the patch added slew or capacitance
   violations. A base cell that repair resizes is unlocked for the legalizer.
#. The wires of the nets whose pins changed are taken up and those nets are routed again, in an incremental
   global route and a detailed route. Antennas are checked after each routing pass.
#. The fill is laid again. Its cells are named by row and site, so the untouched gaps get the same cells back.
   The supplies are connected, the layout is written and extracted, and the views and GDS follow.

The stage writes these reports into ``reports/``:

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``eco_registers.txt``
     - changed endpoints, new registers, patch points, copied gates, cut nets and the result of the check
   * - ``eco_changes.txt``
     - cells added, removed, resized and moved against the base layout, with each cell listed
   * - ``eco_scan_chains.txt``
     - the length of every chain, walked back from its ``scan_out``
   * - ``final_MODE_CORNER_summary.txt``
     - timing of the ECO layout, as for a base level

The new flops' clock leaves and chain places are printed in ``logs/eco.log``. Note that the random simulation
can miss a difference that needs rarer values than it draws. Such an endpoint keeps its old logic, and the
sign-off equivalence check then fails on it.

``make signoff`` builds the ECO revision after the base levels and signs off ``signoff/llc_tag_eco.toml`` and
``signoff/llc_slice_eco.toml``. It also runs the scan shift on the ECO netlists (``make eco-scan-shift``, with the
chain tables traced from those netlists) and the final layout check on the ECO layouts (``make eco-final-check``).
That check compares the origin and orientation of every macro with the base layout's DEF, which it gets in
``CHECK_BASE``, and ``make macro-place-check-fails`` shows it failing on macros that were moved, turned or added.

Hand-off views
--------------

``make handoff`` (``scripts/handoff.mk``) writes the views that the chip team receives into
``build/handoff/REVISION/LEVEL/``: the final GDS, netlist and SPEF as the final stage wrote them, and from the
final database an abstract, a timing model for each corner (one session each, from the constraints without
driving cells, as for the partition views) and the constraints of each mode as the timer reads them on the built
tree (``flow/scripts/handoff.tcl``). The final outputs are no prerequisites of these rules, so the hand-off never
starts a layout stage, and ``scripts/handoff_sources.sh`` stops it with the name of any output that is missing. A
manifest lists every file of a revision with its size and SHA-256. The base revision reads ``build/LEVEL``, and
another revision is added by naming a folder for each level (``HANDOFF_REVISIONS`` and
``handoff_source_REVISION_LEVEL``). ``make handoff-fails`` shows the hand-off stopping on a revision without
layouts.

Continuous integration
----------------------

``make ci`` runs the steps of ``CI_STEPS`` in order, each as its own make call, and stops at the first failure.
They are the bench and mutant runs of the three levels, the checks that must fail on their bad inputs, the placed
partitions with their stage checks and equivalence jobs, the placed top with its slack check, the floorplan and
supply checks, and the early sign-off of every level. The bench and mutant runs take most of the time.
