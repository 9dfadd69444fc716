# Global route: edge diodes, routing, repair and antennas
source flow/load.tcl
source flow/tree.tcl

read_db $build/4_cts.odb
read_tree_constraints
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(SIGNAL_LAYERS)

# Diodes at the inputs
# The abstract that the next level reads has no antenna figures, so its
# router cannot see the charge that its wires bring to this level's gates.
# Every input gets a diode next to its pin, placed at the nearest core row.
set block [ord::get_db_block]
set core [$block getCoreArea]
set diode_master [[ord::get_db] findMaster $::env(ANTENNA_CELL)]
set diodes 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL" || [$bterm getIoType] ne "INPUT"} continue
    set pin [$bterm getBBox]
    set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [$diode_master getWidth])}]
    set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [$diode_master getHeight])}]

    set name [string trim [regsub -all {[^A-Za-z0-9]+} [$bterm getName] _] _]
    set diode [odb::dbInst_create $block $diode_master diode_$name]
    [$diode findITerm A] connect [$bterm getNet]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    incr diodes
}
puts "Placed $diodes input diodes"
global_connect
detailed_placement

# Routing resources
foreach {layer adjustment} $::env(GLOBAL_ROUTE_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}

global_route -congestion_iterations $::env(CONGESTION_ITERATIONS) \
    -congestion_report_file $reports/global_route_congestion.rpt -verbose

estimate_parasitics -global_routing
report_timing_summary global_route_before_repair

# Repair on global-route parasitics
# Global routing reads setup far worse than extraction does on the tile's
# long chains of small gates, so only slew, capacitance and hold are repaired
# here. Cells that repair adds or moves are routed again incrementally.
repair_design
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/global_route_repair_congestion.rpt

# Antennas
repair_antennas $::env(ANTENNA_CELL) -iterations $::env(ANTENNA_ITERATIONS)
check_placement -verbose
check_antennas -report_file $reports/global_route_antennas.txt
global_connect

estimate_parasitics -global_routing
report_timing_summary global_route
report_clock_tree global_route {slow fast}
report_utilization global_route

write_db $build/5_1_grt.odb
