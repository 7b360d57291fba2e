# Partition abstract

# Keep the metal at the edge as drawn
# Shapes within half a micron of the edge are written exactly, and the rest of each layer is merged into blockages.
# With every used layer blocked whole, the top's router landed its vias to the partition pins on the blockage.
# With the edge shapes grown before merging (the default factor of 10), each row of pins sat inside one solid
# blockage, and the router marked a spacing violation at a pin however it reached it.
set ::abstract_edge 0.5
write_abstract_lef -bloat_factor 0 -edge_detail $::abstract_edge $::abstract_file
