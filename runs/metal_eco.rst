Revision C as a metal-only change
=================================

Runs metal-4 to metal-8 built the metal stage (*ECO revision*, "Metal stage") and ran it, first on copies of the
base top with spares and the base RTL with change c, then with ``make metal`` on the ECO top of release 1.2
(spare-eco-1's layouts and partition views, copied into a build folder of its own). Run so-metal-1 signed the result
off with ``--only logic,timing``. Every run used ``THREADS=4``. The timing figures are the stages' own final timing
at func, slow corner for setup and fast corner for hold.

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

The start of metal-4 to metal-6 was not timed with the metal stage's timing rules, and the build folder's own
reports of that time belong to a later layout, so the table gives no start figure for them. metal-7's start was
timed with the metal stage's rules. so-metal-1's figures: ``cells_added``, ``cells_removed``,
``cells_resized`` and ``cells_moved`` 0, ``nets_rerouted`` 50.

Not met and not run
-------------------

Slew is over its limit at five pins at the slow corner (*ECO revision*, "Timing" under "Metal stage"), and stands
in ``signoff/pending``: the far term crosses 550 um on one spare buffer, with no spare cluster between the AXI4-Lite
end and the register block, and the north band copy of data bit 31 drives a new branch to the register block. No
spare fixes either on this base layout.

The other groups of sign-off (bench, gate-level simulation, routing, antenna, power, drop, DRC and LVS) were not run
on revision C, nor the release record. The bench of revision C does not exist yet, so the bench still checks revision
ECO's error log.
