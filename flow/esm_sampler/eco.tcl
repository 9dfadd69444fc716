# Top ECO: clock balance and timing repair on the first route's extracted
# parasitics, applied to its global route and routed again in full
# A second detailed route on the routed database itself read the router's
# jogs onto off-grid pins back as non-orthogonal wires (DRT-1010) and, with
# those nets ripped up, ended its first pass with 314,587 violations.
source flow/load.tcl
source flow/tree.tcl
source flow/esm_sampler/views.tcl
source flow/esm_sampler/net_names.tcl
source flow/esm_sampler/clock_tree.tcl
source flow/esm_sampler/diodes.tcl

read_db $build/5_1_grt.odb
read_tree_constraints
set_routing_layers -signal $::env(SIGNAL_LAYER_RANGE) -clock $::env(CLOCK_LAYER_RANGE)
set block [ord::get_db_block]
rename_shared_nets

# The first route's wires, extracted, on every net that the ECO leaves alone
foreach corner [sta::scenes] {
    read_spef -corner $corner $build/5_3_eco_$corner.spef
}
report_timing_summary eco_before
report_top_clock eco_before {slow fast}

global_route -start_incremental

# Clock fanout
# Where a tap's registers are few, the tree builder hung up to 35 cluster
# buffers on the tap's root buffer, over the kit's fanout limit of 8. The
# loads of such a net go in groups of up to 8, by position, behind a buffer
# each, so every register of the tap gains the same one stage.
set splits 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set loads [net_loads $net]
    if {[llength $loads] <= $::env(CTS_CLUSTER_SIZE)} continue
    set placed {}
    foreach load $loads {
        lassign [[$load getInst] getLocation] x y
        lappend placed [list $load $x $y]
    }
    set placed [lsort -integer -index 1 $placed]
    set groups [expr {int(ceil([llength $placed] / double($::env(CTS_CLUSTER_SIZE))))}]
    set size [expr {int(ceil([llength $placed] / double($groups)))}]
    for {set first 0} {$first < [llength $placed]} {incr first $size} {
        set group [lrange $placed $first [expr {$first + $size - 1}]]
        set x [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / [llength $group]}]
        set y [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 2}]] / [llength $group]}]
        insert_chain $net [lmap item $group {lindex $item 0}] 1 $::env(SPLIT_BUFFER) \
            [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] clk_split_[incr splits] NETLIST
    }
}
puts "Clock fanout: $splits split buffers"

# Clock balance on routed wires
# Chains to the south cross the tile row and the trees below the taps differ
# in size, so the taps meet at the first route's arrivals again. Each part's
# own delay buffers from the tree stage are counted out first, and the
# target is the latest part without them. A part that comes early gets delay
# buffers ahead of its tap, gate or tile gate, and one that comes late gives
# back some of its own. In closing-6 the target, 3.489 ns, came from a tap
# that carried six delay buffers from the tree stage, while the latest part
# without any read 3.221 ns, and every other part was delayed to the 3.489.
proc delay_chain {load} {
    set chain {}
    set net [$load getNet]
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match clk_delay_* [[$driver getInst] getName]]} break
        lappend chain [$driver getInst]
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return $chain
}

proc remove_delay_buffer {buffer} {
    set input [[$buffer findITerm A] getNet]
    set output [[$buffer findITerm X] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] ne $buffer} {
            $iterm disconnect
            $iterm connect $input
        }
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
}

set insertion [tile_insertion [tile_liberty slow]]
set parts [balance_parts $insertion]

set arrivals {}
set naturals {}
set chains {}
foreach part $parts {
    lassign $part name loads sinks offset
    set arrival [expr {[mean_arrival $sinks slow] + $offset}]
    set chain [delay_chain [lindex $loads 0]]
    set natural $arrival
    if {[llength $chain]} {
        set top [[[lindex $chain end] findITerm A] getNet]
        set natural [expr {$arrival - ([net_arrival [[lindex $loads 0] getNet] slow] - [net_arrival $top slow])}]
    }
    dict set arrivals $name $arrival
    dict set naturals $name $natural
    dict set chains $name $chain
}
set target [tcl::mathfunc::max {*}[dict values $naturals]]

set report [open $reports/eco_balance.txt w]
puts $report "target_ns [format %.3f $target]"
puts $report "part arrival_ns without_tree_buffers_ns tree_buffers change"
foreach part $parts {
    lassign $part name loads sinks offset
    set chain [dict get $chains $name]
    set count [expr {int(round(($target - [dict get $naturals $name]) / $::env(DELAY_STEP))) - [llength $chain]}]
    puts $report [format "%s %.3f %.3f %d %+d" $name [dict get $arrivals $name] [dict get $naturals $name] [llength $chain] $count]
    if {$count > 0} {
        set location [lmap value [[[lindex $loads 0] getInst] getLocation] {ord::dbu_to_microns $value}]
        insert_chain [[lindex $loads 0] getNet] $loads $count $::env(DELAY_BUFFER) $location clk_eco_[regsub -all {\W+} $name _]
    }
    foreach buffer [lrange $chain 0 [expr {-$count - 1}]] {
        remove_delay_buffer $buffer
    }
}
close $report

# Configuration clock tree
# The tree stage built trees only below the compute clock's taps, so the
# cfg_clk pin still drove its registers and gates without a buffer between.
set cfg_net [[$block findBTerm cfg_clk] getNet]
set cfg_nets [list [$cfg_net getName]]
foreach iterm [$cfg_net getITerms] {
    set gate [$iterm getInst]
    if {[string match *lgcp* [[$gate getMaster] getName]]} {
        lappend cfg_nets [[[$gate findITerm GCLK] getNet] getName]
    }
}
clock_tree_synthesis \
    -clk_nets $cfg_nets \
    -root_buf $::env(CTS_ROOT_BUFFER) \
    -buf_list $::env(CTS_BUFFERS) \
    -sink_clustering_enable \
    -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
    -repair_clock_nets \
    -no_insertion_delay

# Slew and capacitance repair on the extracted parasitics of the nets left
# alone. The first route left six SRAM enable pins over their Liberty slew
# and two wire-bound drivers over 300 fF.
buffer_ports -outputs -buffer_cell $::env(PORT_OUTPUT_BUFFER)
set_max_transition $::env(REPAIR_MAX_SLEW) [current_design]
repair_design

# Timing is repaired only in the rounds on the routed wires (5_4_eco_route).
# Here, with the upper clock nets on Metal4 to TopMetal2, setup repair on
# the global route stopped on a net whose route no longer reached one of its
# pins (GRT-0703) and left a buffer with its input unconnected (the closing
# run, sign-off's structure check).

# Diodes for the macro pins whose nets the tree and repair split
macro_edge_diodes eco
detailed_placement
check_placement -verbose

global_route -end_incremental

# Detailed route in full, fill placed first and antennas repaired after
filler_placement $::env(FILL_CELLS)
global_connect

set route_options [list -output_drc $reports/eco_drc.rpt \
    -droute_end_iter $::env(DETAILED_ROUTE_ITERATIONS) -verbose 1]
detailed_route {*}$route_options

set round 0
while {[check_antennas -report_file $reports/eco_antennas.txt] && $round < $::env(ANTENNA_ROUTE_ROUNDS)} {
    remove_fillers
    repair_antennas $::env(ANTENNA_CELL) -iterations 1
    filler_placement $::env(FILL_CELLS)
    global_connect
    detailed_route {*}$route_options
    incr round
}

set markers 0
set drc [open $reports/eco_drc.rpt]
foreach line [split [read $drc] "\n"] {
    if {[string match "violation type:*" [string trim $line]]} {
        incr markers
    }
}
close $drc
set summary [open $reports/eco_summary.txt w]
puts $summary "router_markers $markers"
puts $summary "antenna_nets [check_antennas]"
puts $summary "antenna_rounds $round"
close $summary

write_db $build/5_3_eco.odb
