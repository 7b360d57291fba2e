Integration notes
=================

The LLC slice ``llc_slice`` is delivered as one hardened block, placed 64 times on the chip. It is built on ASAP7
for 800 MHz at the slow corner (SS, 0.63 V, 100 C), and it contains the tag partition ``llc_tag`` and four copies of
the data bank ``llc_bank`` as hardened blocks of their own. You place the slice as a macro from its abstract, time
it from its Liberty models or from its netlist, parasitics and constraints, and merge its GDS. This document gives
what you need for that. The ports, messages and registers are specified in *Interface of the LLC slice*, and the
reasons behind the figures here are in the documents that each section cites.

Hand-off views
--------------

``make handoff`` writes the views of every level into ``build/handoff/REVISION/LEVEL/``. Each file comes from the
level's final layout, the signed-off one of each revision, and nothing in a view is edited by hand.

.. list-table::
   :header-rows: 1

   * - File
     - Content
     - Source
   * - ``LEVEL.gds``
     - the layout, in the top's case with its partitions' layouts merged in
     - the final stage's GDS
   * - ``LEVEL.lef``
     - abstract: outline, pins, supply straps, and the rest of each used layer as blockage, with shapes within
       0.5 um of the edge as drawn and a pin's own metal there in the pin
     - written from the final database
   * - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - timing model at SS, TT and FF in the ``func`` mode
     - written from the final database and its parasitics, one corner per session
   * - ``LEVEL.v``
     - the final netlist
     - the final stage's netlist
   * - ``LEVEL.spef``
     - extracted parasitics of the level's own nets
     - the final stage's extraction
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - the constraints of each mode, as the timer reads them on the final layout
     - written from the committed constraints of the level
   * - ``manifest.txt`` (one per revision)
     - every file with its size and SHA-256, the commit and the layout folder of each level
     - written last

Each timing model is written in a session that holds only its own corner's libraries, so that the fast model gets
the fast clock-to-output. The models are written from constraints without driving cells, so your own drivers are
not counted twice. The partitions' models and abstracts are written as the partition views are, which the top was built
and signed off with (*Implementation flow*, "Partition views").

The netlists hold the tap and fill cells, which have no timing view, so a timer reads them as empty black boxes
and warns. The kit has one set of extraction rules, so one SPEF serves the slow, typical and fast corners. The
top's SPEF holds the top's nets only. For flat timing, read each partition's SPEF onto its instances (``u_bank0``
to ``u_bank3``, ``u_tag``), as *Verification*, "Flat timing across the hierarchy" describes.

The SDC files name their source on their first line, and the reasons for every case analysis and timing exception
stand in that source, ``constraints/LEVEL.sdc``. They set the sign-off's driving cell and load on every port, which
you replace with your own. Their port delays count from a reference register near the mean clock arrival, picked
by the flow's timer on the flow's extraction. Sign-off picks its own on its own extraction, so the two can name
different registers near the mean.

Outline and pins
----------------

The slice is a strip of 808.704 x 151.2 um (5.3:1) between the core's L2 on the north edge and the mirrored
neighbour tile on the south edge (*Floorplan*, "Strip and regions"). Neither long edge has a signal pin. Every
signal pin is on M4 or M6, and the slice uses the layers up to M7, where its supply straps cover the whole die.

.. list-table::
   :header-rows: 1

   * - Edge
     - Span (y, um)
     - Ports, from north to south
     - Pins
   * - west, lower
     - 1.0 to 66.12
     - ``mesh_req_*``, ``mesh_miss_*``, ``mesh_evict_*``, ``mesh_fill_*``, ``mesh_wdat_*``, ``mesh_rdat_*``
     - 1,062
   * - west, upper
     - 140.24 to 149.2
     - ``clk``, ``rst_n``
     - 2
   * - east, upper
     - 98.24 to 149.2
     - ``scan_out``, ``scan_in``, ``scan_en``, ``test_mode``, ``div_phase``, ``rst_axi_n``
     - 84
   * - east, lower
     - 2.0 to 96.24
     - ``axi_aw*``, ``axi_w*``, ``axi_b*``, ``axi_ar*``, ``axi_r*``
     - 106
   * - north, south
     - none
     - none
     - 0

The spans and the order come from *Floorplan*, "Pins". The mesh pins alternate between M4 and M6, each on a
track of its layer with a free track beside it.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
   * - ``clk``
     - port on the west edge
     - 1.25 ns in ``func``, 10 ns in ``shift``
   * - ``clk_axi``
     - made inside the slice from ``clk`` by the divider's clock gate
     - 2.50 ns in ``func``, and ``clk`` itself in ``shift``

Both clocks are related, and no transfer between them needs a synchronizer (*LLC slice specification*, "Clocks,
resets and modes"). You give the slice ``clk`` alone, together with ``div_phase``. ``div_phase`` must be high in
the ``clk`` cycle before each rising edge of the chip's 400 MHz AXI4-Lite clock, and it must come from a ``clk``
register of the chip divider (*Interface of the LLC slice*, "Clocks and resets"). The slice registers its inverse
as the gate enable, so ``clk_axi`` rises together with the AXI4-Lite master's clock. If ``div_phase`` is high in the
wrong cycle, ``clk_axi`` rises one ``clk`` period away from the master's clock, and the AXI4-Lite budgets no
longer hold.

The timing models have one clock pin, ``clk``. Because ``clk_axi`` is made inside the slice, the AXI4-Lite arcs in
the models are referred to ``clk``. A chip timer that uses the models must be told that those ports launch and
capture only on every second ``clk`` edge, the edges on which the 400 MHz clock rises, or it times them against
1.25 ns.

Port budgets
------------

Each budget is the chip's share of the cycle, at SS. An input delay is the time from the chip's launching clock
edge to the pin, and an output delay the time that the chip needs after the pin, setup included. Both count from
the mean clock arrival at the slice's own registers (*Partition port budgets*, "Conventions"), so a chip register
that is clocked earlier or later than that mean moves the budget by the difference. The timing models carry the
slice's clock insertion, and the SDC files name the reference register. The minimum input and output delays are
0 ps in every mode, against the same reference.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay, ``func`` (ps)
     - Output delay, ``func`` (ps)
     - ``shift`` (ps)
   * - ``mesh_*``
     - ``clk``
     - 450
     - 500
     - 450 in, 500 out
   * - ``axi_*``
     - ``clk_axi``
     - 1,100
     - 1,200
     - 1,100 in, 1,200 out, on ``clk``
   * - ``div_phase``
     - ``clk``
     - 625
     -
     - 5,000
   * - ``scan_in*``, ``scan_out*``
     - ``clk``
     - 125
     - 125
     - 1,000 in, 1,000 out
   * - ``rst_n``, ``rst_axi_n``
     - none
     - at most 1,250 from the pin to its synchronizer
     -
     - the same

The mesh and AXI4-Lite budgets are the specification's limits in ``signoff/llc_slice.limits.toml``, and hold in
``shift`` too. The budgets of ``div_phase`` and the scan ports are those of ``signoff/llc_slice.toml``, which leave
half a ``clk`` period for the wire from the chip divider and a tenth of the period at each end of a scan chain.
Sign-off drove every input with a ``BUFx4_ASAP7_75t_R`` and loaded every output with 4 fF. Outside ``shift``, the
scan ports carry eight-cycle multicycle paths, because scan data reach no register while ``scan_en`` is low.

Resets
------

Both resets are active low, assert asynchronously and are released through a two-stage synchronizer in their own
domain. Each must be held low for at least its minimum length, with ``clk`` running and ``div_phase`` toggling
(*Interface of the LLC slice*, "Clocks and resets"):

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - What it clears
   * - ``rst_n``
     - 8 ``clk`` cycles
     - all core state and every register
   * - ``rst_axi_n``
     - 8 ``clk`` cycles (4 ``clk_axi`` cycles)
     - the AXI4-Lite slave alone, while registers, core state and mesh traffic go on

From the first ``clk`` edge at which ``rst_n`` is low, every mesh ``*_ready`` and ``*_valid`` output is low, and a
port stays closed for two or three cycles of its clock after its reset rises. After ``rst_n`` rises, the slice
clears its tags in a walk of about 520 cycles and then sets ``STATUS.INIT_DONE``. It accepts no request until
software has written the keys and set ``CTRL.ENABLE``. Only a core reset disables it again.

Memory side
-----------

The mesh stop and the memory behind it must keep these rules (*Interface of the LLC slice*, "Eviction", "Write
data", "Fill data" and "Clocks and resets"):

* An accepted eviction must be applied before any miss to the same line that is accepted later, even though the
  two travel on different channels. The slice never sends a miss for a line while an eviction of that line is
  outstanding.
* The eviction channel must not be held for long, because later hits can wait behind an eviction.
* Write data must be sent without waiting for read data, misses or evictions, and only for writes that were
  already accepted.
* Evictions must be accepted and fills sent without waiting for further requests from the slice.
* A core reset abandons every outstanding miss and every eviction whose last word has not been accepted. The memory
  side must be reset with the slice, or drop the fills of misses sent before the reset and discard the words of an
  abandoned eviction. Dirty data in the slice is lost.

Fills may return in any order, and read data of different lines may leave in any order, matched by ID. The number
of outstanding misses is bounded by the 32 fill entries of the pending-sector table (*LLC slice specification*,
"Main sizes").

Scan
----

In ``shift``, ``test_mode`` and ``scan_en`` are 1, every clock gate passes the clock, the reset synchronizers'
outputs are held inactive and ``clk`` runs at 100 MHz (*LLC slice specification*, "Clocks, resets and modes").
Neither signed-off mode times a change of ``scan_en``, since ``func`` holds it at 0 and ``shift`` at 1. The layout
gave its buffer tree eight ``clk`` cycles from the east edge, so the chip's test timing must hold ``scan_en`` for
at least a shift period before the next capture or shift edge.
The 40 chains have their ports on the east edge. The lengths below were traced in the final netlists
(*Verification*, "Gate-level scan and reset checks").

.. list-table::
   :header-rows: 1

   * - Chains
     - Flops
     - Through
   * - 0 to 11
     - 779 or 780
     - the top's own flops
   * - 12 to 23
     - 661 or 662
     - ``u_tag``
   * - 24 + 4\ *n* to 27 + 4\ *n*
     - 436 or 437
     - ``u_bank``\ *n*, *n* = 0 to 3

Every scan flop has only an inverted output, so each chain inverts once per flop. A pattern at ``scan_out[k]`` is
the pattern shifted in at ``scan_in[k]``, inverted when the chain's length is odd. The reset synchronizers are on
no chain.

Power and supply
----------------

The slice takes its supply from the chip's grid at M8. It assumes M8 straps running east to west over it, a VDD
and a VSS strap every 30 um, with VDD at y = 7.5 + 30\ *k* um and VSS at y = 22.5 + 30\ *k* um in the slice's own
coordinates. Each crossing of such a strap with a slice M7 strap of the same net is a feed point, which gives 785
VDD and 790 VSS points (*Floorplan*, "Supply points"). The slice's M7 straps are 0.544 um wide, a VDD and a VSS
every 5.12 um, with VSS half a pitch from VDD. The chip must drop vias from its M8 straps at those crossings.
``signoff/llc_slice.supply.toml`` lists every point. If the chip's straps lie elsewhere, the drop below no longer
applies. The points must then be generated again for those straps (``make llc_slice-supply``, with the pitch and
offsets of ``supply_env`` in ``flow/llc_slice/top.mk``), and the drop run again.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - power of the whole slice, at TT on the bench's workload
     - 150.1 mW
     - signoff-15
   * - of which each bank, and the tag partition
     - 29.9 mW, 23.7 mW
     - signoff-12, signoff-13
   * - static drop in the top, VDD and VSS (limit 1.2%)
     - 0.794%, 0.844%
     - signoff-15
   * - static drop in a bank, VDD and VSS (limit 0.8%)
     - 0.551%, 0.611%
     - signoff-12
   * - static drop in the tag partition, VDD and VSS (limit 0.8%)
     - 0.489%, 0.472%
     - signoff-13

The figures come from *Sign-off of the top*, "Final run", and *Partition drop at the top's feed points*, "Points
of the halved M7 pitch". The drop limit of 2% is shared between the levels, 1.2% in the top and 0.8% in a
partition, because the drops add (*LLC slice specification*, "Main sizes"). Each feed point is taken as an ideal
source, so the drop in the chip's own grid down to its M8 straps is not part of these figures and must be budgeted
by the chip.

Estimates
---------

The kit's SRAMs have typical-only timing views and no layout. The slice therefore carries these limits:

* Every timing arc through an SRAM, in the partitions' and the top's models and in timing from the netlists and
  SPEF, rests on the typical view with a 10% derate at every corner, so it is an estimate.
* The SRAMs are empty cells in the GDS, so the merged GDS holds no memory layout. DRC and LVS at sign-off read
  them as black boxes from their LEF.
* The power and the drop rest on the specification's SRAM power and on a bench run without cell delays, at the
  typical corner, so they are estimates too.

Rebuilding a revision
---------------------

Two revisions are delivered. The base revision is the design as frozen. The ECO revision adds two functional
changes after freeze (*ECO revision*): a prefetched sector enters at reuse count zero (change a, in the tag
partition), and a fill that loses eight cycles running to hits wins the ninth (change b, in the top). It keeps the
base banks and takes the tag partition and the top from ECO stages that patch the base routed layouts, so its
outline, pins, pin order, floorplan, power grid and clock tree are those of the base revision. Each revision has
Liberty models, netlists and parasitics of its own, so time the revision that you place from its own views.

To rebuild both revisions from a clean checkout, build and sign off every layout, then write the views:

.. code-block:: text

   make signoff
   make handoff

``make signoff`` builds the base layouts, patches them with ``make eco`` into ``build/llc_tag_eco`` and
``build/llc_slice_eco``, and signs off each level of each revision. ``make handoff`` then reads each level's
final database, netlist, parasitics and GDS, never builds a layout, and writes ``build/handoff/base/`` and
``build/handoff/eco/``, each with its own manifest. If a final output is missing it stops and names the file. A
second ``make handoff`` writes no view again while the final outputs, the constraints and the scripts are
unchanged, and rewrites a manifest only if it changes. The ECO revision's hand-off also carries what builds it from
the base layouts (``eco/*.patch``, ``flow/eco/``, ``scripts/eco.mk``, ``scripts/eco_sources.mk`` and the ECO
sign-off configurations) under ``build/handoff/eco/sources/``.

``make signoff-build handoff HANDOFF_REVISIONS=base`` rebuilds and hands off the base revision alone.
