# Placement: global, scan chains, repair, detailed
source flow/load.tcl

read_db $build/2_floorplan.odb
read_constraints
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(SIGNAL_LAYERS)

# Port buffers
# Every port that switches meets a buffer of its own. The clock and the test
# ports, which case analysis holds, are left out here.
buffer_ports -buffer_cell $::env(PORT_BUFFER)

global_placement -timing_driven -density $::env(PLACE_DENSITY)

source flow/scan_chains.tcl

# Instances that the flow names with plain brackets are written escaped into
# parasitics and then not found there, so their brackets give way.
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[regexp {(^|[^\\])\[} $name]} {
        $inst rename [regsub -all {\[(\d+)\]} $name {_\1}]
    }
}

estimate_parasitics -placement
repair_design

# Setup repair here already, since the adder chains of the accumulators
# leave the placement about 1 ns short at the slow corner
repair_timing -setup -skip_last_gasp

detailed_placement
optimize_mirroring
check_placement -verbose

# Repair buffers join the supply nets
global_connect

estimate_parasitics -placement
report_timing_summary place
report_utilization place

write_db $build/3_place.odb
write_def $build/3_place.def
