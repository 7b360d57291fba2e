# Top level settings

# RTL and partitions
# The partitions are black boxes here and come in as the views of their own flow.
llc_slice_RTL := rtl/llc_pkg.sv rtl/llc_ecc_pkg.sv $(filter-out rtl/llc_pkg.sv rtl/llc_ecc_pkg.sv,$(wildcard rtl/*.sv))
llc_slice_PARTITIONS := llc_bank llc_tag
llc_slice_BLACKBOXES := llc_bank llc_tag
llc_slice_SCAN_CHAINS := 12

# Floorplan
# Channels are 10 um, 12 um beside the tag partition, with 2 um kept free of cells around every partition. The
# north band carries the clock trunk, resets, scan and configuration wires, and the east end the AXI4-Lite slave.
# The die is frozen with the RTL at 808.704 x 151.2 um (122,276 um2, within the specification's goal).
llc_slice_floorplan := CHANNEL=10 TAG_CHANNEL=12 MAX_CHANNEL=12 KEEPOUT=2 BAND=10 EAST_END=20 \
  OUTLINE_LATTICE=1.728 OUTLINE_LATTICE_Y=4.32 DIE_WIDTH=808.704 DIE_HEIGHT=151.2

# Placement
llc_slice_place := PLACE_DENSITY=0.50

# Clock tree
# The partitions' timing models carry their own tree's latency at the clk pin, and the builder clocks each
# partition that much earlier than the top's registers. The scan enable keeps a fifth of its slew limit in hand
# on placement estimates, and a tenth on global routes. The top's constraints time scan_en in the flow, so only
# the cells of its tree are held.
llc_slice_cts := CLOCK_BUFFER=BUFx12f_ASAP7_75t_SL MAX_SKEW=30 MAX_CLOCK_SLEW=50 SETUP_MARGIN=10 HOLD_MARGIN=10 \
  SCAN_ENABLE_SLEW_MARGIN=20 SCAN_ENABLE_HOLD=cells

# Routing
llc_slice_route := ROUTE_ADJUSTMENTS="M2-M7 0.25" SETUP_MARGIN=10 HOLD_MARGIN=10 ROUTE_MAX_MISS=25 \
  SCAN_ENABLE_SLEW_MARGIN=10 SCAN_ENABLE_HOLD=cells
