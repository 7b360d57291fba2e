Crosstalk bound on the release 1.1 layouts
==========================================

Status: failed. With every coupling capacitor doubled at SS, setup fails in the bank, the tag partition, the top
and the flat design. With coupling removed at FF, hold fails at the top's ``mesh_evict_ready`` input. Nothing in
the flow was changed. The causes and the fixes proposed for them are below.

Runs xtalk-1 and xtalk-2 took the final layouts of every level of run clean-4 (release 1.1), copied into a build
folder of their own, and the partitions' timing views and ``build/timing_libs`` with them. ``make -n`` showed that
no target of the check rebuilds them. The method and the reports are described in *Verification*, "Crosstalk
bound".

* xtalk-1: ``make THREADS=3 xtalk`` at commit ef25082, on the parasitics of the flow's final timing (OpenROAD's
  extraction for the base levels, the layout tool's for the ECO levels, ``final.spef`` for the flat design). It
  took 889 s.
* xtalk-cal-1: ``make THREADS=3 flat-timing`` and ``make THREADS=3 xtalk-calibration`` at ef25082. All 24 runs
  gave their reference summary line for line, for example
  ``PASS xtalk-calibration/llc_bank/func/slow: 12 lines equal to build/llc_bank/reports/final_func_slow_summary.txt
  (setup_wns_ps 9.5, setup_tns_ps 0.0, hold_wns_ps 12.3)``. ``make THREADS=3 xtalk-fails`` passed.
* xtalk-2: ``make THREADS=3 xtalk XTALK_PARASITICS=signoff XTALK_SIGNOFF_DIR=/var/cache/clean-4/build/signoff`` at
  commit b803fd4, on sign-off's own extraction of each level from run clean-4.

The base levels read the same capacitance per net in both runs: OpenROAD's extraction in the final timing equals
sign-off's ``SS.spef`` for ``llc_bank``, ``llc_tag`` and ``llc_slice`` (largest difference of a net's total
5e-08 pF), so their figures are the same. The layout tool's extraction, which the ECO levels and the flat design
read in xtalk-1, carries less coupling:

.. list-table::
   :header-rows: 1

   * - Level
     - OpenROAD and sign-off: total, coupling (pF)
     - Layout tool: total, coupling (pF)
   * - ``llc_bank``
     - 51.3, 31.7 (61.7%)
     - 53.7, 25.4 (47.4%)
   * - ``llc_tag``, ``llc_tag_eco``
     - 37.8, 17.4 (46.1%); 38.0, 17.6
     - 41.4, 9.7 (23.4%); 41.6, 9.7
   * - ``llc_slice``, ``llc_slice_eco``
     - 95.1, 54.1 (56.9%); 95.6, 54.4
     - 101.7, 42.2 (41.5%); 102.2, 42.4

Results
-------

Setup is judged at SS with coupling x2 and hold at FF with coupling x0. The flow's figure is the final timing of
the same mode and corner (the flat design's from ``make flat-timing``). In ``shift`` the bank fails setup as in
``func`` (-44.0 ps, 141 endpoints), since its feedthrough budgets do not depend on the period. Every other level
passes setup in ``shift``, and hold in ``shift`` is within 0.5 ps of ``func``, so only ``func`` is shown.

.. list-table::
   :header-rows: 1

   * - Level, ``func``
     - Setup, flow (ps)
     - Setup x2, xtalk-1 (ps, failing endpoints)
     - Setup x2, xtalk-2
     - Hold, flow (ps)
     - Hold x0, xtalk-1
     - Hold x0, xtalk-2
   * - ``llc_bank``
     - +9.5
     - -44.0 (142)
     - -44.0 (142)
     - +9.2
     - +4.5
     - +4.5
   * - ``llc_tag``
     - +70.5
     - -29.6 (9)
     - -29.6 (9)
     - +10.3
     - +4.7
     - +4.7
   * - ``llc_slice``
     - +128.2
     - -28.3 (2)
     - -28.3 (2)
     - +5.9
     - -12.0 (1)
     - -12.0 (1)
   * - ``llc_tag_eco``
     - +46.7
     - -8.2 (7)
     - -42.8 (23)
     - +10.5
     - +10.0
     - +5.4
   * - ``llc_slice_eco``
     - +66.2
     - +28.9
     - -40.9 (3)
     - +8.8
     - -8.7 (1)
     - -12.9 (1)
   * - flat design
     - +41.7
     - -126.4 (256)
     - -249.3 (548)
     - +10.0
     - -3.9 (1)
     - -10.0 (2)

12 of the 24 runs failed in xtalk-1 and 13 in xtalk-2. The worst paths, with the longest net of each, from
``xtalk_summary.txt`` and ``failing_paths.tsv`` (slew is the worst edge at the load pin under the scaled coupling):

.. list-table::
   :header-rows: 1

   * - Run, level
     - Slack (ps)
     - Path
     - Longest net: length, coupling share, slew
   * - xtalk-1, ``llc_bank`` SS
     - -44.0
     - ``rbus_in_data[169]`` to ``rbus_out_data[169]``
     - ``port_net8971``: 104.9 um, 0.80, 263.3 ps
   * - xtalk-1, ``llc_tag`` SS
     - -29.6
     - ``g_tag_way[3].u_way.pending_set[0][2]`` to ``pending_entry[0][59]``
     - ``net2788``: 55.9 um, 0.69, 152.1 ps
   * - xtalk-1, ``llc_slice`` SS
     - -28.3
     - ``u_axi.access_read_address[11]`` to ``u_axi.axi_rdata[14]``
     - ``net9904``: 110.3 um, 0.74, 207.9 ps
   * - xtalk-1, ``llc_slice`` FF
     - -12.0
     - ``mesh_evict_ready`` to ``u_evict.evict_done``
     - ``mesh_evict_ready``: 92.2 um, 0.52, 22.4 ps
   * - xtalk-2, ``llc_tag_eco`` SS
     - -42.8
     - ``g_tag_way[2].u_way.pending_set[0][2]`` to ``g_tag_way[3].u_way.pending_entry[0][59]``
     - ``net2840``: 56.7 um, 0.47, 75.3 ps
   * - xtalk-1, flat SS
     - -126.4
     - ``u_scheduler.cmd_buf[0]`` to ``u_bank3/input_data_q[394]``
     - ``u_bank0/wbus_in_data[394]`` to ``u_bank3``: 91.3 um each, 0.81, up to 353.5 ps

Cause
-----

Most failing paths cross long wires whose capacitance is mostly coupling. Over the whole bank, nets of 50 um or
more carry 66% coupling, and the 157 such nets on the bank's failing paths average 79%. Of the bank's 142 failing
endpoints, 137 are the write-bus and return-bus feedthroughs. The worst one is a single wire:

.. code-block:: text

   flow, SS:      1   29.1   87.5   32.7  315.1 v port_buffer11094/Y (BUFx3_ASAP7_75t_SL)
                        126.5   33.9  348.9 v remap5986/B2 (AO22x2_ASAP7_75t_SL)
   coupling x2:   1   51.9  152.4   36.9  333.7 v port_buffer11094/Y (BUFx3_ASAP7_75t_SL)
                        229.8   65.7  399.4 v remap5986/B2 (AO22x2_ASAP7_75t_SL)

``port_net8971`` runs 104 um straight on M6 beside the other bits of the return bus, driven by a BUFx3 port
buffer. Its edge at the load is already 126.5 ps in the flow, and doubled coupling adds 32 ps of wire delay and
almost doubles the edge. In the flat design the write bus to bank 3 crosses banks 0 to 2, and each crossing is one
output buffer driving 40 um in the bank before, the channel and 91.3 um in the next bank (0.81 coupling share).
Under doubled coupling its edges reach 349 to 354 ps, over the library's limit of 320 ps. The top's failing setup
path is the AXI4-Lite read data across the strip, nine repeated wires of 88 to 110 um (0.63 to 0.76 coupling
share, edges of 178 to 304 ps under x2). The top's route stage runs without the repair against crosstalk
(``CROSSTALK_REPAIR=0``), but the partitions keep that repair and fail too. The tag partition's paths are deep
logic with several nets of 40 to 56 um, and no single wire dominates.

The hold miss at the top is an input wire that loses its coupling. From ``mesh_evict_ready`` two nets of 92.2 um
and 80.4 um (0.52 and 0.68 coupling share) reach ``u_evict.evict_done``. With coupling removed, these wires and
their two cells are 27.5 ps faster, and the path's 14.6 ps of hold slack in the flow becomes -12.0 ps. The input
delay and the capture clock move by 22.9 and 23.9 ps together (the input delay counts from the mean clock
arrival), so nearly all of the change is the wire.

Probes of the fix
-----------------

These sessions were made outside the make targets, with the same libraries, constraints and scaled parasitics as
xtalk-1. "Long nets at x1" keeps the coupling of every net of 50 um or more at its extracted value while all others
are doubled or removed, which is what shielding or double spacing of those wires would give under this bound.

.. list-table::
   :header-rows: 1

   * - Probe
     - Nets of 50 um or more
     - Setup x2 (ps, failing)
     - Hold x0 (ps)
   * - ``llc_bank`` as in xtalk-1
     - 2,015
     - -44.0 (142)
     -
   * - ``llc_bank``, 1,261 buffers on those nets made BUFx12f
     -
     - -23.4 (54)
     -
   * - ``llc_bank``, long nets at x1
     -
     - -18.9 (9)
     -
   * - ``llc_slice``, long nets at x1
     - 4,222
     - +74.0
     - +2.6
   * - flat design, long nets at x1 (layout tool's extraction)
     - 2,016, 1,198, 4,222
     - -8.3 (5)
     -

Stronger drivers alone halve the bank's miss. Shielding or spacing the long wires clears the top and leaves
8.3 ps of the flat design's miss, on one write-bus path into bank 3 and on each bank's ECC check tree. The bank's
remaining 9 endpoints are that tree (``read_data_q[17]`` to ``output_ce_q``, -18.9 ps) and return-bus ports with
short nets, where the bound meets many short wires on one path.

Proposed fix, at the cause and not made here: route the bank's feedthrough buses (``wbus_*`` and ``rbus_*``, and
the top's strip-long nets) with a shield or double spacing, and give the feedthroughs a repeater at mid-bank or a
slew target for nets over about 50 um at placement, so that no edge on them exceeds about 110 ps before coupling.
Restoring the top's route-stage repair against crosstalk would reach only the top's own nets. The partitions keep
that repair and still fail, and their misses and the flat design's are the larger ones. For hold, the ``mesh_*`` inputs need a hold margin that covers their wire delay without coupling, or the
same shielding.

What failed or was not checked
------------------------------

* The bound has no timing windows: every neighbour is taken to switch at the worst moment, which is pessimistic
  for logic such as the tag's ``pending_set`` paths and the bank's ECC tree. The coupling of clock nets is scaled
  too, so launch and capture clocks move in the same direction and no clock-to-data crosstalk is bounded. No glitch
  analysis was made, and the typical corner was not run.
* At SS with coupling x2 the top's hold reads -4.2 ps (3 endpoints), and the flat runs judge hold at SS too; the
  level runs judge only setup at SS and hold at FF.
* The ECO levels and the flat design are timed in the layout tool, as the flow's final timing does, and in xtalk-1
  on its extraction, so their xtalk-1 figures understate the bound. xtalk-2 gives them sign-off's parasitics. The
  flow's final timing of the ECO levels also still runs in the layout tool without the copied sequential
  libraries, unlike the base levels.
* The probes are single sessions with scratch scripts that are not part of the repository. No layout was changed,
  and no fix was built or signed off.

Release 1.2 layouts (run xtalk-3)
---------------------------------

``make THREADS=3 xtalk`` on the layouts with spare cells (spare-6 partitions, spare-7 top, spare-eco-1 ECO levels),
with the flow's extraction:

.. list-table::
   :header-rows: 1

   * - Level
     - Setup, coupling x2 at SS (func)
     - Hold, coupling x0 at FF (func)
   * - ``llc_bank``
     - -39.2 ps, 160 of 5,321 endpoints
     - +4.7 ps
   * - ``llc_tag``
     - -2.6 ps, 1 endpoint
     - +5.9 ps
   * - ``llc_slice``
     - +7.0 ps
     - -2.0 ps, 1 endpoint
   * - ``llc_tag_eco``
     - +7.4 ps
     - +10.4 ps
   * - ``llc_slice_eco``
     - -38.9 ps, 1 endpoint
     - -4.9 ps, 1 endpoint
   * - flat
     - -201.6 ps, 315 of 57,023 endpoints
     - -2.4 ps, 3 endpoints

12 of the 24 runs fail, as on release 1.1. The bank's misses are still the bus feedthroughs; the top's setup now
passes and its hold fails by 2 ps. The ECO levels read the layout tool's extraction, which carries less coupling,
so their figures understate the bound. The fix at the cause (spacing or shielding the nets of 50 um or more) is not
in the flow yet.
