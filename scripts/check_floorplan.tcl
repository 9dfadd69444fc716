# Holds a placed level and its flow settings to the floorplan and scan targets
#
#   make check-floorplan [CHECK_DATABASE=other.odb]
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

proc area {master} {
    return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# Window of utilization around the specification's 52%
set utilization_low 49.0
set utilization_high 55.0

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
    set pitch_x [setting TRACK_PITCH_X]
    set pitch_y [setting TRACK_PITCH_Y]
} message]} {
    puts "FAIL load: $message"
    exit 1
}

# Utilization
if {[catch {
    set cell_area 0.0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isFiller]} {
            set cell_area [expr {$cell_area + [area [$inst getMaster]]}]
        }
    }
    set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
    set utilization [expr {100.0 * $cell_area / $core_area}]
    result utilization \
        [expr {$utilization >= $utilization_low && $utilization <= $utilization_high && [setting CORE_UTILIZATION] == 52}] \
        "[format %.1f $utilization]% of the core (window $utilization_low to $utilization_high), flow setting [setting CORE_UTILIZATION]%"
} message]} {
    result utilization 0 $message
}

# Pin sides
proc pin_box {bterm} {
    set bpins [$bterm getBPins]
    if {[llength $bpins] != 1} {
        error "[$bterm getName] has [llength $bpins] pin shapes"
    }
    set boxes [[lindex $bpins 0] getBoxes]
    if {[llength $boxes] != 1} {
        error "[$bterm getName] has [llength $boxes] boxes"
    }
    return [lindex $boxes 0]
}

proc x_center {box} {
    return [expr {([$box xMin] + [$box xMax]) / 2}]
}

proc y_center {box} {
    return [expr {([$box yMin] + [$box yMax]) / 2}]
}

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
    set misaligned {}
    set window_layers {}
    set signal_pins 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ne "SIGNAL"} continue
        incr signal_pins
        set name [$bterm getName]
        set box [pin_box $bterm]
        set found [side $box $die]

        if {[string match win_in* $name]} {
            set wanted west
            lappend window_layers [[$box getTechLayer] getName]
            set partner [$block findBTerm [string map {win_in win_out} $name]]
            if {$partner eq "NULL"} {
                lappend misaligned "$name has no partner"
            } else {
                set offset [expr {abs([microns [y_center $box]] - [microns [y_center [pin_box $partner]]])}]
                if {$offset >= $pitch_y} {
                    lappend misaligned "$name [format %.2f $offset] um"
                }
            }
        } elseif {[string match win_out* $name]} {
            set wanted east
            lappend window_layers [[$box getTechLayer] getName]
        } else {
            set wanted north
        }
        if {$found ne $wanted} {
            lappend misplaced "$name $found"
        }
    }

    set layers [lsort -unique $window_layers]
    set horizontal [expr {[llength $layers] == 1 && [[$tech findLayer [lindex $layers 0]] getDirection] eq "HORIZONTAL"}]
    set clock_box [pin_box [$block findBTerm clk]]
    set clock_offset [expr {abs([microns [x_center $clock_box]] - [microns [x_center $die]])}]

    result pin_sides [expr {[llength $misplaced] == 0}] \
        "$signal_pins pins, win_in west, win_out east, others north; off their side: [llength $misplaced] [lrange $misplaced 0 9]"
    result pin_alignment [expr {[llength $misaligned] == 0}] \
        "each win_out within one track ($pitch_y um) of its win_in; misaligned: [llength $misaligned] [lrange $misaligned 0 9]"
    result window_layer $horizontal "window pins on $layers"
    result clock_pin [expr {[side $clock_box $die] eq "north" && $clock_offset < $pitch_x}] \
        "clk [format %.2f $clock_offset] um from the middle of the north edge"
} message]} {
    result pins 0 $message
}

# Routing layers
if {[catch {
    set top_layer [$tech findLayer Metal5]
    set top_level [$top_layer getRoutingLevel]
    set above {}

    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set layer [$box getTechLayer]
                if {[$layer getRoutingLevel] > $top_level} {
                    lappend above "pin [$bterm getName] [$layer getName]"
                }
            }
        }
    }
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} continue
                set layer [$box getTechLayer]
                if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level} {
                    lappend above "supply [$net getName] [$layer getName]"
                }
            }
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            foreach shape [$wire getShapes] {
                set layer [$shape getTechLayer]
                if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level} {
                    lappend above "wire [$net getName] [$layer getName]"
                }
            }
        }
    }
    set flow_top [lindex [setting ROUTING_LAYERS] end]
    result routing_layers [expr {[llength $above] == 0 && $flow_top eq "Metal5"}] \
        "flow routes up to $flow_top; shapes above Metal5: [llength $above] [lrange $above 0 9]"
} message]} {
    result routing_layers 0 $message
}

# Scan flip-flops and chains
# The next scan flip-flop whose scan input a net reaches, through buffers, or
# "end" where it reaches the chain's scan_out port.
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
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "A"} {
            set found [chain_successor [[$inst findITerm X] getNet] $scan_out [expr {$depth + 1}]]
            if {$found ne ""} {
                return $found
            }
        }
    }
    return ""
}

if {[catch {
    set scan_pattern [setting SCAN_FLOP_CELLS]
    set gate_cell [setting CLOCK_GATE_CELL]
    set synchronizers [setting SYNCHRONIZER_FLOPS]
    set scan_enable [[$block findBTerm [setting SCAN_ENABLE_PORT]] getNet]

    set scan_flops {}
    set plain {}
    set unenabled {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$inst getName]
        if {[string match $scan_pattern [$master getName]]} {
            lappend scan_flops $name
            if {[[$inst findITerm [setting SCAN_ENABLE_PIN]] getNet] ne $scan_enable} {
                lappend unenabled $name
            }
        } elseif {[$master isSequential] && [$master getName] ne $gate_cell && $name ni $synchronizers} {
            lappend plain "$name ([$master getName])"
        }
    }
    result scan_flops [expr {[llength $scan_flops] > 0 && [llength $plain] == 0 && [llength $unenabled] == 0}] \
        "[llength $scan_flops] scan flip-flops; plain flip-flops outside the synchronizers: [llength $plain] [lrange $plain 0 9]; scan enable not on [setting SCAN_ENABLE_PORT]: [llength $unenabled]"

    # Each chain from its scan_in port, through buffers, to its scan_out port
    set visited {}
    set broken {}
    set lengths {}
    foreach scan_in [setting SCAN_IN_PORTS] scan_out [setting SCAN_OUT_PORTS] {
        set net [[$block findBTerm $scan_in] getNet]
        set length 0
        while {1} {
            set next [chain_successor $net [$block findBTerm $scan_out] 0]
            if {$next eq "" || $next eq "end" || [$next getName] in $visited} break
            lappend visited [$next getName]
            incr length
            set net [[$next findITerm Q] getNet]
        }
        lappend lengths $length
        if {$next ne "end"} {
            lappend broken "$scan_in after $length flip-flops"
        }
    }
    set missing [expr {[llength $scan_flops] - [llength [lsort -unique $visited]]}]
    result scan_chains [expr {[llength $broken] == 0 && $missing == 0 && [llength $visited] == [llength $scan_flops]}] \
        "chains of [join $lengths {, }] flip-flops; broken: [llength $broken] $broken; scan flip-flops on no chain: $missing"
} message]} {
    result scan 0 $message
}

# Clock gates
if {[catch {
    set test_mode [[$block findBTerm test_mode] getNet]
    set gates 0
    set loose {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq [setting CLOCK_GATE_CELL]} {
            incr gates
            if {[[$inst findITerm SCE] getNet] ne $test_mode} {
                lappend loose [$inst getName]
            }
        }
    }
    result clock_gates [expr {$gates > 0 && [llength $loose] == 0}] \
        "$gates clock gates; test enable not on test_mode: [llength $loose] [lrange $loose 0 9]"
} message]} {
    result clock_gates 0 $message
}

if {$failures} {
    puts "check_floorplan: $failures checks failed"
    exit 1
}
puts "check_floorplan: all checks passed"
