ECO layouts
===========

Runs eco-1 to eco-8 built revision ECO on the base routed layouts with the ECO stages of ``scripts/eco.mk``: change a
in the tag partition and change b in the top. The base layouts were the signed-off ones of route-5 (partitions) and
top-route-5 (top), copied into the results folder with their stamps. The patched sources came from ``eco/`` through
``make eco-sources``. Each run used ``THREADS=4``, and each sign-off run ``-j 4``.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - What ran
     - Outcome
   * - eco-1
     - ``llc_tag``
     - ``make llc_tag-eco-stages`` on a patch of change a written from the ECO plan before ``eco/llc_tag.patch``
       existed, cut search checked on uniform random values only
     - layout built, 139 cells added; sign-off ``equiv`` failed on 128 counts of way 1
   * - eco-2
     - ``llc_tag``
     - the same with the check on biased values (registers mostly clear or mostly set)
     - layout built, 143 cells added, ``equiv`` passes
   * - eco-3
     - ``llc_slice``
     - ``make llc_slice-eco-stages`` on the tag partition's eco-2 views and GDS, with ``test_mode`` held at 0 in
       the cone search
     - layout built with 0 router violations, 2,289 cells added, setup missed by 24.8 ps; a sign-off run with
       every check but ``drc`` was stopped after ``equiv`` failed on 7 registers
   * - eco-4
     - ``llc_tag``
     - ``signoff run signoff/llc_tag_eco.toml -j 4 -D build=build --out build/signoff/tag_eco`` on eco-2
     - SIGNOFF FAIL on ``record`` alone (no row for ``llc_tag_eco`` in ``runs/signoff.csv``); 29 checks pass
   * - eco-5
     - ``llc_slice``
     - the same with only ``scan_en`` held, as sign-off holds it
     - layout built with 0 router violations, 2,331 cells added, setup missed by 17.8 ps
   * - eco-6
     - ``llc_slice``
     - ``signoff run signoff/llc_slice_eco.toml -j 4 --out build/signoff/top_eco_nodrc --only`` every check but
       ``drc``, on eco-5
     - stopped after ``power`` and ``ir`` could not run; see *Sign-off of the top*
   * - eco-7
     - ``llc_slice``
     - eco-5 again, with the new flops named as the database names the base registers
     - the same layout and figures as eco-5
   * - eco-8
     - ``llc_slice``
     - ``signoff run signoff/llc_slice_eco.toml -j 4 --out build/signoff/top_eco_power --only
       parasitics,power,ir,slack,equiv,frozen,goals,routing,placement,levels,record`` on eco-7
     - see *Sign-off of the top*

Tag partition
-------------

Synthesis of the patched tag partition with the base script gave 29,136 standard cells against 29,098 in the base
netlist. The simulation of both netlists on the same register values found the next state of bit 0 of the sector
counts changed and no other register. No register was added. The cone search met the four ways at four patch
points, one for each way's bit 0 ahead of its fan-out buffers:

.. code-block:: text

   patch _20597_ _21669_ 1
   patch _21268_ _22391_ 3
   patch _21990_ _23111_ 3
   patch !_22647_ _23840_ 4

The fourth way's fan-out begins with inverters in the base layout, so its patch point takes the complement of the
new net through one new inverter. The patch copied 42 gates and 22 inverters, rewired 11 pins and swept 7 gates of
the old logic.

The netlist of eco-1's patch and that of ``eco/llc_tag.patch`` gave the same cone patch, so the eco-1 layout
stood for the committed patch until eco-2. In eco-1 the search took its cut nets by equal values on 16,384 uniform random values and checked the result on 8
more uniform rounds, which all passed. Sign-off's equivalence check then found the next state of all 128 counts of
way 1 different from the ECO netlist, with counter-examples in which nearly every register is clear. Uniform values
hardly ever reach such states, so a cut net that differs from the new net only there went unseen. The check now
also draws biased values, in which registers and ports are mostly clear or mostly set, and drops every cut net
that differs in them. In eco-2 it dropped 4 cut nets, and ``signoff run --only equiv`` passed.

The patch left setup at -21.7 ps on the global routes of the patched layout, against +32.5 ps on the base layout's
own global routes. Repair brought it to +26.2 ps with 81 buffers, and no base cell was resized or moved.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base (route-5)
     - eco-2
   * - cells added, removed, resized, moved
     - not applicable
     - 143, 7, 0, 0
   * - setup at SS, ``func`` (flow's timer, extracted)
     - +46.3 ps
     - +41.9 ps
   * - hold at FF, ``func``
     - +7.6 ps
     - +7.6 ps
   * - cell area, utilization
     - 5,611.7 um2, 46.9%
     - 5,622.4 um2, 47.0%
   * - scan chains
     - 661 or 662 flops each
     - unchanged
   * - router violations
     - 0
     - 0

Sign-off of the tag partition
-----------------------------

Run eco-4 signed off the eco-2 layout whole. Every check passed but ``record``, which failed because
``runs/signoff.csv`` has no row for ``llc_tag_eco`` yet. A run with ``--record`` writes those rows, and it was
not made. The frozen check kept ports, pins, pin order, outline and clock tree, and the goals were met
(``eco_cells_changed`` 143 of 200, ``cells_moved`` 0 of 400).

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 152 s
   PASS  equiv        6 of 6 items passed, 202 s
   PASS  goals        3 of 3 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for llc_tag_eco: run once with --record, and commit it
   SIGNOFF FAIL llc_tag_eco (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Base (signoff-13)
     - ECO (eco-4)
   * - setup slack, SS
     - +68.7 ps
     - +64.7 ps
   * - hold slack, FF
     - +8.7 ps
     - +8.7 ps
   * - clock skew, slew at TT
     - 14.6 ps, 37.5 ps
     - 14.6 ps, 37.5 ps
   * - power, IR drop on VDD
     - 23.73 mW, 0.489%
     - 23.74 mW, 0.489%
   * - cell area
     - 5,561.5 um2
     - 5,572.2 um2
   * - signal wire length
     - 239,613 um
     - 240,520 um
   * - synthesized cells
     - 29,098
     - 29,136

Top
---

Synthesis of the patched top gave 20,731 instances against 20,657 in the base netlist, with the 16 new flops of
``u_scheduler.fill_lost`` and ``fill_urgent``. The simulation found 638 registers of the base whose next state
changed: the scheduler's queue entries, timers, command and tracking registers, and through them the read
credits, the eviction reservation and the injection arm, as the plan expects of every register behind ``grant``.

The plan assumes that the patch replaces only the logic that forms ``request``. The new synthesis did not keep
that logic apart: it rebuilt the request select, the round robin and the grant together with the flags, and the
base layout has no net that the new netlist alters only by the flag select. The search therefore found no narrow
patch point. A minimum cut through altered nets between the new flops and the changed registers has 25 nets, but
the layout's logic behind them did not give the new function for 300 registers, and the cone search and the check
added patch points until every endpoint matched: 317 patch points, 904 copied gates and 113 inverters, which swept
825 gates of the base logic. The check found every endpoint equal in its 8 rounds, but the patch alone is about
five times the limit before any repair.

.. code-block:: text

   cones: 837 nets altered by the new registers, a cut of 25 of them between 16 register outputs and 638 changed endpoints
   cones: patch step 1: 25 patch points, 331 gates to copy, 300 endpoints still differ
   cones: patch step 3: 289 patch points, 872 gates to copy, 1 endpoints still differ
   cones: 638 changed endpoints, 16 new registers, 0 dropped
   cones: 317 patch points, 401 pins rewired, 904 gates to copy, 113 inverters, 412 cut nets, in 110 s
   eco: patched layout gives setup -1359.5 ps, hold 6.2 ps, 400 slew and capacitance violations
   eco: global routes give setup -33.2 ps, hold 9.2 ps
   eco: 2331 cells added, 824 removed, 0 resized, 0 moved against the base layout

In eco-3 the search held ``test_mode`` at 0 as well as ``scan_en``, but the sign-off equivalence check holds
only ``scan_en``. A cut net that equals the new net only in functional mode then passed the search's check, and
sign-off found 7 registers different (``u_scheduler.fill_lost[2]``, ``fill_urgent[2]``, ``queue_count[1][1]``
and 4 more). The same simulation with ``test_mode`` free showed exactly those 7. The search now holds only
``scan_en``, and eco-5 was built so. The tag partition's eco-2 patch was made with ``test_mode`` held too, and its
equivalence check passed. The figures below are those of eco-5.

The copied gates sit at the mean place of what they connect to, which for a cone that reaches across the
scheduler is far from some of its loads, so repair added 615 buffers for slew and load, 489 hold buffers, 193
buffers for setup and 2 for wire length, and still left setup short on the global routes. The 16 new flops went
on leaves of ``clk`` (``clknet_leaf_41``, ``64``, ``65``, ``66``, ``70``, ``71`` and ``72``, with 54 to 58 sinks
after the change, under the largest leaf's 62) and into chain 0 behind the nearest scan flops, which took it from
779 to 795 flops. A first try chose leaves behind clock gates of the eviction buffer, since the leaf choice did
not then compare clock roots. It now takes only leaves of the new flop's own clock.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base (top-route-5)
     - eco-5
   * - cells added, removed, resized, moved
     - not applicable
     - 2,331, 824, 0, 0
   * - setup at SS, ``func`` (flow's timer, extracted)
     - +93.1 ps
     - -17.8 ps (TNS -18.0 ps)
   * - hold at FF, ``func``
     - +8.7 ps
     - +8.7 ps
   * - cell area
     - 6,305.0 um2
     - 6,439.1 um2
   * - own scan chains
     - 779 or 780 flops
     - chain 0 795, the others unchanged
   * - router violations
     - 0
     - 0

Sign-off of the top
-------------------

Run eco-6 ran every check but ``drc`` on eco-5. These passed: ``lock``, ``size``, ``structure``, ``crossings``,
``design``, ``equiv``, ``rtl``, ``placement``, ``frozen`` (ports, pins, pin order, outline and clock tree, with
the 16 new flops as the only new sinks), ``grid``, ``electrical``, ``corners``, ``coverage``, ``bench``,
``macros``, ``exceptions``, ``clocks``, ``constrained``, ``sdc``, ``routing`` and ``lvs``. These failed:

.. code-block:: text

   FAIL  parasitics   0 of 3 items passed, 503 s
           fail SS: 60 of 44762 loaded nets have no or partial parasitics (unrouted or open?): _00145_, _00150_, _00185_, clknet_leaf_41_clk, clknet_leaf_64_clk and 55 more
   FAIL  slack        41 of 42 items passed, 507 s
           fail setup/func/SS: -0.007191 ns (at least 0), u_tag/op_kind[1] to u_scheduler.fill_lost[3][1]$_DFFE_PP_/D; 2 of 21526 endpoints miss, by 0.01373 ns in all
   ERROR power        0 of 1 items passed, 794 s
           error run: the parasitics do not fit the layout (instance u_scheduler.fill_urgent\[0\]$_DFFE_PP_:SI not found)
   ERROR ir           0 of 1 items passed, 794 s

The routing check found no open, so the nets without parasitics were those of the new flops' pins. The stage
had created the new flops with plain brackets in their names, where the database holds the base registers'
names with escaped brackets, so the extracted parasitics and the netlist named the new flops differently. The
stage now escapes them (eco-7). The run was stopped before ``mutants``, ``gatesim``, ``goals``, ``levels`` and
``record`` had ended, to rebuild the layout. ``eco_cells_changed`` is 2,331, so ``goals`` fails against its
limit of 200 whatever the other checks give.

The setup miss of 7.2 ps at SS lies on the path from the tag partition's ``op_kind[1]`` through the copied
request and grant logic into a new flop's count, the path that the review flagged at 98.7 ps of slack in the base
revision.

Run eco-8 checked the rebuilt eco-7 layout again where eco-6 had failed or stopped:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 142 s
   PASS  equiv        6 of 6 items passed, 161 s
   PASS  parasitics   3 of 3 items passed, 321 s
   FAIL  slack        41 of 42 items passed, 322 s
           fail setup/func/SS: -0.006216 ns (at least 0), u_tag/op_kind[1] to u_registers.inject_arm$_DFFE_PP_/D; 1 of 21526 endpoints miss, by 0.006216 ns in all
   PASS  routing      6 of 6 items passed, 436 s
   PASS  power        3 of 3 items passed, 469 s
   PASS  ir           2 of 2 items passed, 756 s
   FAIL  levels       0 of 2 items passed, 0 s
   FAIL  goals        2 of 4 items passed, 0 s
           fail eco_cells_changed: 2331 (at most 200)
   ERROR record       0 of 1 items passed, 0 s

Power is 30.81 mW and the static drop 0.794%, with hold at +7.6 ps. ``levels`` fails because no run in this
results folder has judged the banks' GDS (the bank GDS was written again from its unchanged DEF) and because the
tag partition's eco-4 verdict is FAIL on ``record``. ``goals`` also reports ``bench_hit_gbps`` as not measured,
since ``bench`` was not in this run. ``drc``, ``mutants`` and ``gatesim`` of the top's ECO layout were not run to
the end in any run, and no ``--record`` run was made for either level.

What failed and what is left
----------------------------

* Change b breaks the disturbance limit by far: 2,331 cells added against 200. The cone search needs a base net
  that the patched logic alters only by the flag select, and this synthesis of the top has none. A patch that
  keeps the base's request and grant logic (a select of the flags ahead of the base round robin, placed by hand
  at nets found in the base layout) is the next step, with the review's slack estimate of the request path.
* The top's ECO layout misses setup at SS by 6.2 ps on one path (``u_tag/op_kind[1]`` to
  ``u_registers.inject_arm``), after repair that aims at zero slack on the global routes.
* The tag partition's ECO passes every check but ``record``, which needs one run with ``--record``.
* The cone search finds changed registers and checks its patch by simulation. A difference that needs values
  that neither the uniform nor the biased rounds draw is only caught by the sign-off equivalence check, as in
  eco-1.
* ``drc``, ``mutants`` and ``gatesim`` of sign-off were not run to the end on the top's ECO layout.

``make eco-final-check`` passed on both ECO layouts (17 items for the tag partition, 18 for the top), among them
the macro places against the base DEF, and ``make macro-place-check-fails`` failed as it must on
``tests/cases/macro_moved``:

.. code-block:: text

   PASS floorplan/llc_tag/macro_places: 0 of 4 macros moved, turned, added or removed against build/llc_tag/final.def
   PASS floorplan/llc_slice/macro_places: 0 of 5 macros moved, turned, added or removed against build/llc_slice/final.def
   FAIL floorplan/llc_slice/macro_places: 3 of 4 macros moved, turned, added or removed against tests/cases/macro_moved/base.def {u_bank1 at (330.048 0.000) R0, start (330.048 4.320) R0} {u_bank2 at (487.296 0.000) MY, start (487.296 0.000) R0} {u_bank3 added}

``make eco-scan-shift`` traced the chains of both ECO netlists and shifted through every one of them: the tag
partition's 12 chains and all 40 chains of the slice passed, chain 0 of the top with its 795 flops among them.

.. code-block:: text

   PASS scan_shift/llc_tag/chain_0: length 661, 661 inversions, scan_out[0], 2003 bits compared
   PASS scan_shift/llc_slice/chain_0: length 795, 795 inversions, scan_out[0], 2401 bits compared
   scan shift: 40 chains passed
   SCAN PASS

Sign-off of change a from the main build
----------------------------------------

Run eco-9 built change a with ``make THREADS=6 llc_tag-eco`` on the base layouts of run clean-2 (commit 0bc499a)
and signed it off with ``signoff run signoff/llc_tag_eco.toml -j 6 --record``: SIGNOFF PASS, 29 checks passed,
record written to ``runs/signoff.csv``. The stage added 143 cells, removed 7, and resized and moved none; the
goals (143 of 200, 0 of 400) and the frozen check (ports, pins, pin order, outline, clock tree) pass. Setup is
+64.7 ps at SS and hold +8.7 ps, against +68.7 ps and +8.7 ps for the base tag, and the flow's own final timing
reads +41.9 ps at SS before sign-off's extraction. Mutants 93.3% and 100%, as on the base tag. The excerpt is in
``runs/excerpts/eco-9_llc_tag_eco.txt``.


The revision as built
---------------------

Change b was then rebuilt so that the patch meets its limit. Runs of the cone search alone (``make
build/llc_slice_eco/patch.tcl``) on the clean-2 base layouts judged each form of the change by the gates that it
copies. A probe synthesis of the base RTL with the scheduler's requests and grant brought out to ports showed which of
them the base layout holds as nets: the hit requests and the grants of all four banks, the fill requests of none, and
the request vector not at all. That decided the forms below.

.. list-table::
   :header-rows: 1

   * - Form of change b
     - Cone search
   * - the flag selects ``request`` (eco-5 to eco-8)
     - 317 patch points, 904 copied gates
   * - the flag holds the hit requests back (``hit_request & ~{4{flag}}``)
     - a cut of 4 nets at the hit requests, but 475 to 552 endpoints still differ, because the base layout forms the
       fill terms from the hit requests too; the check then copied over 1,000 gates
   * - the flag overrides the grant, with the round robin's result and the grant as kept wires
     - the grant nets patched, and the layout's own logic behind them read; 157 gates after the new search steps, 232
       once the check's further endpoints were patched
   * - the eighth loss holds the other banks' timers, count, requests and grant from kept wires (adopted)
     - 4 changed endpoints (bit 0 of each bank's timer) and 12 new registers; 8 patch points, 132 copied gates, 12
       inverters

The search gained these steps on the way, all in ``flow/eco/cones.py``: every layout net that carries a cut net's
function is patched with it, loads that feed another cut point keep the base net, the kept and the rebuilt functions
and the first altered nets are each tried as a cut, the first wrong layout nets behind a differing endpoint are
patched with the new function that they should carry, and the new registers' inputs are matched on the layout as
patched. Most of the 132 copied gates rebuild the fill requests of three banks from the queue heads and the resource
checks, which the base layout never formed apart.

The ECO stage's own repair was the other half. On the first layouts design repair reworked about 300 nets across
the top as a crosstalk precaution and hold repair padded 448 endpoints of the base layout that met hold narrowly,
which took the top to 528 to 966 added cells. New cells were also placed from a core-centre start when they touched
only other new cells, which put the new flops 200 um from the scheduler. The stage now places a cell only once
something that it connects to has a place, holds every base net that no new cell touches as don't-touch through
repair, and repairs hold at a margin just under zero (``ECO_HOLD_MARGIN=-0.1`` ps).

Run eco-10 built both ECO levels with ``make THREADS=8 llc_slice-eco-stages`` on the clean-2 base layouts in the
main build folder, from the content of commit 6992ae8.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``llc_tag`` (change a)
     - ``llc_slice`` (change b)
   * - patch
     - 4 patch points, 42 copied gates, 22 inverters
     - 8 patch points, 132 copied gates, 12 inverters, 12 flops
   * - setup on the global routes, patched and after repair
     - -24.1 ps, +29.2 ps
     - -116.7 ps, +0.4 ps
   * - cells added, removed, resized, moved
     - 65, 7, 0, 0
     - 177 (with 21 slew buffers), 21, 0, 0
   * - flow's final timing, setup at SS and hold at FF (``func``)
     - +41.4 ps, +8.0 ps
     - +29.1 ps, +8.7 ps
   * - scan chains
     - unchanged
     - chain 0 792 flops, the others 779
   * - router violations
     - 0
     - 0

``make eco-final-check`` passed 17 items on the tag and 18 on the top, and ``make eco-cross`` passed with the
adopted RTL (the matched pairs pass, the mixed pairs fail, and ``one_fill``, ``ninth_cycle`` and ``count_clears``
are each seen to fail on a bad scheduler).

Run eco-11 was ``make THREADS=12 SIGNOFF_ARGS=--record signoff-llc_tag_eco`` on the eco-10 tag layout: SIGNOFF
PASS, 29 checks passed, ``eco_cells_changed`` 65, setup +64.6 ps, hold +8.7 ps, recorded.

Run eco-12 was ``make THREADS=12 SIGNOFF_ARGS=--record signoff-llc_slice_eco`` on the eco-10 top layout, the tag
partition's eco-10 views and GDS under it. Every check but ``levels`` passed, ``drc`` and ``goals`` among them, and
the figures were recorded:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 148 s
   PASS  slack        42 of 42 items passed, 198 s
   PASS  drc          3 of 3 items passed, 2055 s
   FAIL  levels       1 of 2 items passed, 0 s
           fail llc_bank: no run of its own has judged this GDS; see 'signoff help levels'
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF FAIL llc_slice_eco (not signed off): 29 passed; failed: levels; not applicable: antenna, rebuilt, faults, record

``levels`` fails because the bank's GDS in this build folder was written again after the bank's last sign-off run
in it, as in eco-8. The release run signs every level off in one build folder, in order. Setup is +46.1 ps at SS
and hold +7.6 ps, the drop 0.794%, ``eco_cells_changed`` 177 (177 added, 0 resized) and ``cells_moved`` 0. The
mutants reach 93.3% and 80% (control), and the top's bench covers 99.66% of lines and 99.27% of branches.
