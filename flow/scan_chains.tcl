# Scan chains, stitched by location
# The scan flip-flops are ordered along a serpentine through bands of rows and
# cut into chains of equal length, each from its scan_in port to its scan_out
# port. A chain that ends on a synchronizer's first stage would break the
# crossing, so synchronizers stay out of the chains.

set block [ord::get_db_block]
set band_height [expr {10 * [[[lindex [$block getRows] 0] getSite] getHeight]}]

set flops {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match $::env(SCAN_FLOP_CELLS) [[$inst getMaster] getName]] && $name ni $::env(SYNCHRONIZER_FLOPS)} {
        lassign [$inst getLocation] x y
        set band [expr {$y / $band_height}]
        set position [expr {$band % 2 ? -$x : $x}]
        lappend flops [list $inst $band $position]
    }
}
set flops [lsort -integer -index 2 $flops]
set flops [lsort -integer -index 1 $flops]

proc output_net {inst} {
    set output [$inst findITerm Q]
    set net [$output getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_scan]
        $output connect $net
    }
    return $net
}

set buffer_master [[ord::get_db] findMaster [lindex $::env(BUFFER_CELL) 0]]
set chains [llength $::env(SCAN_IN_PORTS)]
set length [expr {int(ceil([llength $flops] / double($chains)))}]
set report [open $reports/scan_chains.txt w]

for {set chain 0} {$chain < $chains} {incr chain} {
    set members [lrange $flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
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
}
close $report
