# LLC slice top constraints

# Pick the mode
# Sign-off names func or shift. The flow names none and gets flow: func clocks with the scan enable left free.
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode flow
}
if {$mode ni {func shift flow}} {
  error "llc_slice.sdc: unknown mode $mode"
}

# Core clock
if {$mode eq "shift"} {
  set clk_period 10000
} else {
  set clk_period 1250
}
create_clock -name clk -period $clk_period [get_ports clk]

# AXI4-Lite clock
set divider_gate [get_cells -hierarchical -filter "ref_name =~ ICG*" *u_divider*]
if {[llength $divider_gate] != 1} {
  error "llc_slice.sdc: expected one clock gate in the divider, found [llength $divider_gate]"
}
set divider_output [get_pins -of_objects $divider_gate -filter "direction == output"]
if {$mode ne "shift"} {
  # The divider's gate passes every second rising edge of clk, so clk_axi is high for the first half of one clk
  # cycle in two. In shift the gate passes every edge and the slave runs on clk itself.
  create_generated_clock -name clk_axi -source [get_ports clk] -edges {1 2 5} $divider_output
}

# Uncertainty
set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Derates
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# Typical-only SRAM views
# The SRAMs sit inside the partitions, so only a flat netlist holds them here.
set sram_cells [get_lib_cells -quiet {*/fakeram_256x128 */fakeram_256x64 */fakeram7_256x32 */fakeram7_128x64}]
if {[llength $sram_cells]} {
  set_timing_derate -early -cell_delay 0.90 $sram_cells
  set_timing_derate -late -cell_delay 1.10 $sram_cells
}

# Drivers and loads
# The hand-off views are written without driving cells, so that the chip does not count a port driver twice.
if {![info exists ::env(PARTITION_VIEW)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# Test controls
if {$mode eq "func"} {
  # Functional mode holds both test controls low
  set_case_analysis 0 [get_ports test_mode]
  # Functional mode holds the scan enable low
  set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
  # Scan shift opens every clock gate and holds the reset synchronizers inactive
  set_case_analysis 1 [get_ports test_mode]
  # Scan shift holds the scan enable high
  set_case_analysis 1 [get_ports scan_en]
} else {
  # The flow holds test_mode low as in func, since it only selects the gate and reset bypasses
  set_case_analysis 0 [get_ports test_mode]
}

# Port budgets
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
if {$mode eq "shift"} {
  set axi_outside $core_outside
} else {
  set axi_outside [at_mean_arrival clk_axi]
}

# Mesh port on clk
set mesh_inputs [get_ports -filter "direction == input" mesh_*]
set mesh_outputs [get_ports -filter "direction == output" mesh_*]
set_input_delay {*}$core_outside -max 450 $mesh_inputs
set_input_delay {*}$core_outside -min 0 $mesh_inputs
set_output_delay {*}$core_outside -max 500 $mesh_outputs
set_output_delay {*}$core_outside -min 0 $mesh_outputs

# AXI4-Lite port on clk_axi
set axi_inputs [get_ports -filter "direction == input" axi_*]
set axi_outputs [get_ports -filter "direction == output" axi_*]
set_input_delay {*}$axi_outside -max 1100 $axi_inputs
set_input_delay {*}$axi_outside -min 0 $axi_inputs
if {$mode eq "flow"} {
  # In shift, clk_axi is clk through the divider's gate, and these inputs count from clk's mean arrival, which the
  # slave's registers behind the gate trail. The flow holds them against that arrival too, so that hold repair
  # covers both modes, and 15 ps harder, because its estimates on the global routes read these paths about 11 ps
  # better than extraction does (run merge-1: +10.3 ps on the global routes, -1.1 ps extracted in shift at FF).
  set_input_delay {*}$core_outside -min -15 -add_delay $axi_inputs
}
set_output_delay {*}$axi_outside -max 1200 $axi_outputs
set_output_delay {*}$axi_outside -min 0 $axi_outputs

# Divider phase on clk
# div_phase comes from a clk register of the chip divider that serves every slice, so half a cycle is left for the
# wire from that register to the east edge.
set_input_delay {*}$core_outside -max [expr {0.5 * $clk_period}] [get_ports div_phase]
set_input_delay {*}$core_outside -min 0 [get_ports div_phase]

# Scan enable in the flow
# The flow times it against clk, so that scan_en gets a buffer tree and the shift paths get hold repair.
if {$mode eq "flow"} {
  set_input_delay {*}$core_outside -max 0 [get_ports scan_en]
  set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
  # No signed-off mode times scan_en, because func holds it at 0 and shift at 1 by case analysis. It switches only
  # between shift and capture, so the flow gives it eight launching cycles, a 10 ns shift period, with hold kept at
  # the launching edge. This bound builds its tree and repairs shift hold; the chip's test timing must cover it.
  set_multicycle_path -setup -start 8 -from [get_ports scan_en]
  set_multicycle_path -hold -start 7 -from [get_ports scan_en]
}

# Scan data on clk
# The test controller registers scan data beside the east edge and takes a tenth of the cycle at each end. Most
# chains cross the strip to a partition, and the partitions take a fifth of the cycle at their own scan ports.
set_input_delay {*}$core_outside -max [expr {0.1 * $clk_period}] [get_ports scan_in*]
set_input_delay {*}$core_outside -min 0 [get_ports scan_in*]
set_output_delay {*}$core_outside -max [expr {0.1 * $clk_period}] [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out*]
if {$mode ne "shift"} {
  # With scan_en low every scan flop of the top takes D, and the equivalence job proves each placed partition,
  # under scan_en 0, equal to its RTL, in which the scan ports drive nothing. So scan data reach no register
  # outside shift. The partitions' views still carry their scan arcs, and the chains get the eight cycles of shift.
  set_multicycle_path -setup -start 8 -from [get_ports scan_in*]
  set_multicycle_path -hold -start 7 -from [get_ports scan_in*]
  set_multicycle_path -setup -end 8 -to [get_ports scan_out*]
  set_multicycle_path -hold -end 7 -to [get_ports scan_out*]
}

# Reset inputs
# Both resets assert asynchronously into their two-stage synchronizers, which retime the release, so only the wire
# from each pin to its synchronizer is bounded, to one functional clk period.
set reset_ports [get_ports {rst_n rst_axi_n}]
set_max_delay 1250 -ignore_clock_latency -from $reset_ports
# The synchronizers' clear has no hold relation to any clock edge
set_false_path -hold -from $reset_ports
