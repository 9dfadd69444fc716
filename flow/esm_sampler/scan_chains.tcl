# Scan chains of the top, stitched by location and kept within one clock
# The clk flip-flops are cut into the first chains and the cfg_clk ones form
# the last chain, so that no chain crosses between the clocks. A chain that
# ended on a synchronizer's first stage would break the crossing, so such a
# flip-flop is moved one place up its chain.

set block [ord::get_db_block]
set band_height [expr {10 * [[[lindex [$block getRows] 0] getSite] getHeight]}]

# The clock port behind a clock pin, through clock gates and buffers
proc clock_source {net} {
    foreach bterm [$net getBTerms] {
        return [$bterm getName]
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
            foreach input [$driver getITerms] {
                if {[$input isInputSignal] && [[$input getMTerm] getName] in {CLK A}} {
                    return [clock_source [$input getNet]]
                }
            }
        }
    }
    error "no clock port found behind net [$net getName]"
}

set domains [dict create clk {} cfg_clk {}]
foreach inst [$block getInsts] {
    if {![string match $::env(SCAN_FLOP_CELLS) [[$inst getMaster] getName]]} {
        continue
    }
    set clock [clock_source [[$inst findITerm CLK] getNet]]
    lassign [$inst getLocation] x y
    set band [expr {$y / $band_height}]
    set position [expr {$band % 2 ? -$x : $x}]
    dict lappend domains $clock [list $inst $band $position]
}

proc serpentine {flops} {
    lsort -integer -index 1 [lsort -integer -index 2 $flops]
}

proc output_net {inst} {
    set output [$inst findITerm Q]
    set net [$output getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_scan]
        $output connect $net
    }
    return $net
}

# Chain members: the clk flops cut into equal parts, then the cfg_clk flops
set compute [serpentine [dict get $domains clk]]
set compute_chains [expr {[llength $::env(SCAN_IN_PORTS)] - 1}]
set length [expr {int(ceil([llength $compute] / double($compute_chains)))}]
set chains {}
for {set chain 0} {$chain < $compute_chains} {incr chain} {
    lappend chains [lrange $compute [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
}
lappend chains [serpentine [dict get $domains cfg_clk]]

set buffer_master [[ord::get_db] findMaster [lindex $::env(BUFFER_CELL) 0]]
set report [open $reports/scan_chains.txt w]

set chain 0
foreach members $chains {
    if {[string match {*_sync.chain?0?_reg} [[lindex $members end 0] getName]]} {
        set members [concat [lrange $members 0 end-2] [list [lindex $members end] [lindex $members end-1]]]
    }

    set scan_in [$block findBTerm [lindex $::env(SCAN_IN_PORTS) $chain]]
    set scan_out [$block findBTerm [lindex $::env(SCAN_OUT_PORTS) $chain]]

    set previous [$scan_in getNet]
    foreach member $members {
        set inst [lindex $member 0]
        [$inst findITerm $::env(SCAN_DATA_PIN)] connect $previous
        set previous [output_net $inst]
    }

    # The RTL ties scan_out low. The tie cell gives way to a buffer from the
    # chain's last flip-flop, which also gives the port a driver of its own.
    set port_net [$scan_out getNet]
    foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set tie [$iterm getInst]
            $iterm disconnect
            odb::dbInst_destroy $tie
        }
    }
    set buffer [odb::dbInst_create $block $buffer_master [$scan_out getName]_buffer]
    [$buffer findITerm [lindex $::env(BUFFER_CELL) 1]] connect $previous
    [$buffer findITerm [lindex $::env(BUFFER_CELL) 2]] connect $port_net
    $buffer setLocation {*}[[lindex $members end 0] getLocation]
    $buffer setPlacementStatus PLACED

    puts $report "chain $chain [llength $members] flops, [$scan_in getName] to [$scan_out getName]"
    incr chain
}
close $report
