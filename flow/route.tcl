# Detailed route, with fill placed first and antennas repaired after
source flow/load.tcl
source flow/tree.tcl

read_db $build/5_1_grt.odb
read_tree_constraints
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(SIGNAL_LAYERS)

# Fill cells, placed before routing so that the router sees them
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Detailed route
set route_options [list -output_drc $reports/route_drc.rpt \
    -droute_end_iter $::env(DETAILED_ROUTE_ITERATIONS) -verbose 1]
detailed_route {*}$route_options

# Antennas that detailed routing left
# A diode needs room, so the fill gives way while it is placed.
set round 0
while {[check_antennas -report_file $reports/route_antennas.txt] && $round < $::env(ANTENNA_ROUTE_ROUNDS)} {
    remove_fillers
    repair_antennas $::env(ANTENNA_CELL) -iterations 1
    filler_placement $::env(FILL_CELLS)
    global_connect
    detailed_route {*}$route_options
    incr round
}

# Router markers and antenna violations left
set markers 0
set drc [open $reports/route_drc.rpt]
foreach line [split [read $drc] "\n"] {
    if {[string match "violation type:*" [string trim $line]]} {
        incr markers
    }
}
close $drc
set summary [open $reports/route_summary.txt w]
puts $summary "router_markers $markers"
puts $summary "antenna_nets [check_antennas]"
puts $summary "antenna_rounds $round"
close $summary
report_utilization route

write_db $build/5_2_route.odb
