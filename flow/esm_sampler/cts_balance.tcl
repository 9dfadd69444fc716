# Balance of the top's registers against the tile registers
source flow/load.tcl
source flow/tree.tcl
source flow/esm_sampler/views.tcl
source flow/esm_sampler/clock_tree.tcl

read_tree_stage $build/4_2_gates.odb
set block [ord::get_db_block]

# The top's registers and the tile registers must see one edge. The parts
# are those of balance_parts. Each part but the latest gets buffers in
# series ahead of its tap buffer, gate or tile gate, as many as bring it to
# the latest at DELAY_STEP a buffer.
set insertion [tile_insertion [tile_liberty slow]]
set parts [balance_parts $insertion]

set arrivals {}
foreach part $parts {
    lassign $part name loads sinks offset
    dict set arrivals $name [expr {[mean_arrival $sinks slow] + $offset}]
}
set target [tcl::mathfunc::max {*}[dict values $arrivals]]

set report [open $reports/cts_balance.txt w]
puts $report "tile_insertion_slow_ns [format %.3f $insertion]"
puts $report "target_ns [format %.3f $target]"
foreach part $parts {
    lassign $part name loads sinks offset
    set count [expr {int(round(($target - [dict get $arrivals $name]) / $::env(DELAY_STEP)))}]
    puts $report "$name [format %.3f [dict get $arrivals $name]] ns, $count buffers"
    if {$count > 0} {
        set location [lmap value [[[lindex $loads 0] getInst] getLocation] {ord::dbu_to_microns $value}]
        insert_chain [[lindex $loads 0] getNet] $loads $count $::env(DELAY_BUFFER) $location clk_delay_[regsub -all {\W+} $name _]
    }
}
close $report
detailed_placement

write_db $build/4_3_balance.odb
