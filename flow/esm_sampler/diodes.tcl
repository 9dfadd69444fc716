# Diodes at the macro edges
# The tile's abstract has no antenna figures, and the SRAM's LEF leaves out
# most of the metal inside the macro, so a net across a macro edge can break
# the rule in the GDS while check_antennas passes. Every input of a tile or
# an SRAM, and every gate that a tile output drives, gets a diode beside it.
# Repair and the ECO rounds split such nets behind new buffers, so each
# stage that adds cells calls this again before it places them, and a net
# gets new diodes only where it has fewer than the pins that it protects,
# beside the pins farthest from its diodes. Nets from one tile to the next
# cross only the 10 um channel and meet the diodes that the tile keeps at
# its own inputs. A tie cell is placed beside its pin and joins it on the
# lowest metals, so its nets need none.
proc pin_center {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc diode_distance {net center} {
    set distance Inf
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] getName] ne $::env(ANTENNA_CELL)} continue
        lassign [pin_center $iterm] x y
        set distance [expr {min($distance, abs($x - [lindex $center 0]) + abs($y - [lindex $center 1]))}]
    }
    return $distance
}

proc diode_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] getName] eq $::env(ANTENNA_CELL)} {
            incr count
        }
    }
    return $count
}

proc tie_net {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

proc macro_edge_diodes {stage} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $::env(ANTENNA_CELL)]
    set tiles [lmap name {u_tile0 u_tile1 u_tile2 u_tile3} {$block findInst $name}]
    set protected {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] ne "BLOCK"} continue
        set tile [expr {$inst in $tiles}]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK} || [tie_net $net]} continue
            set tile_only 1
            foreach other [$net getITerms] {
                if {[$other getInst] ni $tiles} {
                    set tile_only 0
                }
            }
            if {$tile_only} continue
            if {[$iterm isInputSignal]} {
                lappend protected $iterm
            } elseif {$tile} {
                foreach load [$net getITerms] {
                    set load_master [[$load getInst] getMaster]
                    if {[$load isInputSignal] && [$load_master getType] ne "BLOCK" && [$load_master getName] ne $::env(ANTENNA_CELL)} {
                        lappend protected $load
                    }
                }
            }
        }
    }

    set nets {}
    foreach iterm $protected {
        dict lappend nets [[$iterm getNet] getName] $iterm
    }
    set added 0
    dict for {name iterms} $nets {
        set net [$block findNet $name]
        set missing [expr {[llength $iterms] - [diode_count $net]}]
        if {$missing <= 0} continue
        set ranked [lsort -real -decreasing -index 0 [lmap iterm $iterms {
            list [diode_distance $net [pin_center $iterm]] $iterm
        }]]
        foreach item [lrange $ranked 0 [expr {$missing - 1}]] {
            set diode [odb::dbInst_create $block $master macro_diode_${stage}_[incr added]]
            [$diode findITerm A] connect $net
            $diode setLocation {*}[pin_center [lindex $item 1]]
            $diode setPlacementStatus PLACED
        }
    }
    puts "Macro edge diodes ($stage): [llength $protected] pins on [dict size $nets] nets, $added diodes added"
    return $added
}
