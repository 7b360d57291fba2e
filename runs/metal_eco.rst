Revision C as a metal-only change
=================================

Runs metal-4 to metal-8 built the metal stage (*ECO revision*, "Metal stage") and ran it, first on copies of the
base top with spares and the base RTL with change c, then with ``make metal`` on the ECO top of release 1.2
(spare-eco-1's layouts and partition views, copied into a build folder of its own). Run so-metal-1 signed the result
off with ``--only logic,timing``. Runs metal-10 to metal-16 closed setup on the ECO top rebuilt with the final spare
clusters, on copies of its build folder, and runs so-metal-2 to so-metal-4 signed them off. Every run used
``THREADS=4``. The timing figures are the stages' own final timing at func, slow corner for setup and fast corner for
hold.

Runs
----

metal-4 (copy of spare-top-2's top, whose sweep had removed the spare buffers). The first whole stage: 19
spares, 46 nets rerouted with every other net held, 0 violations and 0 wiring faults in the final layout, every
other net's DEF text as it was. Setup fell to -693.3 ps. Five inputs of the clearing write were read at the AXI4-Lite
flops, 600 um from the register block, each as a new branch of a net whose driver was sized for its own loads: one
``BUFx4`` ended with 109 fF and 1,283 ps of slew at the spare.

metal-5. Each net read over 150 um from its nearest pin was repeated by spares beside that pin. The layout had no
spare buffer left, so each took two ``INVx2``, and the one at the AXI4-Lite end drove 124 fF: -1,230.2 ps.

metal-6. The inputs with no copy near the register block were combined at the AXI4-Lite end into one far term, so
only one wire crosses the top, and the wide AND term was covered by the nearest layout nets that give part of it:
-382.6 ps, with the far term's inverter pair still taking 415 ps of wire.

metal-7 (copy of spare-5's top, the base of spare-eco-1, with its spare buffers). There the address flops' select also fed
``ue_count[0]``'s increment, so no site left every other endpoint alone, and the stage fell back to 43 sites at
the flops' own inputs (150 gates, more than the cluster holds). A site may now break a few endpoints that it then
patches again, and the select took the new function with ``ue_count[0]`` patched back by one gate. The far term,
driven by a spare ``BUFx4``, gave -194.2 ps; with the cone mapped for speed and the far term timed as a late input,
the far term entered two gates from the select instead of six: +16.1 ps against the start's 92.1 ps.

metal-8 (``make metal`` on the ECO top). The first attempt stopped: 16 endpoints of change b (``fill_lost`` and bit 0
of each bank timer) differ between the ECO top's routed and synthesized netlists in random register states, so
comparing revision C's synthesis with the routed netlist counted them as changed. The stage now counts a change
against the start revision's own synthesis and keeps the layout's function elsewhere, and lists those 16 in
``start_differs`` of the cone report. Sign-off's equivalence check passes the result, so the difference lies in
states that it does not count. The second attempt ran through in 191 s:

.. code-block:: text

   metal_cone: net site _18505_ takes _18177_ on _18505_: 38 endpoints fixed, 1 broken, 8 gates more, 6 left
   metal_cone: AND term _18176_ of 14 inputs: 9 near layout nets give 10, 2 far ones the rest, in 1 far terms
   metal_spares: 44 changed or repatched endpoints checked for every value of their leaves (up to 20), 0 differ
   metal: 3 drivers cut off, 4 pins moved, 59 spare pins joined on 20 spares
   metal: 0 violations on the routed nets, 0 between held nets and cells alone
   metal: 0 violations in the final layout
   metal: 0 wiring faults in the final layout

``make final-check-llc_slice_metal`` passed all 26 items (20 spares used, none missing), ``make
metal-check-fails`` stopped on its wrong gate (86 endpoints) and on its moved wire, ``make metal-scan-shift``
shifted all 40 chains of the metal netlist (``SCAN PASS``), and ``make handoff-metal`` wrote the 27 view files of
revision C with its 19 sources.

so-metal-1. ``signoff run signoff/llc_slice_metal.toml --only logic,timing -j 4``, 598 s: 13 checks passed, and
``electrical`` failed on slew.

.. code-block:: text

   PASS  frozen       12 of 12 items passed, 117 s
   PASS  equiv        6 of 6 items passed, 143 s
   FAIL  electrical   7 of 13 items passed, 237 s
           fail slew/func/SS: 5 pins over; worst spare_registers_86/B 0.5433 ns (at most 0.32), spare_registers_122/A 0.3619 ns (at most 0.32)
   PASS  slack        42 of 42 items passed, 238 s
   SIGNOFF FAIL llc_slice_metal (not signed off): 13 passed; failed: electrical; not run: lock, design, bench, ...

so-metal-goals-1. ``--only frozen,goals``: the goals of revision C's own table pass (``cells_added``,
``cells_removed``, ``cells_resized`` and ``cells_moved`` 0, ``nets_rerouted`` 50 of at most 50). The two goals that
the included limits add, ``bench_hit_gbps`` and ``die_area_um2``, need figures of checks that this run left out.

Timing the cone by arrival
--------------------------

On the ECO top rebuilt with the final spare clusters, ``make metal`` (run metal-9) missed setup by 91.5 ps. The
cone was mapped with every near input at time 0 and the far term at 500 ps, so the address bits from the north band,
which arrive last, went through seven spare gates in series in the ``registers`` cluster, 15 um from the select root,
and a NAND2x1 drove the root and six multiplexer pins:

.. code-block:: text

   879.4 ^ rebuffer7912/Y (BUFx3_ASAP7_75t_R)
   957.5 v _29680_/Y (INVx1_ASAP7_75t_R)
  1014.6 ^ spare_registers_68/Y (NAND2x1_ASAP7_75t_R)
   ...   five more spare gates
  1313.5 ^ spare_registers_85/Y (NAND2x1_ASAP7_75t_R)   7 loads, 11.6 fF, slew 182.8
  1646.1 ^ u_registers.error_address[27]$_DFFE_PP_/D     required 1554.6, slack -91.5

The stage now times the routed ECO top first (``flow/metal/arrivals.tcl``) and writes the cone's constraints from
it: each input at its estimated arrival at the register block, the far term after its inputs, gates and crossing,
and each output at the required time of its earliest load. Each gate takes a spare in the cluster nearest its own
pins, which puts the late part of the cone in the ``band`` cluster beside the select root, and a unit-drive spare
that drives a patched net keeps only its most critical load, with a spare BUFx4 for the rest.

metal-10. With 0.5 ps per micron of new wire the far term was estimated at 925 ps at the register block, and the
mapping put it five gates from the root. It arrived at 1098 ps: the far inputs' branches of about 340 um reached the
``axi`` cluster with 744 ps of slew, and the far tree took 190 ps. Setup -27.8 ps, on that path.

metal-11. The estimate was set to the figures of metal-10: 0.75 ps/um (0.71 to 0.78 on the far inputs' branches,
0.63 on the repeated crossing with its buffer) and 50 ps a gate level. The far term (1068 ps estimated) now enters
the AOI21 three gates before the root, and the band copies enter by arrival, the latest (address bit 10) five gates
before it and ``write_now`` nine. Setup +64.7 ps, which is the ECO top's own worst path (change b, into
``u_scheduler.timer[0][1]``); the changed registers have +124.3 ps.

so-metal-2 (sign-off of metal-11, ``--only logic,timing``) read setup +47.3 ps but failed hold at FF by 0.6 ps in func
and 1.0 ps in shift, on ``div_phase`` into ``u_divider.gate_enable``, a path that the change does not touch. Its capture
clock came 5.0 ps later than in the ECO top's own sign-off (so-eco-1, +3.9 ps): the far input of address bit 7 ran 122
um on the M6 track beside ``clknet_9_3__f_clk`` and coupled 13.5 fF onto it. The held clock nets had lost their spacing
rule as special wiring, so the router used the adjacent track. Slew failed at 8 pins, worst 0.704 ns.

metal-12 to metal-15 routed the touched nets under a spacing rule (``flow/metal/route.tcl``):

.. list-table::
   :header-rows: 1

   * - Run
     - Rule
     - Worst far input: total / coupling (fF)
     - Slew over 0.32 ns, flow / sign-off
   * - metal-11
     - none
     - not kept
     - 7 pins, 0.578 ns / 8 pins, 0.704 ns
   * - metal-12
     - twice the least spacing on M2 to M7
     - not kept
     - 3 pins, 0.412 ns / not run
   * - metal-13
     - same, far inputs on M6 and M7
     - 80.5 / 58.9 (bit 6, beside clock trunks)
     - 2 pins, 0.569 ns / not run
   * - metal-14
     - same, three times on M6 and M7 for the long nets
     - 45.4 / 15.5 (bit 6)
     - 1 pin, 0.334 ns / 2 pins, 0.368 ns (so-metal-3)
   * - metal-15
     - same, four times
     - 42.3 / 9.0 (bit 6)
     - none / 2 pins, 0.337 ns (so-metal-el-1)

so-metal-3 read hold +4.1 ps at FF, the ECO top's own figure. At four times the spacing the coupling is a fifth of
the far input's load, and the rest is its wire of about 340 um from the flop of address bit 6 (4.8 kilohm, 33 fF to
ground), which no spare lies near enough to repeat.

metal-16 (``make metal-clean metal`` at c5ddeac) rebuilt the stage from the committed scripts and gave the same
layout figures as metal-15:

.. code-block:: text

   metal_spares: metal_net_0: spare_band_18 (NAND2x1_ASAP7_75t_R) keeps remap10122/A, spare_band_29 takes the other 6 loads on metal_split_0
   metal_spares: _05698_ is read 269 um from its nearest pin, with no spare near that pin to repeat it
   metal_spares: metal_far_0 is read 268 um from its nearest pin, repeated by spare_axi_12
   metal_spares: 43 changed or repatched endpoints checked for every value of their leaves (up to 20), 0 differ
   metal: 0 violations on the routed nets, 0 between held nets and cells alone
   metal: 0 violations in the final layout
   metal: 0 wiring faults in the final layout

so-metal-4 (sign-off of metal-16, ``--only logic,timing``, 628 s):

.. code-block:: text

   FAIL  equiv        5 of 6 items passed, 187 s
           fail registers: 1 of 9403 registers' next states differ from the synthesised netlist: u_scheduler.timer[2][1]
   FAIL  rtl          5 of 6 items passed, 217 s
   OPEN  electrical   11 of 13 items passed, 242 s
           fail slew/func/SS: 2 pins over; worst spare_axi_5/A 0.337 ns (at most 0.32), spare_axi_34/A 0.3241 ns (at most 0.32)
   PASS  slack        42 of 42 items passed, 243 s
   figures: setup_slack_ns=0.052824 hold_slack_ns=0.003995
   SIGNOFF FAIL llc_slice_metal (not signed off): 11 passed; failed: equiv, rtl; open: electrical

The equivalence failure is not the metal stage's: so-eco-1, the same check on the ECO top that the stage starts
from, fails on the same register (``fail registers: 1 of 9403 registers' next states differ from the synthesised
netlist: u_scheduler.timer[2][1]``), and the cone report lists it under ``start_differs``. so-metal-goals-2
(``--only frozen,goals``) passed ``cells_added``, ``cells_removed``, ``cells_resized`` and ``cells_moved`` at 0 and
``nets_rerouted`` at 50 of at most 50. ``make final-check-llc_slice_metal`` passed all 28 items (22 spares used,
none missing), ``make metal-check-fails`` stopped on its wrong gate (83 endpoints) and on its moved wire, and ``make
metal-scan-shift`` shifted all 40 chains of the metal netlist (``SCAN PASS``).

.. list-table::
   :header-rows: 1

   * - Figure
     - metal-9
     - metal-16
   * - setup at SS, func (flow / sign-off, ps)
     - -91.5 / not run
     - +64.7 / +52.8
   * - setup of the changed registers at SS, func (flow, ps)
     - -91.5
     - +131.9
   * - hold at FF (flow / sign-off, ps)
     - +11.0 / not run
     - +12.2 / +4.0
   * - spares used
     - 20
     - 22
   * - nets rerouted
     - 48
     - 50
   * - slew over 0.32 ns at SS (flow report)
     - 8 pins, worst 0.591 ns
     - none (sign-off: 2 pins, worst 0.337 ns)

Figures
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Start
     - Spares
     - Nets rerouted
     - Setup / hold (ps)
   * - metal-4
     - spare-top-2's top, not timed alike
     - 19
     - 46
     - -693.3 / 11.2
   * - metal-5
     - same
     - 31
     - 62
     - -1,230.2 / 11.6
   * - metal-6
     - same
     - 21
     - 51
     - -382.6 / 11.7
   * - metal-7
     - spare-5's top, 92.1 / 10.7
     - 20
     - 48
     - +16.1 / 9.7
   * - metal-8
     - ECO top, 21.7 / 10.3
     - 20
     - 50
     - +19.0 / 7.9
   * - so-metal-1
     - metal-8
     -
     - 50
     - +36.4 / +4.2
   * - metal-9
     - ECO top with the final spare clusters, 64.7 / 12.2
     - 20
     - 48
     - -91.5 / 11.0
   * - metal-10
     - same
     - 23
     - 53
     - -27.8 / 11.5
   * - metal-11
     - same
     - 22
     - 50
     - +64.7 / 11.9
   * - so-metal-2
     - metal-11
     -
     -
     - +47.3 / -1.0
   * - metal-12 to metal-15
     - same
     - 22
     - 50
     - +64.7 / 12.2
   * - so-metal-3
     - metal-14
     -
     -
     - +53.7 / +4.1
   * - metal-16
     - same
     - 22
     - 50
     - +64.7 / 12.2
   * - so-metal-4
     - metal-16
     -
     - 50
     - +52.8 / +4.0

The start of metal-4 to metal-6 was not timed with the metal stage's timing rules, and the build folder's own
reports of that time belong to a later layout, so the table gives no start figure for them. metal-7's start was
timed with the metal stage's rules. so-metal-1's figures: ``cells_added``, ``cells_removed``,
``cells_resized`` and ``cells_moved`` 0, ``nets_rerouted`` 50. so-metal-4's come from so-metal-goals-2. The sign-off
figures of so-eco-1, the ECO top itself in the same build folder, are +51.2 / +3.9 ps.

Not met and not run
-------------------

Slew is over its limit at two pins at the slow corner in sign-off (so-metal-4: 0.337 ns and 0.324 ns against
0.32 ns), and stands in ``signoff/pending`` (*ECO revision*, "Timing" under "Metal stage"). Both are the far end of a
far input's branch from the slave's address flops to the ``axi`` cluster, about 340 um with no spare between, and
the typical and fast corners are met. The flow's own report finds no pin over.

Sign-off's ``equiv`` and ``rtl`` checks fail on ``u_scheduler.timer[2][1]``, on revision C and on the ECO top that
it starts from (so-eco-1). The register belongs to change b and lies outside the cone, whose report lists it under
``start_differs``, so the metal stage keeps the layout's function there. No row of ``signoff/pending`` holds it.

The other groups of sign-off (bench, gate-level simulation, routing, antenna, power, drop, DRC and LVS) were not run
on revision C, nor the release record. The bench of revision C does not exist yet, so the bench still checks revision
ECO's error log. ``make handoff-metal`` was not run on metal-16.
