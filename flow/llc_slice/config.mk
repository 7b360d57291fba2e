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

# Spare cells
# Thirty groups, about 1.6% of the cells. The registers block sits in the hub beside bank 0, next to the event
# sources that it counts, and gets its own cluster. The AXI4-Lite slave's flops lie along the north band, its
# handshake flops and access addresses from the middle to the east end, its write data in the middle and its
# read-data registers at the west end above the hub, where the register path turns down to the registers block.
# The address cluster sits at the handshake and address flops, where a register decode starts, and the band
# cluster at the read data. A signal from the east end to the registers block runs about 600 um along the north
# band and down into the hub, and one spare buffer drives at most 300 um of it within the slew limit. The axi
# cluster, at the height of the write data, and a one-group relay cluster therefore stand at x = 420 and 620 um, so
# that no stop is more than 300 um from the next. The scheduler and the hub's port
# registers and return path get the others. A third of the top's cells are flops, so each group has two.
llc_slice_spares := SPARE_FLAVOUR=R SPARE_CLUSTERS="registers:8:u_registers.* axi:4:u_axi.access_write_data*:420 band:3:u_axi.read_data* \
  relay:1:u_axi.access_write_data*:620 scheduler:7:u_scheduler.* hub:5:u_request.*+u_miss.*+u_return.* \
  address:2:u_axi.*_seen*+u_axi.busy*+u_axi.prefer_read*+u_axi.write_ready*+u_axi.axi_?valid*+u_axi.axi_arready*+u_axi.*_address*" \
  SPARE_MIX="NAND2x1:2 NOR2x1:2 INVx2:2 AOI21x1:1 OAI21x1:1 AOI22x1:1 OAI22x1:1 XOR2x1:1 BUFx2:1 BUFx4:1 TIEHIx1:1 \
  TIELOx1:1 SDFHx1:2"

# Placement
# Every tied pin gets its own tie cell, a micron from it where the rows allow. The synthesized netlist has one tie
# cell of each value, and the tree of buffers behind it ran up to bank 3's return-bus inputs, which the top ties
# to zero. Setup is repaired at placement too. The AXI4-Lite read-data registers sit 600 um from their pins, and
# on the placement views of the partitions the buffers of design repair alone missed their output budget.
llc_slice_place := PLACE_DENSITY=0.50 TIE_SEPARATION=1 PLACE_SETUP_MARGIN=10 $(llc_slice_spares)

# Clock tree
# The partitions' timing models carry their own tree's latency at the clk pin, and the builder clocks each
# partition that much earlier than the top's registers. The scan enable and test_mode keep a fifth of their slew
# limit in hand on placement estimates, and a tenth on global routes. The top's constraints time scan_en in the
# flow, so only the cells of its tree are held. Hold repair pads with the delay cells.
llc_slice_cts := CLOCK_BUFFER=BUFx12f_ASAP7_75t_SL MAX_SKEW=30 MAX_CLOCK_SLEW=50 SETUP_MARGIN=10 HOLD_MARGIN=10 \
  SCAN_ENABLE_SLEW_MARGIN=20 SCAN_ENABLE_HOLD=cells TEST_CONTROL_TREES="scan_en test_mode" \
  HOLD_CELLS="HB*xp67_ASAP7_75t_R" ESTIMATE_RULES=1 HOLD_PAD_MISSED_ONLY=1

# Routing
# Hold is repaired to 25 ps on the global routes, since the extracted detailed routes read it 9 ps less on the mesh
# inputs (run spare-top-1, mesh_fill_data into u_fill.beat_data) and 17 ps less on bank 0's return bus into
# u_return.line_data (run mend-slack-1, -2.1 ps in sign-off after a 15 ps repair). Design repair
# on the global routes keeps to the limits alone and adds no buffers against crosstalk, which no limit asks for
# and which no level analyses. The top places no via within the half micron of each partition's
# edge that its abstract draws exactly, since the abstract holds the partition's metal there but not its vias.
llc_slice_route := ROUTE_ADJUSTMENTS="M2-M7 0.25" SETUP_MARGIN=10 HOLD_MARGIN=25 ROUTE_MAX_MISS=25 \
  SCAN_ENABLE_SLEW_MARGIN=10 SCAN_ENABLE_HOLD=cells TEST_CONTROL_TREES="scan_en test_mode" \
  HOLD_CELLS="HB*xp67_ASAP7_75t_R" ESTIMATE_RULES=1 HOLD_PAD_MISSED_ONLY=1 \
  CROSSTALK_REPAIR=0 \
  PARTITION_VIA_BAND=0.5 PARTITION_VIA_LAYERS="V1 V2 V3 V4 V5"
