# Holds the placed top and its flow settings to the floorplan and scan targets
#
#   make DESIGN=esm_sampler top-check-floorplan [CHECK_DATABASE=other.odb]
#
# Prints one line for each check and exits with 1 when any fails or cannot run.

set failures 0

proc result {name passed detail} {
    global failures
    if {$passed} {
        puts "PASS $name: $detail"
    } else {
        puts "FAIL $name: $detail"
        incr failures
    }
}

proc setting {name} {
    if {![info exists ::env($name)]} {
        error "setting $name is missing"
    }
    return $::env($name)
}

proc microns {value} {
    return [ord::dbu_to_microns $value]
}

proc area {box} {
    return [expr {[microns [expr {[$box xMax] - [$box xMin]}]] * [microns [expr {[$box yMax] - [$box yMin]}]]}]
}

# Window of utilization around the specification's 52%
set utilization_low 49.0
set utilization_high 56.0
set widest_channel 20.0

if {[info exists ::env(CHECK_DATABASE)]} {
    set database $::env(CHECK_DATABASE)
} else {
    set database [setting BUILD_DIR]/3_place.odb
}

if {[catch {
    if {![file exists $database]} {
        error "$database does not exist"
    }
    read_db $database
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    set die [$block getDieArea]
    set core [$block getCoreArea]
    set pitch_y [setting TRACK_PITCH_Y]

    set histograms {}
    set snapshots {}
    set tiles {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {$master eq [setting HISTOGRAM_SRAM]} {
            lappend histograms $inst
        } elseif {$master eq [setting SNAPSHOT_SRAM]} {
            lappend snapshots $inst
        } elseif {$master eq "esm_tile"} {
            lappend tiles $inst
        }
    }
    proc index_of {inst} {
        if {![regexp {\[(\d+)\\?\]} [$inst getName] -> index]} {
            error "[$inst getName] has no index in its name"
        }
        return $index
    }
    set histograms [lsort -command {apply {{a b} {expr {[index_of $a] - [index_of $b]}}}} $histograms]
    set snapshots [lsort -command {apply {{a b} {expr {[index_of $a] - [index_of $b]}}}} $snapshots]
    set tiles [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $tiles]
    if {[llength $histograms] != 8 || [llength $snapshots] != 2 || [llength $tiles] != 4} {
        error "found [llength $histograms] histogram SRAMs, [llength $snapshots] snapshot SRAMs and [llength $tiles] tiles"
    }
} message]} {
    puts "FAIL load: $message"
    exit 1
}

# Utilization: top cells and SRAMs over the core less the tile footprints
if {[catch {
    set cell_area 0.0
    set sram_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isFiller] || [$master getName] eq "esm_tile"} {
            continue
        }
        set size [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
        if {[$master isBlock]} {
            set sram_area [expr {$sram_area + $size}]
        } else {
            set cell_area [expr {$cell_area + $size}]
        }
    }
    set tile_area 0.0
    foreach tile $tiles {
        set tile_area [expr {$tile_area + [area [$tile getBBox]]}]
    }
    set utilization [expr {100.0 * ($cell_area + $sram_area) / ([area $core] - $tile_area)}]
    result utilization \
        [expr {$utilization >= $utilization_low && $utilization <= $utilization_high && [setting CORE_UTILIZATION] == 0.52}] \
        "[format %.1f $utilization]% of the core less the tiles, cells and SRAMs (window $utilization_low to $utilization_high), flow setting [setting CORE_UTILIZATION]"
} message]} {
    result utilization 0 $message
}

# SRAM rows
# North: lanes 0 to 3 and snapshot 0, R0 with their pins facing south, top
# edges on the core's. South: lanes 4 to 7 and snapshot 1, MX, bottom edges on
# the core's. Each row runs west to east without overlap.
if {[catch {
    set wrong {}
    set rows [list north [concat [lrange $histograms 0 3] [lindex $snapshots 0]] south [concat [lrange $histograms 4 7] [lindex $snapshots 1]]]
    foreach {row members} $rows {
        set previous_right [$core xMin]
        foreach inst $members {
            set box [$inst getBBox]
            set orient [$inst getOrient]
            if {$row eq "north" && ($orient ne "R0" || [$box yMax] != [$core yMax])} {
                lappend wrong "[$inst getName] $orient top [microns [$box yMax]]"
            }
            if {$row eq "south" && ($orient ne "MX" || [$box yMin] != [$core yMin])} {
                lappend wrong "[$inst getName] $orient bottom [microns [$box yMin]]"
            }
            if {[$box xMin] < $previous_right || [$box xMax] > [$core xMax]} {
                lappend wrong "[$inst getName] out of order or outside the core"
            }
            if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
                lappend wrong "[$inst getName] [$inst getPlacementStatus]"
            }
            set previous_right [$box xMax]
        }
    }
    result sram_rows [expr {[llength $wrong] == 0}] "misplaced: [llength $wrong] $wrong"
} message]} {
    result sram_rows 0 $message
}

# Tile row: R0, west to east, one row, channels no wider than the limit
if {[catch {
    set wrong {}
    set channels {}
    set previous ""
    foreach tile $tiles {
        set box [$tile getBBox]
        if {[$tile getOrient] ne "R0"} {
            lappend wrong "[$tile getName] [$tile getOrient]"
        }
        if {$previous ne ""} {
            set previous_box [$previous getBBox]
            set channel [microns [expr {[$box xMin] - [$previous_box xMax]}]]
            lappend channels [format %.2f $channel]
            if {$channel <= 0 || $channel > $widest_channel} {
                lappend wrong "[$previous getName] to [$tile getName] $channel um"
            }
            if {[$box yMin] != [$previous_box yMin]} {
                lappend wrong "[$tile getName] not in the row of [$previous getName]"
            }
        }
        set previous $tile
    }
    result tile_row [expr {[llength $wrong] == 0}] "channels [join $channels {, }] um (at most $widest_channel); wrong: [llength $wrong] $wrong"
} message]} {
    result tile_row 0 $message
}

# Window pins between tiles
# Each east pin of a tile on the same track as its neighbour's west pin, and
# on a track of the top.
proc pin_center_y {inst name} {
    set iterm [$inst findITerm $name]
    if {$iterm eq "NULL"} {
        error "[$inst getName] has no pin $name"
    }
    set box [$iterm getBBox]
    return [expr {([$box yMin] + [$box yMax]) / 2}]
}

if {[catch {
    set misaligned {}
    set off_track {}
    set pairs 0
    foreach west [lrange $tiles 0 end-1] east [lrange $tiles 1 end] {
        foreach iterm [$west getITerms] {
            set name [[$iterm getMTerm] getName]
            if {![string match win_out* $name]} continue
            set partner [string map {win_out win_in} $name]
            set out_y [pin_center_y $west $name]
            set in_y [pin_center_y $east $partner]
            incr pairs
            if {$out_y != $in_y} {
                lappend misaligned "[$west getName]/$name [format %.3f [microns [expr {$out_y - $in_y}]]] um"
            }
            set track [expr {[microns $out_y] / $pitch_y}]
            if {abs($track - round($track)) > 1e-6} {
                lappend off_track "[$west getName]/$name"
            }
        }
    }
    result tile_pins [expr {$pairs == 3 * 67 && [llength $misaligned] == 0 && [llength $off_track] == 0}] \
        "$pairs window pin pairs; not on the same track: [llength $misaligned] [lrange $misaligned 0 9]; off the top's $pitch_y um tracks: [llength $off_track] [lrange $off_track 0 9]"
} message]} {
    result tile_pins 0 $message
}

# Pin sides
proc side {box die} {
    if {[$box xMin] == [$die xMin]} {
        return west
    } elseif {[$box xMax] == [$die xMax]} {
        return east
    } elseif {[$box yMax] == [$die yMax]} {
        return north
    } elseif {[$box yMin] == [$die yMin]} {
        return south
    }
    return inside
}

if {[catch {
    set misplaced {}
    set signal_pins 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ne "SIGNAL"} continue
        incr signal_pins
        set name [$bterm getName]
        switch -glob $name {
            adc_* - clk - rst_n { set wanted west }
            cs_* { set wanted east }
            cfg_* { set wanted north }
            test_mode - scan_* { set wanted south }
            default { set wanted unknown }
        }
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set found [side $box $die]
                if {$found ne $wanted} {
                    lappend misplaced "$name $found"
                }
            }
        }
    }
    result pin_sides [expr {$signal_pins > 0 && [llength $misplaced] == 0}] \
        "$signal_pins pins, ADC and compute clock west, conditioner east, register port north, test south; off their side: [llength $misplaced] [lrange $misplaced 0 9]"
} message]} {
    result pin_sides 0 $message
}

# Keep-outs
# No cell within the halo of a macro, in a gap between SRAMs or in a tile
# channel. Each SRAM's read-data registers within the band at its pin edge.
if {[catch {
    set halo [ord::microns_to_dbu [setting MACRO_HALO]]
    set macros [concat $histograms $snapshots $tiles]
    set blockages [$block getBlockages]
    set intruders {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        foreach macro $macros {
            set keep [$macro getBBox]
            if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo &&
                [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
                lappend intruders "[$inst getName] at [$macro getName]"
            }
        }
        foreach blockage $blockages {
            set keep [$blockage getBBox]
            if {[$box xMax] > [$keep xMin] && [$box xMin] < [$keep xMax] && [$box yMax] > [$keep yMin] && [$box yMin] < [$keep yMax]} {
                lappend intruders "[$inst getName] in a blockage"
            }
        }
    }
    result keep_outs [expr {[llength $blockages] >= 11 && [llength $intruders] == 0}] \
        "[llength $blockages] blockages, halo [setting MACRO_HALO] um; cells inside: [llength $intruders] [lrange $intruders 0 9]"

    set reach [ord::microns_to_dbu [expr {[setting MACRO_HALO] + [setting READ_REGISTER_BAND]}]]
    set far {}
    set registers 0
    set outputs 0
    foreach sram [concat $histograms $snapshots] {
        set edge [expr {[$sram getOrient] eq "R0" ? [[$sram getBBox] yMin] : [[$sram getBBox] yMax]}]
        foreach iterm [$sram getITerms] {
            if {![string match *_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
            incr outputs
            foreach load [[$iterm getNet] getITerms] {
                set inst [$load getInst]
                if {![$load isInputSignal] || ![[$inst getMaster] isSequential]} continue
                incr registers
                set box [$inst getBBox]
                set distance [expr {max(abs([$box yMin] - $edge), abs([$box yMax] - $edge))}]
                if {$distance > $reach} {
                    lappend far "[$inst getName] [format %.1f [microns $distance]] um"
                }
            }
        }
    }
    result read_registers [expr {$registers > 0 && $registers == $outputs && [llength $far] == 0}] \
        "$registers SRAM read-data registers for $outputs connected data outputs; further than [microns $reach] um from their pin edge: [llength $far] [lrange $far 0 9]"
} message]} {
    result keep_outs 0 $message
}

# Routing layers
# Pins on Metal2 to Metal4, TopMetal2 as the highest layer, and every tile
# footprint closed on Metal1 to Metal5 by the tile's abstract or the top's
# obstructions, so that only TopMetal1 and TopMetal2 cross the tiles.
if {[catch {
    set problems {}
    set highest [[$tech findLayer TopMetal2] getRoutingLevel]
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set layer [[$box getTechLayer] getName]
                if {$layer ni {Metal2 Metal3 Metal4} && [$bterm getSigType] eq "SIGNAL"} {
                    lappend problems "pin [$bterm getName] on $layer"
                }
            }
        }
    }
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} continue
                if {[[$box getTechLayer] getRoutingLevel] > $highest} {
                    lappend problems "supply above TopMetal2"
                }
            }
        }
    }

    set tile_master [[lindex $tiles 0] getMaster]
    foreach level {1 2 3 4 5} {
        set layer [$tech findRoutingLayer $level]
        foreach tile $tiles {
            set tile_box [$tile getBBox]
            lassign [$tile getLocation] origin_x origin_y
            set pieces {}
            foreach box [$tile_master getObstructions] {
                if {[$box getTechLayer] eq $layer} {
                    lappend pieces [list [expr {[$box xMin] + $origin_x}] [expr {[$box yMin] + $origin_y}] [expr {[$box xMax] + $origin_x}] [expr {[$box yMax] + $origin_y}]]
                }
            }
            foreach obstruction [$block getObstructions] {
                set box [$obstruction getBBox]
                if {[$box getTechLayer] eq $layer} {
                    lappend pieces [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
            # Sample the footprint on a 1 um grid, and every edge
            set step [ord::microns_to_dbu 1.0]
            set open 0
            for {set x [$tile_box xMin]} {$x <= [$tile_box xMax]} {incr x $step} {
                foreach y [list [$tile_box yMin] [expr {[$tile_box yMin] + $step}] [expr {([$tile_box yMin] + [$tile_box yMax]) / 2}] [$tile_box yMax]] {
                    set covered 0
                    foreach piece $pieces {
                        lassign $piece x1 y1 x2 y2
                        if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
                            set covered 1
                            break
                        }
                    }
                    if {!$covered} {
                        incr open
                    }
                }
            }
            for {set y [$tile_box yMin]} {$y <= [$tile_box yMax]} {incr y $step} {
                foreach x [list [$tile_box xMin] [$tile_box xMax]] {
                    set covered 0
                    foreach piece $pieces {
                        lassign $piece x1 y1 x2 y2
                        if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
                            set covered 1
                            break
                        }
                    }
                    if {!$covered} {
                        incr open
                    }
                }
            }
            if {$open} {
                lappend problems "[$tile getName] open on [$layer getName] at $open points"
            }
        }
    }
    set flow_layers [concat [setting ROUTING_LAYERS] [setting TOP_LAYERS]]
    result routing_layers [expr {[llength $problems] == 0 && [lindex $flow_layers end] eq "TopMetal2"}] \
        "flow layers $flow_layers; problems: [llength $problems] [lrange $problems 0 9]"
} message]} {
    result routing_layers 0 $message
}

# TopMetal2 supply straps
# The kit's TM2.bR: a strap wider than 5 um keeps 5 um from any strap that
# runs beside it for over 50 um.
if {[catch {
    set layer [$tech findLayer TopMetal2]
    set straps {}
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia] && [$box getTechLayer] eq $layer} {
                    lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
    }
    set five [ord::microns_to_dbu 5.0]
    set fifty [ord::microns_to_dbu 50.0]
    set wide 0
    set close {}
    foreach strap $straps {
        lassign $strap ax1 ay1 ax2 ay2
        if {min($ax2 - $ax1, $ay2 - $ay1) <= $five} continue
        incr wide
        foreach other $straps {
            if {$other eq $strap} continue
            lassign $other bx1 by1 bx2 by2
            set gap_x [expr {max($bx1 - $ax2, $ax1 - $bx2)}]
            set gap_y [expr {max($by1 - $ay2, $ay1 - $by2)}]
            set run_x [expr {min($ax2, $bx2) - max($ax1, $bx1)}]
            set run_y [expr {min($ay2, $by2) - max($ay1, $by1)}]
            if {($gap_y >= 0 && $gap_y < $five && $run_x > $fifty) || ($gap_x >= 0 && $gap_x < $five && $run_y > $fifty)} {
                lappend close $strap
            }
        }
    }
    result topmetal2_straps [expr {[llength $straps] > 0 && [llength $close] == 0}] \
        "[llength $straps] TopMetal2 shapes, $wide wider than 5 um; closer than 5 um over 50 um: [llength $close]"
} message]} {
    result topmetal2_straps 0 $message
}

# Scan chains
# Eight chains from scan_in to scan_out, each within one clock: the tiles'
# chains and the clk flip-flops on chains 0 to 6, the cfg_clk ones on chain 7.
# A tile chain is followed from its scan_in pin to the tile's scan_out pin of
# the same index. On a routed database hold repair puts delay cells and
# buffers into the chains and the scan enable is buffered into a tree, so
# both are traced through any cell of the kit whose one output repeats its one
# input.
proc clock_source {net} {
    foreach bterm [$net getBTerms] {
        return [$bterm getName]
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            foreach input [[$iterm getInst] getITerms] {
                if {[$input isInputSignal] && [[$input getMTerm] getName] in {CLK A}} {
                    return [clock_source [$input getNet]]
                }
            }
        }
    }
    return none
}

proc chain_successor {net scan_out depth} {
    if {$net eq "NULL" || $depth > 20} {
        return ""
    }
    if {$scan_out in [$net getBTerms]} {
        return end
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match [setting SCAN_FLOP_CELLS] [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq [setting SCAN_DATA_PIN]} {
            return $inst
        }
        if {[[$inst getMaster] isBlock] && [regexp {^scan_in\[(\d+)\]$} [[$iterm getMTerm] getName] -> index]} {
            return $iterm
        }
    }
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {![dict exists $::repeaters [$master getName]]} continue
        lassign [dict get $::repeaters [$master getName]] input output
        if {[[$iterm getMTerm] getName] eq $input} {
            set found [chain_successor [[[$iterm getInst] findITerm $output] getNet] $scan_out [expr {$depth + 1}]]
            if {$found ne ""} {
                return $found
            }
        }
    }
    return ""
}

proc repeated_net {net depth} {
    if {$net eq "NULL" || $depth > 20 || [llength [$net getBTerms]] > 0} {
        return $net
    }
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isOutputSignal] && [dict exists $::repeaters [$master getName]]} {
            lassign [dict get $::repeaters [$master getName]] input output
            return [repeated_net [[[$iterm getInst] findITerm $input] getNet] [expr {$depth + 1}]]
        }
    }
    return $net
}

if {[catch {
    # Buffers and delay cells from the kit's Liberty
    read_liberty [setting SLOW_LIBERTY]
    set repeaters {}
    foreach cell [get_lib_cells */*] {
        set inputs {}
        set outputs {}
        set ports [$cell liberty_port_iterator]
        while {[$ports has_next]} {
            set port [$ports next]
            switch [get_property $port direction] {
                input { lappend inputs [get_name $port] }
                output { lappend outputs $port }
            }
        }
        $ports finish
        if {[llength $inputs] == 1 && [llength $outputs] == 1 && [[lindex $outputs 0] function] eq [lindex $inputs 0]} {
            dict set repeaters [get_name $cell] [list [lindex $inputs 0] [get_name [lindex $outputs 0]]]
        }
    }
    if {[dict size $repeaters] == 0} {
        error "no buffer found in [setting SLOW_LIBERTY]"
    }

    set scan_enable [[$block findBTerm [setting SCAN_ENABLE_PORT]] getNet]
    set scan_flops 0
    set tile_chains 0
    set plain {}
    set unenabled {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[string match [setting SCAN_FLOP_CELLS] [$master getName]]} {
            incr scan_flops
            if {[repeated_net [[$inst findITerm [setting SCAN_ENABLE_PIN]] getNet] 0] ne $scan_enable} {
                lappend unenabled [$inst getName]
            }
        } elseif {[$master isSequential] && ![$master isBlock] && [$master getName] ne [setting CLOCK_GATE_CELL]} {
            lappend plain [$inst getName]
        } elseif {[$master isBlock]} {
            foreach iterm [$inst getITerms] {
                if {[string match {scan_in\[*\]} [[$iterm getMTerm] getName]]} {
                    incr tile_chains
                }
            }
        }
    }

    set visited {}
    set visited_tiles {}
    set broken {}
    set mixed {}
    set lengths {}
    set chain 0
    foreach scan_in [setting SCAN_IN_PORTS] scan_out [setting SCAN_OUT_PORTS] {
        set wanted [expr {$chain == [llength [setting SCAN_IN_PORTS]] - 1 ? "cfg_clk" : "clk"}]
        set net [[$block findBTerm $scan_in] getNet]
        set length 0
        set tiles 0
        while {1} {
            set next [chain_successor $net [$block findBTerm $scan_out] 0]
            if {$next eq "" || $next eq "end"} break
            if {[string match *ITerm* $next]} {
                set pin "[[$next getInst] getName]/[[$next getMTerm] getName]"
                if {$pin in $visited_tiles} break
                lappend visited_tiles $pin
                incr tiles
                if {$wanted ne "clk"} {
                    lappend mixed "$pin on chain $chain"
                }
                regexp {\[(\d+)\]} [[$next getMTerm] getName] -> index
                set net [[[$next getInst] findITerm "scan_out\[$index\]"] getNet]
                continue
            }
            if {[$next getName] in $visited} break
            lappend visited [$next getName]
            incr length
            if {[clock_source [[$next findITerm CLK] getNet]] ne $wanted} {
                lappend mixed "[$next getName] on chain $chain"
            }
            set net [[$next findITerm Q] getNet]
        }
        lappend lengths "$length+$tiles"
        if {$next ne "end"} {
            lappend broken "$scan_in after $length flip-flops"
        }
        incr chain
    }
    set missing [expr {$scan_flops - [llength [lsort -unique $visited]]}]
    set missing_tiles [expr {$tile_chains - [llength [lsort -unique $visited_tiles]]}]
    result scan_chains [expr {$scan_flops > 0 && [llength $plain] == 0 && [llength $unenabled] == 0 && [llength $broken] == 0 && $missing == 0 && $missing_tiles == 0 && [llength $mixed] == 0}] \
        "chains of [join $lengths {, }] flip-flops+tile chains; plain flip-flops: [llength $plain]; scan enable elsewhere: [llength $unenabled] [lrange $unenabled 0 9]; broken: [llength $broken] $broken; on no chain: $missing flip-flops, $missing_tiles tile chains; on another clock's chain: [llength $mixed] [lrange $mixed 0 9]"
} message]} {
    result scan_chains 0 $message
}

if {$failures} {
    puts "check_floorplan_top: $failures checks failed"
    exit 1
}
puts "check_floorplan_top: all checks passed"
