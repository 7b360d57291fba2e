Final timing against sign-off
=============================

On the route-5 layout of the bank, the flow's final report read setup at -3.5 ps, while sign-off read +14.5 ps on
the same DEF (signoff-12). On the tag it read +46.3 ps against +68.7 ps (signoff-13), and on the top's layout of
top-route-5 +93.1 ps against +114.7 ps (signoff-15). The bank's ``shift`` reports also gave the same figures as
its ``func`` reports, which suggested that the mode was not applied.

The mode was applied. The ``shift`` reports already had the 10,000 ps clock and the scan budgets, and the tag's
``shift`` setup slack was +7,566 ps. The bank's worst setup path is the return-bus feedthrough from ``rbus_in_*``
to ``rbus_out_*``. The output delay at ``rbus_out_*`` is the period less 290 ps, so the feedthrough must end
250 ps after the clock edge, uncertainty included, whatever the period. Its slack is therefore the same in both
modes, and hold does not depend on the period. Sign-off also gives the bank the same figures in both modes
(+14.5 ps setup and +14.7 ps hold at SS).

Cause
-----

The gap came from the timer and the parasitics of the final timing step, not from the mode. The flow's reports
were timed with the layout tool, which differs from OpenROAD, whose timer sign-off uses, in two ways. Its
extraction also differs from OpenROAD's. The sessions of run flowrep-1 split the gap on the worst ``func`` path at
the slow corner. Each read the route-5 layout with the same constraints, and in each the parasitics were read
before the constraints, as sign-off does.

.. list-table::
   :header-rows: 1

   * - Timer
     - Parasitics
     - ``llc_bank`` setup (ps)
     - ``llc_tag`` setup (ps)
   * - layout tool, as in the flow
     - ``final.spef``
     - -5.9
     - +46.3
   * - layout tool
     - OpenROAD's extraction
     - -14.4
     - +54.4
   * - layout tool, gate inputs timed one by one
     - OpenROAD's extraction
     - -14.4
     - +68.7
   * - OpenROAD
     - ``final.spef``
     - +23.1
     - +59.9
   * - OpenROAD
     - OpenROAD's extraction
     - +14.5
     - +68.7
   * - sign-off (signoff-12, signoff-13)
     - its own extraction
     - +14.5
     - +68.7

The rows on OpenROAD's extraction read the SPEF that sign-off extracted from the same DEF. OpenROAD's own
extraction of the bank's ``final.def`` gave a file with the same totals (cause 3 below), and the new reports give
sign-off's slack on every level.

The three causes are these:

1. Output delays with a reference pin. The bank's port budgets count from the clock arrival at a register near
   the mean (``at_mean_arrival``). The layout tool takes the capture edge at that pin from its early arrival,
   derated by 0.95, and OpenROAD from its late arrival. That alone costs the feedthrough 29 ps. The layout tool,
   on OpenROAD's parasitics:

   .. code-block:: text

                   38.6    4.6  180.3 ^ read_check_q[29]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                         100.0  280.3 v input external delay
                                415.8   data arrival time
                        1250.0 1250.0   clock clk (rise edge)
                   31.7    3.3 1401.4 ^ read_check_q[29]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                         -40.0 1361.4   clock uncertainty
                        -960.0  401.4   output external delay
                                -14.4   slack (VIOLATED)

   Sign-off, on the same data path (135.5 ps from the input port to the output port in both):

   .. code-block:: text

                    0.0414    0.0020    0.1806 ^ input_data_q[317]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
                              0.1000    0.2806 v input external delay
                                        0.4161   data arrival time
                              1.2500    1.2500   clock clk (rise edge)
                    0.0414    0.0020    1.4306 ^ input_data_q[317]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
                             -0.0400    1.3906   clock uncertainty
                             -0.9600    0.4306   output external delay
                                        0.0145   slack (MET)

   No setting of the layout tool was found that changes this.

2. Gate inputs that share a signal. The layout tool by default times such inputs as switching together, and
   OpenROAD times each arc alone. On the tag's path from ``s2_count_index[23]`` to ``u_op_queue.op_bank[1]`` the
   gates ``_31660_`` (AO32x1, A1 and B1 on one net), ``_35955_`` (AO332x1, A1, B1 and C1 on one net) and
   ``_42099_`` (OA332x1, A1, B1 and C1 on one net) took 38.3, 50.3 and 56.1 ps against 34.9, 43.2 and 46.8 ps, and
   the path's slack was +54.4 ps against +75.1 ps. With its inputs timed one by one the layout tool gave sign-off's
   +68.7 ps on the tag.

3. Extraction. The flow's ``final.spef`` comes from the layout tool's extraction. OpenROAD's extraction, with the
   platform's RC settings loaded so that the cut layers carry the kit's via resistance, writes a SPEF equal to
   sign-off's (51.18 pF of wire capacitance and 8.54 Mohm summed over the bank's nets in both). The flow's file has
   53.37 pF and 8.45 Mohm. On OpenROAD's timer it moved the bank's worst path 8.6 ps up and the tag's 8.8 ps down.

The reference pin also moves with the parasitics. The flow read the constraints before the SPEF, so the register
nearest the mean was picked before the wires were loaded (``read_check_q[13]``, -3.5 ps against -5.9 ps with the
SPEF read first).

With the stock Liberty, OpenROAD has a trap of its own in ``shift``. The kit's clock gates pass the falling clock
edge under the condition ``(ENA) + (!ENA * SE)``, and with ``test_mode`` (SE) held at 1 the gated registers then go
untimed. On the bank this moved the worst ``shift`` hold at SS from +14.7 to +58.2 ps (flowrep-1).

Fix
---

The final timing now runs in OpenROAD on ``final.def``, one session for each mode and corner. Each session reads
that corner's Liberty, with copies of the sequential libraries that drop the clock gates' arc condition, extracts
the parasitics with the platform's rules after its RC settings, reads the SPEF, the constraints of the mode and
the SPEF again, and then writes the same reports as before, with the mode added to the summary. The copies are
made once for each corner in ``build/timing_libs/``, and the rule fails unless it drops one condition for each
clock gate (10 in each library). It failed, as it must, on a library whose condition had been edited.

Run flowrep-2 is ``make THREADS=2`` on the eight final summaries of the two partitions (route-5 layouts), and
flowrep-3 the same on the top's four (top-route-5 layout, on the routed partition views). A bank session took
about half a minute and a tag or top session about two minutes, on a loaded machine.

.. list-table::
   :header-rows: 1

   * - Level
     - Mode
     - Corner
     - Setup before (ps)
     - Setup after
     - Setup, sign-off
     - Hold before (ps)
     - Hold after
     - Hold, sign-off
   * - ``llc_bank``
     - ``func``
     - SS
     - -3.5
     - +14.5
     - +14.5
     - +15.7
     - +14.7
     - +14.7
   * - ``llc_bank``
     - ``func``
     - FF
     - +50.7
     - +64.2
     - +64.2
     - +5.5
     - +7.1
     - +7.1
   * - ``llc_bank``
     - ``shift``
     - SS
     - -3.5
     - +14.5
     - +14.5
     - +15.7
     - +14.7
     - +14.7
   * - ``llc_bank``
     - ``shift``
     - FF
     - +50.7
     - +64.2
     - +64.2
     - +5.5
     - +7.1
     - +7.1
   * - ``llc_tag``
     - ``func``
     - SS
     - +46.3
     - +68.7
     - +68.7
     - +16.3
     - +16.6
     - +16.6
   * - ``llc_tag``
     - ``func``
     - FF
     - +248.4
     - +258.0
     - +258.0
     - +7.6
     - +8.7
     - +8.7
   * - ``llc_tag``
     - ``shift``
     - SS
     - +7,566.0
     - +7,591.7
     - +7,591.7
     - +16.3
     - +16.6
     - +16.6
   * - ``llc_tag``
     - ``shift``
     - FF
     - +7,771.0
     - +7,786.2
     - +7,786.2
     - +7.6
     - +8.7
     - +8.7
   * - ``llc_slice``
     - ``func``
     - SS
     - +93.1
     - +114.7
     - +114.7
     - +25.5
     - +27.6
     - +27.6
   * - ``llc_slice``
     - ``func``
     - FF
     - +377.1
     - +385.5
     - +385.5
     - +8.7
     - +7.6
     - +7.6
   * - ``llc_slice``
     - ``shift``
     - SS
     - +906.4
     - +910.6
     - +910.6
     - +25.5
     - +27.6
     - +27.6
   * - ``llc_slice``
     - ``shift``
     - FF
     - +1,078.3
     - +1,080.0
     - +1,080.0
     - +8.7
     - +7.6
     - +7.6

Before is the flow's final reports of route-5 and top-route-5, after is flowrep-2 and flowrep-3, and sign-off is
signoff-12, signoff-13 and signoff-15. Every level now agrees with sign-off to 0.1 ps in every mode and corner that
the flow reports. The top's old fast-corner hold (+8.7 ps) had been 1.1 ps better than sign-off's.

The sign-off figures were also taken again on the same copies of the partitions' layouts, with
``signoff run signoff/NAME.toml -j 2 --only timing`` (flowrep-4 on the bank, flowrep-5 on the tag). Each gave the
figures of signoff-12 and signoff-13 to the femtosecond, with SIGNOFF PARTIAL, since the other checks were left
out.

The divided clock with both corners loaded
------------------------------------------

With several corners in one session, the timer can give a divided clock the slow corner's latency up to its divider
at the fast corner too, and a flow would then repair hold misses that sign-off, one corner at a time, does not see.
The top's ``clk_axi`` is such a clock (a generated clock on the divider's clock gate), and the stages after
placement load both corners. Run latency-1 (``make latency-probe``) opened the top's final layout of run clean-4
with its SPEF twice in the layout tool, once with the slow and the fast corner loaded as the routing stage loads them and once with the fast
corner alone, and reported at the fast corner the hold path into ``u_axi.axi_rdata[22]`` (launched and captured by
``clk_axi``) and the input path from ``div_phase`` to ``u_divider.gate_enable``:

.. list-table::
   :header-rows: 1

   * - At the fast corner
     - Slow and fast loaded
     - Fast alone
   * - ``clk_axi`` at the divider's gate output, early and late
     - 188.70 and 215.54 ps
     - 188.70 and 215.54 ps
   * - ``clk_axi`` at ``u_axi.axi_rdata[22]``, early and late
     - 256.69 and 293.70 ps
     - 256.69 and 293.70 ps
   * - hold slack into ``u_axi.axi_rdata[22]``
     - 66.28 ps
     - 66.28 ps
   * - hold slack from ``div_phase`` to ``u_divider.gate_enable``
     - 23.72 ps
     - 21.11 ps

The divided clock's arrivals are the same in both sessions, so the flow does not give ``clk_axi`` the slow
corner's latency at the fast corner, and this does not explain the flow's reading of the AXI4-Lite paths (see the
run record of the AXI4-Lite hold in ``runs/clock_tree_scan_order.rst``). The input path from ``div_phase`` differs
in its reference: the constraints count port delays from the register whose clock arrival is nearest the mean, and
with both corners loaded that register is ``u_return.stage_la[0][11]`` (255.05 ps at the fast corner), with the fast
corner alone ``u_read.head[0]`` (252.45 ps). In the flow's sessions with both corners loaded, the core clock's
port budgets at the fast corner therefore count from an edge 2.6 ps later, so input hold reads 2.6 ps better and
output hold 2.6 ps worse than with the fast corner alone, which is how sign-off loads the corners (sign-off
extracts again and may name another register near the mean).
The final timing reports run one corner a session and are not affected. Only these two paths were compared; the
logs are ``build/checks/latency_probe_two.log`` and ``latency_probe_one.log`` of ``make latency-probe``
(``scripts/latency_probe.mk``, ``scripts/latency_probe.tcl``), run in clean-4's build folder at one thread.

Open points
-----------

* The typical corner, which sign-off also times, has no final report in the flow.
* The placement, clock tree and routing stages still repair with the layout tool's timer, which reads the bank's
  feedthrough about 29 ps and the tag's shared-input gates about 14 ps worse than sign-off. This makes their
  repair conservative on such paths. Timing shared inputs one by one in those stages would match sign-off, but it is a
  setting of the layout tool and would rebuild both signed-off partitions, so it has not been made.
* ``final.spef``, which the partition views, ``make flat-timing`` and the hand-off read, still comes from the
  layout tool's extraction, with 4.3% more wire capacitance than sign-off's on the bank. The flat timing also
  runs in the layout tool, so it shares the two timer differences above. Neither was changed here.
* The flat-timing table of hold "alone" in the verification document quotes the old final reports (bank +15.7
  and +5.5 ps, tag +16.3 and +7.6 ps at SS and FF), which now read +14.7, +7.1, +16.6 and +8.7 ps.
* The final stage still writes reports of its own (``reports/final_summary.txt``, ``final_setup.txt`` and
  ``final_hold.txt``), in one session with both corners loaded, after an extraction that by the layout tool's
  documentation is not handed to its timer. They read the bank at +61.8 ps setup and -6.1 ps hold, the tag at
  +140.4 and -5.7 ps and the top at +172.7 and -3.4 ps. Nothing reads them, and they are not the final timing.
