Slave reset and change b hold mends
===================================

Two faults in the RTL were mended after release 1.2, and the three tops were built and signed off again on the
partitions of that release. The AXI4-Lite slave could hang after a core reset alone (in every revision), and change
b's hold could not reach a bank in its last busy cycle (revisions ECO and C). The faults, their mends and the tests
that fail before them are in *Design review* and in the commit messages; this record covers the layout and sign-off
runs. Every run is in the working build folder at THREADS=8, from a build folder that started empty on a new machine.

Layout runs
-----------

mend-1 is the layout that was signed off, built at commit ed634cb. It took these steps, each of which changed what
the next one built:

* The first base top stopped at placement: the ``band`` spare cluster named the read data flops by their old name
  (``u_axi.axi_rdata*``), and the spare script stops on a pattern that matches nothing.
* ``make eco`` stopped after the patch. The mended scheduler's cone left one new gate whose only load was a base gate
  that the rewiring made dead, the sweep removed both, and the stage then read the removed cell. The stage now finds
  its new cells again by name after the sweep.
* ``make metal`` on that ECO top wired 28 spares and rerouted 61 nets, and its final timing read setup -106.9 ps on
  revision C. The far term from the east end had one hop of about 600 um, since the ``axi`` cluster, at the median
  of all the slave's flops, lay 160 um from the read data, and the hop search took a second buffer beside the first,
  which left a BUFx2 driving the whole wire:

  .. code-block:: text

        2   77.4  637.6  129.5  772.7 ^ spare_address_11/Y (BUFx2_ASAP7_75t_R)
              1104.5  337.2 1109.8 ^ spare_band_41/A2 (OAI21x1_ASAP7_75t_R)
                            -106.9   slack (VIOLATED)

* A stop of the hop search must now bring the wire at least 50 um nearer its readers. With the nearest cluster
  ahead taken, the far term hopped about 400 um to the ``axi`` cluster, and the flow read 463 ps of slew at its pin
  (limit 320 ps). The ``axi`` cluster at the median of the write data alone (x = 448 um) still left a hop of 393 um
  and 455 ps.
* Sign-off's slack check on the base top with the ``axi`` cluster at the write data's median (run mend-slack-1,
  ``--only slack``) failed hold at FF by 2.1 ps at 13 endpoints, all on bank 0's return bus into
  ``u_return.line_data``, where the route stage had repaired hold to 15 ps on the global routes:

  .. code-block:: text

        fail hold/func/FF: -0.002132 ns (at least 0), u_bank0/rbus_out_data[53] to u_return.line_data[53]$_DFF_P_/D; 13 of 21554 endpoints miss, by 0.009643 ns in all

  The route stage now repairs hold to 25 ps on the global routes. That mended the miss, but the top now carries
  6,491 hold cells (5,344 of them HB1xp67, against 1,249 hold cells in release 1.1) and 35,709 placed cells
  against 29,077 in release 1.2. A repair of the missed endpoints alone on the routed top should cost far fewer
  cells. It was not tried, and is left open.
* The ``axi`` cluster now stands at x = 420 um and a one-group ``relay`` cluster at x = 620 um, both at the height of
  the write data, so that the far term's hops are 228, 202 and 279 um. No pin is over the slew limit.

.. list-table::
   :header-rows: 1

   * - Level
     - Release 1.2 (rel-12), setup / hold in sign-off (ps)
     - mend-1, flow's final timing, setup / hold (ps)
     - mend-1, sign-off, setup / hold (ps)
   * - ``llc_slice``
     - +43.7 / +6.4
     - +91.4 / +15.5
     - +91.4 / +15.5
   * - ``llc_slice_eco``
     - +40.5 / +6.4
     - +57.0 / +14.3
     - +74.1 / +14.1
   * - ``llc_slice_metal``
     - +40.7 / +5.9
     - +57.0 / +14.3
     - +52.3 / +14.0

The ECO stage added 127 cells to the top and removed 6, with none resized or moved (release 1.2: 100 and 4). The
metal stage wired 31 spares and rerouted 67 nets (release 1.2: 20 and 49), which is over revision C's goal of 50
(*ECO revision*, "Nets and layers").

Sign-off
--------

The partitions' whole runs in the same build gave SIGNOFF PASS with the release bars and the figures of rel-12:
bank +11.9 / +9.1 ps, tag +72.0 / +10.0 ps, tag ECO +71.4 / +10.0 ps with 69 cells changed. Each top then had a whole
run with ``--record``, one at a time at ``-j 8``, which renewed its rows of ``runs/signoff.csv``:

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Time
     - Goals
   * - ``llc_slice``
     - SIGNOFF PASS, 29 passed
     - 4,159 s
     - none
   * - ``llc_slice_eco``
     - SIGNOFF PASS, 30 passed
     - 3,963 s
     - 127 cells added, 0 resized, 0 moved
   * - ``llc_slice_metal``
     - SIGNOFF OPEN, 29 passed, goals open
     - about 4,100 s
     - 0 cells added, removed, resized or moved; 67 nets rerouted (at most 50)

.. code-block:: text

   SIGNOFF PASS llc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS llc_slice_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
   OPEN  goals        6 of 7 items passed, 0 s
           fail nets_rerouted: 67 (at most 50)
   SIGNOFF OPEN llc_slice_metal (not signed off): 29 passed; open: goals; not applicable: antenna, rebuilt, faults, record

Every own script passed on these layouts (``runs/excerpts/mend-1_scripts.txt``): scan shift through all 40 chains of
each revision, the four-state reset check, flat timing (setup +49.5 ps, hold +9.8 ps), the final-layout checks
(revision C with its 31 spares) and each script's failing input. The top's spare picture and routed picture in the
documents are of these layouts. CI passed 28 of 28 steps on ed634cb (run ci-11, 1,450 s of steps), on 562c52c
(run ci-10) and on ae8b8a8, the commit of this record (run ci-12, 1,339 s).

Not run or not met
------------------

* ``nets_rerouted`` of revision C: 67 against a goal of at most 50, listed in ``signoff/pending``.
* The crosstalk bound (``make xtalk``) was not run on the new tops.
* DRC on the new tops ran on sign-off's default draw only.
* ``make handoff`` was not run on the new tops.
* No release run from a clean checkout was made of these layouts.
* Every script of the ECO and metal stages ran on the new layouts, so none is left unused.
