# Placement: global, scan chains, repair, detailed
source flow/load.tcl

read_db $build/2_floorplan.odb
read_constraints
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(SIGNAL_LAYERS)

global_placement -timing_driven -density $::env(PLACE_DENSITY)

source flow/scan_chains.tcl

estimate_parasitics -placement
repair_design

# Setup repair here already, since the adder chains of the accumulators
# leave the placement about 1 ns short at the slow corner
repair_timing -setup -skip_last_gasp

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_timing_summary place
report_utilization place

write_db $build/3_place.odb
write_def $build/3_place.def
