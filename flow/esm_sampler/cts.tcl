# Top clock tree: west trunk, root at the die centre, register tree, matched tile trunks
source flow/load.tcl
source flow/tree.tcl
source flow/esm_sampler/views.tcl
source flow/esm_sampler/clock_tree.tcl

read_db $build/3_place.odb
read_constraints
set_routing_layers -signal $::env(SIGNAL_LAYER_RANGE) -clock $::env(CLOCK_LAYER_RANGE)

set block [ord::get_db_block]
set die [$block getDieArea]

proc micron {value} {
    ord::dbu_to_microns $value
}

proc dbu {value} {
    ord::microns_to_dbu $value
}

# North strip
# The strip runs between the tile row and the north SRAM row. The root and
# every trunk run along it, clear of the tiles, whose Metal1 to Metal5 are
# closed to the top.
set tiles [lmap name {u_tile0 u_tile1 u_tile2 u_tile3} {$block findInst $name}]
set tile_top [micron [[[lindex $tiles 0] getBBox] yMax]]
set strip_top [micron [$die yMax]]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && $inst ni $tiles} {
        set bottom [micron [[$inst getBBox] yMin]]
        if {$bottom > $tile_top && $bottom < $strip_top} {
            set strip_top $bottom
        }
    }
}
set centre_x [expr {[micron [$die xMax]] / 2.0}]
set root_y [expr {($tile_top + $strip_top) / 2.0}]
puts "North strip from $tile_top to $strip_top um, root at $centre_x $root_y"

# Root gates at the die centre
# The placer spreads clock_control's gates over the strip. They go back to
# the centre, the tile gates in the middle of the row.
set root_gates {}
foreach inst [$block getInsts] {
    if {[string match $::env(ROOT_GATES) [$inst getName]]} {
        lappend root_gates $inst
    }
}
set tile_gates [lmap index {0 1 2 3} {$block findInst [string map [list * $index] $::env(TILE_GATE)]}]
if {[llength $root_gates] != 8 || "NULL" in $tile_gates} {
    error "expected eight root gates in clock_control, four of them for the tiles"
}
set group_gates {}
foreach inst $root_gates {
    if {$inst ni $tile_gates} {
        lappend group_gates $inst
    }
}
set gate_width [micron [[[lindex $root_gates 0] getMaster] getWidth]]
set x [expr {$centre_x - 4 * $gate_width}]
foreach inst [concat [lrange $group_gates 0 1] $tile_gates [lrange $group_gates 2 end]] {
    $inst setLocation [dbu $x] [dbu $root_y]
    set x [expr {$x + $gate_width}]
}

# Macro clock pins off the tree
# The tree builder would give the SRAMs and the tiles a macro tree of their
# own, clocked apart from their registers. The SRAM pins join the register
# tree after it is built, and the tile pins get matched trunks.
set sram_pins {}
set tile_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set name [[$iterm getMTerm] getName]
        if {$name ni {clk A_CLK B_CLK} || [$iterm getNet] eq "NULL"} continue
        if {$name eq "clk"} {
            dict set tile_pins [$inst getName] [[$iterm getNet] getName]
        } else {
            lappend sram_pins $iterm
        }
        $iterm disconnect
    }
}
puts "Disconnected [llength $sram_pins] SRAM clock pins and [dict size $tile_pins] tile clock pins"

# West trunk
# A chain of root buffers from the clk pin on the west edge, along the north
# strip to the die centre. The last buffer is the root.
set clock_net [[$block findBTerm clk] getNet]
set pin_box [[$block findBTerm clk] getBBox]
set pin_x [micron [$pin_box xMax]]
set pin_y [micron [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
set trunk_points [list [list [expr {$pin_x + 10}] $pin_y]]
set stages [expr {int(ceil(($centre_x - $pin_x) / $::env(TRUNK_SPACING)))}]
for {set stage 1} {$stage <= $stages} {incr stage} {
    lappend trunk_points [list [expr {$pin_x + ($centre_x - $pin_x) * $stage / $stages}] $root_y]
}
set net $clock_net
set index 0
foreach point $trunk_points {
    set net [insert_chain $net [net_loads $net] 1 $::env(TRUNK_BUFFER) $point clk_trunk_$index]
    incr index
}
set root_net $net
puts "West trunk of $index buffers, root net [$root_net getName]"

# Root fanout
# The root drives the four tile gates, a buffer for the four group gates and
# a buffer for the registers on the free clock, so that each part can be
# delayed on its own against the others.
set group_loads {}
set free_loads {}
foreach iterm [$root_net getITerms] {
    if {![$iterm isInputSignal] || [$iterm getInst] in $tile_gates} continue
    if {[$iterm getInst] in $group_gates} {
        lappend group_loads $iterm
    } else {
        lappend free_loads $iterm
    }
}
set group_net [insert_chain $root_net $group_loads 1 $::env(TRUNK_BUFFER) [list $centre_x $root_y] clk_groups NETLIST]
set free_net [insert_chain $root_net $free_loads 1 $::env(TRUNK_BUFFER) [list $centre_x $root_y] clk_free NETLIST]

# Register tree
# The tree builder's own latency balancing strung chains of 30 and more
# root buffers on single branches, so it is left off, and the parts are
# balanced in a session of their own.
clock_tree_synthesis \
    -root_buf $::env(CTS_ROOT_BUFFER) \
    -buf_list $::env(CTS_BUFFERS) \
    -sink_clustering_enable \
    -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
    -distance_between_buffers $::env(CTS_BUFFER_DISTANCE) \
    -repair_clock_nets \
    -no_insertion_delay
report_cts -out_file $reports/cts.txt

# Tile trunks
# Each tile gate drives a chain of trunk buffers to its tile's clock pin.
# All four chains have the same number of buffers and the same length of
# wire, each on a lane of its own along the strip: a trunk shorter than the
# longest first runs away from its tile and back, with a buffer at the turn.
set tile_pin_points {}
foreach tile $tiles {
    set box [[$tile findITerm clk] getBBox]
    lappend tile_pin_points [list [micron [expr {([$box xMin] + [$box xMax]) / 2}]] [micron [$box yMax]]]
}
set lanes {}
set longest 0.0
foreach gate $tile_gates point $tile_pin_points index {0 1 2 3} {
    set lane [expr {$root_y + ($index - 1.5) * $::env(TRUNK_LANE_PITCH)}]
    lappend lanes $lane
    set gate_x [micron [lindex [$gate getLocation] 0]]
    set length [expr {abs([lindex $point 0] - $gate_x) + $lane - [lindex $point 1]}]
    set longest [expr {max($longest, $length)}]
}
set trunk_stages [expr {int(ceil($longest / $::env(TRUNK_SPACING)))}]
set spacing [expr {$longest / $trunk_stages}]

foreach gate $tile_gates point $tile_pin_points lane $lanes tile $tiles {
    lassign $point pin_x pin_y
    set gate_x [micron [lindex [$gate getLocation] 0]]
    set direction [expr {$pin_x >= $gate_x ? 1.0 : -1.0}]
    set detour [expr {($longest - abs($pin_x - $gate_x) - ($lane - $pin_y)) / 2.0}]
    set turn_x [expr {$gate_x - $direction * $detour}]

    # Buffer places along the path, one of them at the turn
    set points [list [list $gate_x $lane]]
    for {set stage 1} {$stage < $trunk_stages} {incr stage} {
        set arc [expr {$stage * $spacing}]
        if {$arc <= $detour} {
            set x [expr {$gate_x - $direction * $arc}]
        } else {
            set x [expr {$turn_x + $direction * ($arc - $detour)}]
        }
        lappend points [list [expr {min(max($x, $turn_x < $pin_x ? $turn_x : $pin_x), max($turn_x, $pin_x))}] $lane]
    }
    if {$detour > $spacing / 4} {
        set nearest 0
        foreach candidate $points index [lsearch -all $points *] {
            if {abs([lindex $candidate 0] - $turn_x) < abs([lindex [lindex $points $nearest] 0] - $turn_x)} {
                set nearest $index
            }
        }
        lset points $nearest [list $turn_x $lane]
    }

    set net [[$gate findITerm GCLK] getNet]
    set tile_clock [$tile findITerm clk]
    $tile_clock connect $net
    set index 0
    foreach place $points {
        set net [insert_chain $net [list $tile_clock] 1 $::env(TRUNK_BUFFER) $place [$tile getName]_clk_trunk_$index]
        incr index
    }
}
puts "Tile trunks of $trunk_stages buffers over [format %.0f $longest] um"

# SRAM clock pins
# Each SRAM clock pin takes its clock beside the register that it talks to:
# port A beside the read-data register at its pin edge, port B beside the
# register that drives its write data. A copy of that register's leaf buffer
# drives the SRAM pin alone.
proc data_register {iterm direction} {
    set net [$iterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 8} {incr depth} {
        set next "NULL"
        foreach other [$net getITerms] {
            set inst [$other getInst]
            if {$inst eq [$iterm getInst]} continue
            if {($direction eq "load" && ![$other isInputSignal]) || ($direction eq "driver" && ![$other isOutputSignal])} continue
            if {[[$inst getMaster] isSequential]} {
                return $inst
            }
            if {$direction eq "driver"} {
                set next [[$inst getFirstInput] getNet]
            } elseif {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                set next [[$inst findITerm X] getNet]
            }
        }
        set net $next
    }
    return "NULL"
}

set copies 0
foreach sram_pin $sram_pins {
    set sram [$sram_pin getInst]
    set port [string index [[$sram_pin getMTerm] getName] 0]
    if {$port eq "A"} {
        set register [data_register [$sram findITerm A_DOUT\[0\]] load]
    } else {
        set register [data_register [$sram findITerm B_DIN\[0\]] driver]
    }
    if {$register eq "NULL"} {
        error "[$sram getName] port $port talks to no register"
    }
    set leaf [[$register findITerm CLK] getNet]
    set leaf_buffer [[$leaf getFirstOutput] getInst]
    if {![string match sg13g2_buf_* [[$leaf_buffer getMaster] getName]]} {
        $sram_pin connect $leaf
        continue
    }
    set copy [odb::dbInst_create $block [$leaf_buffer getMaster] [$sram getName]_${port}_clk_buffer]
    set pin_box [$sram_pin getBBox]
    $copy setLocation [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    $copy setPlacementStatus PLACED
    [$copy findITerm A] connect [[$leaf_buffer findITerm A] getNet]
    set copy_net [odb::dbNet_create $block [$sram getName]_${port}_clk]
    $copy_net setSigType CLOCK
    [$copy findITerm X] connect $copy_net
    $sram_pin connect $copy_net
    incr copies
}
puts "SRAM clock pins on copies of their registers' leaf buffers: $copies of [llength $sram_pins]"
global_connect
detailed_placement

write_db $build/4_1_tree.odb

