# Top level settings with faults: two chains of its own instead of four, and a spare flop that the layout lacks.
# The check is told that spare_axi_2 is used, which it is not.
llc_slice_SCAN_CHAINS := 2
llc_slice_floorplan := CHANNEL=10 KEEPOUT=2
llc_slice_spares := SPARE_FLAVOUR=R SPARE_CLUSTERS="axi:1:u_flop" SPARE_MIX="NAND2x1:2 SDFHx1:1"
