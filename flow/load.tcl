# Kit views, corners and parasitics shared by the OpenROAD stages

set_thread_count $::env(THREADS)

set design $::env(DESIGN)
set build $::env(BUILD_DIR)
set reports $build/reports

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)

define_corners slow fast
read_liberty -corner slow $::env(SLOW_LIBERTY)
read_liberty -corner fast $::env(FAST_LIBERTY)

proc read_constraints {} {
    read_sdc $::env(SDC_FILE)
    source $::env(LAYER_RC)
    set_dont_use $::env(DONT_USE)
}

proc report_timing_summary {stage} {
    set reports $::env(BUILD_DIR)/reports
    report_checks -scenes slow -path_delay max -group_path_count 20 -fields {fanout cap slew} -digits 3 > $reports/${stage}_setup.txt
    report_checks -scenes fast -path_delay min -group_path_count 20 -fields {fanout cap slew} -digits 3 > $reports/${stage}_hold.txt

    set summary [open $reports/${stage}_timing.txt w]
    puts $summary "setup_wns_slow_ns [format %.3f [sta::worst_slack -corner slow -max]]"
    puts $summary "setup_tns_slow_ns [format %.3f [sta::total_negative_slack -corner slow -max]]"
    puts $summary "hold_wns_fast_ns [format %.3f [sta::worst_slack -corner fast -min]]"
    puts $summary "hold_tns_fast_ns [format %.3f [sta::total_negative_slack -corner fast -min]]"
    close $summary
}

proc report_utilization {stage} {
    set block [ord::get_db_block]
    set cell_area 0.0
    set cells 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isFiller]} continue
        set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        incr cells
    }
    set core [$block getCoreArea]
    set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]

    set summary [open $::env(BUILD_DIR)/reports/${stage}_area.txt w]
    puts $summary "cells $cells"
    puts $summary "cell_area_um2 [format %.0f $cell_area]"
    puts $summary "core_area_um2 [format %.0f $core_area]"
    puts $summary "utilization_pct [format %.1f [expr {100.0 * $cell_area / $core_area}]]"
    close $summary
}
