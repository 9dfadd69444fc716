# Top ECO rounds on the ECO's own routed wires
source flow/load.tcl
source flow/tree.tcl
source flow/esm_sampler/views.tcl
source flow/esm_sampler/net_names.tcl
source flow/esm_sampler/eco_common.tcl
source flow/esm_sampler/diodes.tcl

read_db $build/5_3_eco.odb
read_tree_constraints
set block [ord::get_db_block]

# The clock tree's nets carry a rule of double spacing. Read back from the
# database, their pin-access stubs on Metal1 and Metal2 count as wires under
# that rule, and the router marked 518 spacing violations on the unchanged top
# that its next iteration did not clear. The rule is taken off the nets for
# this stage, which routes no clock net, so the kit's own spacing applies.
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
    }
}

eco_routing_layers
rename_shared_nets

# Port buffers named after a bus bit
# Their brackets are no escape, so the parasitics would lose them. The
# brackets become underscores in the names of the buffers and of their nets
# inside the top, as at the final stage.
foreach inst [$block getInsts] {
    if {[regexp {(^|[^\\])\[} [$inst getName]]} {
        $inst rename [string map {[ _ ] _} [$inst getName]]
    }
}
foreach net [$block getNets] {
    if {[llength [$net getBTerms]] == 0 && [regexp {(^|[^\\])\[} [$net getName]]} {
        $net rename [string map {[ _ ] _} [$net getName]]
    }
}

# Wires that the router reads back as diagonal
# The router's reader ends a path at a turn only where the next point has no
# extension, so a turn into a point with one comes back as a single diagonal
# segment and stops the router with DRT-1010. This walk takes the reader's
# own steps and returns each net that it would read so. The router never
# writes such a path, and none should be found.
proc diagonal_nets {} {
    set decoder [odb::dbWireDecoder]
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL" || [$net isSpecial]} continue
        $decoder begin $wire
        set opcode [$decoder next]
        set turn 0
        set last {-1 -1}
        while {$opcode != $odb::dbWireDecoder_END_DECODE} {
            set begin {}
            set end {}
            if {$turn} {
                set begin $last
            }
            set turn 0
            set ended 0
            while {!$ended} {
                if {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
                    set point [lrange [$decoder getPoint] 0 1]
                    if {$begin eq ""} {
                        set begin $point
                    } else {
                        set end $point
                    }
                } elseif {$opcode == $odb::dbWireDecoder_VIA || $opcode == $odb::dbWireDecoder_TECH_VIA} {
                    if {$begin eq ""} {
                        set begin $last
                    }
                }
                set opcode [$decoder next]
                if {$opcode == $odb::dbWireDecoder_POINT && $end ne ""} {
                    set next [lrange [$decoder getPoint] 0 1]
                    set turn [expr {([lindex $begin 0] == [lindex $end 0]) != ([lindex $end 0] == [lindex $next 0])}]
                }
                if {$opcode <= $odb::dbWireDecoder_VWIRE || $opcode == $odb::dbWireDecoder_VIA
                    || $opcode == $odb::dbWireDecoder_TECH_VIA || $opcode == $odb::dbWireDecoder_END_DECODE || $turn} {
                    set last [expr {$end ne "" ? $end : $begin}]
                    set ended 1
                }
            }
            if {$end ne "" && [lindex $begin 0] != [lindex $end 0] && [lindex $begin 1] != [lindex $end 1]} {
                lappend nets $net
                break
            }
        }
    }
    return $nets
}

proc setup_slack {} {
    return [sta::worst_slack -corner slow -max]
}

read_routed_parasitics 5_4_eco_route
report_timing_summary eco_route_before
set slack [setup_slack]
puts "Setup slack on the routed database: [format %.3f $slack] ns"

set summary [open $reports/eco_route_rounds.txt w]
puts $summary "round setup_wns_ns setup_tns_ns hold_wns_ns cells_added cells_resized diagonal_nets nets_rerouted router_markers antenna_nets seconds"
puts $summary [format "0 %.3f %.3f %.3f 0 0 0 0 0 0 0" $slack [sta::total_negative_slack -corner slow -max] [sta::worst_slack -corner fast -min]]
flush $summary

proc better_round {setup hold antennas best_setup best_hold best_antennas} {
    if {($hold >= 0) != ($best_hold >= 0)} {
        return [expr {$hold >= 0}]
    }
    if {$antennas != $best_antennas} {
        return [expr {$antennas < $best_antennas}]
    }
    return [expr {$setup > $best_setup + $::env(ECO_ROUTE_MIN_GAIN)}]
}

set best_round 0
set best_slack $slack
set best_hold [sta::worst_slack -corner fast -min]
set best_antennas [check_antennas]
set previous_slack $slack
write_db $build/5_4_eco_route_round0.odb
set round 0
while {$round < $::env(ECO_ROUTE_ROUNDS)} {
    incr round
    set start [clock seconds]
    remove_fillers
    global_route -start_incremental
    set before [layout_state]

    # Port buffers
    # buffer_ports leaves out the inputs that a mode holds by case analysis
    # (cfg_req, cfg_rst_n and rst_n among them), so every input whose net
    # reaches more than one cell, or a cell that is no buffer, gets its own
    # buffer next to the pin.
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        set loads {}
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {[$master getName] ne $::env(ANTENNA_CELL)} {
                lappend loads [$master getName]
            }
        }
        set buffered [expr {[llength $loads] == 1 && [regexp {^sg13g2_(buf|dlygate)} [lindex $loads 0]]}]
        if {[$bterm getIoType] eq "INPUT" && !$buffered} {
            set location [lmap value [[$bterm getBBox] ll] {ord::dbu_to_microns $value}]
            insert_buffer -net [$net getName] -buffer_cell $::env(PORT_INPUT_BUFFER) \
                -location $location -buffer_name port_[regsub -all {\W+} [$bterm getName] _]
        }
    }
    if {$round == 1} {
        set unbuffered {}
        foreach bterm [$block getBTerms] {
            set net [$bterm getNet]
            if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL"} continue
            set drivers [lmap iterm [$net getITerms] {
                if {![$iterm isOutputSignal]} continue
                [[$iterm getInst] getMaster] getName
            }]
            if {[llength $drivers] != 1 || ![regexp {^sg13g2_buf} [lindex $drivers 0]]} {
                lappend unbuffered [$bterm getName]
            }
        }
        puts "Output ports without a buffer: [llength $unbuffered] $unbuffered"
    }

    # SRAM input drivers
    # The SRAMs' slow Liberty limits their input slew to 0.595 ns, well under
    # the flow's own 1.0 ns. A pin above SRAM_DRIVE_SLEW gets a buffer at the
    # pin, which drives only the last few microns.
    set sram_buffers 0
    foreach pin [get_pins -of_objects [get_cells * -filter "ref_name == $::env(HISTOGRAM_SRAM) || ref_name == $::env(SNAPSHOT_SRAM)"]] {
        if {[get_property $pin direction] ne "input"} continue
        set slew [get_property $pin slew_max]
        if {$slew eq "" || $slew < $::env(SRAM_DRIVE_SLEW)} continue
        set iterm [sta::sta_to_db_pin $pin]
        if {[[$iterm getNet] getSigType] eq "CLOCK" || [string match *CLK* [[$iterm getMTerm] getName]]} continue
        set box [$iterm getBBox]
        insert_buffer -load_pins $pin -buffer_cell $::env(SRAM_PIN_BUFFER) \
            -location [list [ord::dbu_to_microns [$box xCenter]] [ord::dbu_to_microns [$box yCenter]]] \
            -buffer_name sram_drive_${round}_[incr sram_buffers]
    }
    puts "SRAM input drivers: $sram_buffers"

    # Repair on the extracted wires
    # Setup repair stopped once on a net whose global route reached only one
    # of its two pins (RSZ-0074). The rounds then end there, and the best
    # round routed so far is kept.
    set_max_transition $::env(REPAIR_MAX_SLEW) [current_design]
    set failed [catch {
        repair_design
        repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -max_passes $::env(ECO_SETUP_PASSES)
        repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
    } message]
    if {$failed} {
        puts "Round $round stopped in repair: $message"
        puts $summary "$round stopped in repair: $message"
        break
    }

    # Diodes for the macro pins whose nets repair split
    macro_edge_diodes eco_round$round

    # Placement of new and resized cells only
    # Every other placed cell is locked while the placer runs, so that no
    # routed cell moves.
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        set name [$inst getName]
        if {[dict exists $before inst $name] && [lindex [dict get $before inst $name] 0] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    # Where a resized cell finds no free sites between its locked neighbours
    # (DPL-0036 on a register in the closing run), the round places again
    # with every cell free but held within ECO_PLACE_DISPLACEMENT of its
    # place; with the placer's own reach of 240 um that round lost 0.4 ns of
    # setup. Only the cells that move have their nets routed again.
    if {[catch {detailed_placement} message]} {
        puts "Round $round: placement with the routed cells locked stopped ($message), placed again with them free"
        foreach inst $locked {
            $inst setPlacementStatus PLACED
        }
        set locked {}
        detailed_placement -max_displacement $::env(ECO_PLACE_DISPLACEMENT)
    }
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose

    # Nets to route again
    # A net is routed again where its cells or pins changed: a new or
    # resized cell, a cell that moved, or a pin that joined or left it.
    set after [layout_state]
    set added 0
    set resized 0
    set changed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set now [dict get $after inst $name]
        if {![dict exists $before inst $name]} {
            incr added
        } elseif {[dict get $before inst $name] eq $now} {
            continue
        } elseif {[lindex [dict get $before inst $name] 0] ne [lindex $now 0]} {
            incr resized
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set changed [$net getName] $net
            }
        }
    }
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set name [$net getName]
        if {![dict exists $before net $name] || [dict get $before net $name] ne [dict get $after net $name]} {
            dict set changed $name $net
        }
    }
    set diagonal [diagonal_nets]
    foreach net $diagonal {
        dict set changed [$net getName] $net
    }
    foreach net [dict values $changed] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "Round $round: $added cells added, $resized resized, [llength $diagonal] nets read as diagonal, [dict size $changed] nets to route again"

    global_route -end_incremental -congestion_report_file $reports/eco_route_congestion.rpt

    # Detailed route of the changed nets, fill placed first
    filler_placement $::env(FILL_CELLS)
    global_connect
    set route_options [list -output_drc $reports/eco_route_drc.rpt \
        -droute_end_iter $::env(DETAILED_ROUTE_ITERATIONS) -verbose 1]
    detailed_route {*}$route_options

    set antenna_round 0
    while {[check_antennas -report_file $reports/eco_route_antennas.txt] && $antenna_round < $::env(ANTENNA_ROUTE_ROUNDS)} {
        remove_fillers
        repair_antennas $::env(ANTENNA_CELL) -iterations 1
        filler_placement $::env(FILL_CELLS)
        global_connect
        detailed_route {*}$route_options
        incr antenna_round
    }

    set markers 0
    set drc [open $reports/eco_route_drc.rpt]
    foreach line [split [read $drc] "\n"] {
        if {[string match "violation type:*" [string trim $line]]} {
            incr markers
        }
    }
    close $drc

    read_routed_parasitics 5_4_eco_route
    set slack [setup_slack]
    set antennas [check_antennas]
    puts $summary [format "%d %.3f %.3f %.3f %d %d %d %d %d %d %d" $round $slack [sta::total_negative_slack -corner slow -max] \
        [sta::worst_slack -corner fast -min] $added $resized [llength $diagonal] [dict size $changed] $markers $antennas [expr {[clock seconds] - $start}]]
    flush $summary
    write_db $build/5_4_eco_route_round$round.odb

    # Choice of round
    # A round with router markers ends the rounds and is not kept. Hold met
    # counts first, then fewer antenna nets, then setup. A round can lose
    # setup while it mends hold, so the rounds go on until one with hold met
    # gains too little.
    set hold [sta::worst_slack -corner fast -min]
    if {$markers > 0} {
        break
    }
    if {[better_round $slack $hold $antennas $best_slack $best_hold $best_antennas]} {
        set best_round $round
        set best_slack $slack
        set best_hold $hold
        set best_antennas $antennas
    }
    if {$hold >= 0 && $slack <= $previous_slack + $::env(ECO_ROUTE_MIN_GAIN)} {
        break
    }
    set previous_slack $slack
}
puts $summary "kept_round $best_round"
close $summary

file copy -force $build/5_4_eco_route_round$best_round.odb $build/5_4_eco_route.odb
for {set index 0} {$index <= $round} {incr index} {
    file delete $build/5_4_eco_route_round$index.odb
}
file delete {*}[glob -nocomplain $build/5_4_eco_route_*.spef]
