# Tag partition settings

# RTL and macros
llc_tag_RTL := rtl/llc_pkg.sv rtl/llc_tag*.sv rtl/llc_hash.sv rtl/llc_mod127.sv rtl/llc_pst.sv \
  rtl/llc_holdoff_queue.sv rtl/llc_reuse_array.sv rtl/llc_sector_victim.sv rtl/llc_fill_sequencer.sv \
  rtl/llc_clock_gate.sv rtl/llc_sram_128x64.sv
llc_tag_MACROS := fakeram7_128x64
llc_tag_SCAN_CHAINS := 12

# Supply straps, which the pins keep clear of
llc_tag_straps := M5_STRAP_PITCH=5.4 M6_STRAP_PITCH=5.4

# Floorplan
# The outline is frozen with the RTL (15,049.3 um2, within the specification's goal).
llc_tag_floorplan := CORE_UTILIZATION=44 CORE_WIDTH=217.728 CORE_HEIGHT=69.12 OUTLINE_LATTICE=1.728 PIN_CHANNEL=16 \
  $(llc_tag_straps)

# Power grid
llc_tag_grid := $(llc_tag_straps)

# Placement
# Spare cells
# Twenty-eight groups, about 1.5% of the cells, serve the reuse counters, the victim choice between the second and
# third stage, and the PST. A quarter of the partition's cells are flops, so each group has two.
llc_tag_spares := SPARE_FLAVOUR=R SPARE_CLUSTERS="count:10:u_reuse.* victim:9:s2_*+s3_evict_* pst:9:u_pst.*" \
  SPARE_MIX="NAND2x1:2 NOR2x1:2 INVx2:2 AOI21x1:1 OAI21x1:1 AOI22x1:1 OAI22x1:1 XOR2x1:1 BUFx2:1 BUFx4:1 TIEHIx1:1 \
  TIELOx1:1 SDFHx1:2"

llc_tag_place := PLACE_DENSITY=0.55 $(llc_tag_spares)

# Clock tree
# The scan enable keeps a fifth of its slew limit in hand on placement estimates, and a tenth on global routes.
llc_tag_cts := CLOCK_BUFFER=BUFx12f_ASAP7_75t_SL MAX_SKEW=30 MAX_CLOCK_SLEW=50 SETUP_MARGIN=10 HOLD_MARGIN=10 \
  SCAN_ENABLE_SLEW_MARGIN=20

# Routing
llc_tag_route := ROUTE_ADJUSTMENTS="M2-M6 0.25" SETUP_MARGIN=10 HOLD_MARGIN=10 ROUTE_MAX_MISS=25 \
  SCAN_ENABLE_SLEW_MARGIN=10
