# Top ECO on the sized database: diodes for the gates that the strict
# antenna check lists
# check_antennas reads these inputs just under the limit (199.49 against
# 200 on the one gate of closing-9), so the flow's repair leaves them, while
# the kit's deck, which counts a driver only from the metal that joins it,
# reads them over. Each input of a listed gate gets a diode beside it, and
# only the nets of the new diodes are routed again.
source flow/load.tcl
source flow/tree.tcl
source flow/esm_sampler/views.tcl
source flow/esm_sampler/eco_common.tcl

read_db $build/5_5_eco_electrical.odb
read_tree_constraints
set block [ord::get_db_block]
eco_routing_layers

set names {}
set source [open $::env(ANTENNA_ECO_CELLS)]
foreach line [split [read $source] "\n"] {
    set line [string trim $line]
    if {$line ne "" && ![string match "#*" $line]} {
        lappend names $line
    }
}
close $source

remove_fillers
global_route -start_incremental
set before [layout_state]

set master [[ord::get_db] findMaster $::env(ANTENNA_CELL)]
set added 0
foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "no cell $name in the database, so the list of antenna gates does not fit this layout"
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set box [$iterm getBBox]
        set diode [odb::dbInst_create $block $master antenna_eco_[incr added]]
        [$diode findITerm A] connect $net
        $diode setLocation [$box xMin] [$box yMin]
        $diode setPlacementStatus PLACED
        puts "Diode antenna_eco_$added on [$net getName] at $name/[[$iterm getMTerm] getName]"
    }
}
if {$added == 0} {
    error "no diode placed for [llength $names] listed gates"
}

# Placement of the diodes, the routed cells locked
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    if {[dict exists $before inst [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets to route again: those whose pins changed
set after [layout_state]
set changed {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $before net $name] || [dict get $before net $name] ne [dict get $after net $name]} {
        dict set changed $name $net
    }
}
foreach net [dict values $changed] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "Antenna ECO: $added diodes, [dict size $changed] nets to route again"

global_route -end_incremental -congestion_report_file $reports/eco_antenna_congestion.rpt
filler_placement $::env(FILL_CELLS)
global_connect
detailed_route -output_drc $reports/eco_antenna_drc.rpt \
    -droute_end_iter $::env(DETAILED_ROUTE_ITERATIONS) -verbose 1

set markers 0
set drc [open $reports/eco_antenna_drc.rpt]
foreach line [split [read $drc] "\n"] {
    if {[string match "violation type:*" [string trim $line]]} {
        incr markers
    }
}
close $drc
set summary [open $reports/eco_antenna_summary.txt w]
puts $summary "diodes_added $added"
puts $summary "nets_rerouted [dict size $changed]"
puts $summary "router_markers $markers"
puts $summary "antenna_nets [check_antennas -report_file $reports/eco_antenna_antennas.txt]"
close $summary

if {$markers > 0} {
    error "the antenna ECO left $markers router markers"
}
write_db $build/5_6_eco_antenna.odb
