source flow/bank/setup.tcl
read_db $build/5_place.odb

# The outline and pins are fixed at the floorplan, so the top can be floorplanned and
# placed against this abstract before the bank is routed. Its obstructions cover only what
# is placed (1.08 to 128.95 um across), while the routed bank's wires come within 0.18 um
# of its edges, so a top routed on it shorted into the banks (top_route_k).
file mkdir $build/abstract
write_abstract_lef -bloat_occupied_layers $build/abstract/pool_bank.lef
