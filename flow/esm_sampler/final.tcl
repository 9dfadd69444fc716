# Top final database, DEF, netlist, parasitics and timing reports
source flow/load.tcl
source flow/tree.tcl
source flow/esm_sampler/views.tcl
source flow/esm_sampler/clock_tree.tcl
source flow/esm_sampler/net_names.tcl

read_db $build/5_6_eco_antenna.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

global_connect
check_placement -verbose

rename_shared_nets

# Cells named after a top pin
# A port buffer named after its bus bit holds brackets that no escape marks
# as part of the name, and the sign-off command's power analysis then finds
# no such cell in the parasitics. The brackets become underscores.
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[regexp {(^|[^\\])\[} $name]} {
        $inst rename [string map {[ _ ] _} $name]
    }
}

# The database and the DEF are written before extraction, which drops the
# router's patches.
write_db $build/6_final.odb
write_def $build/6_final.def

set fill {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[$master isFiller]} {
            lappend fill [$master getName]
        }
    }
}
write_verilog -remove_cells $fill $build/6_final.v
write_sdc $build/6_final.sdc

# Parasitics
# The kit's rules are nominal. Each corner's copy scales every capacitance
# by that corner's spread.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $build/6_final_nominal.spef

set source [open $build/6_final_nominal.spef]
set nominal [read $source]
close $source
foreach {corner scale} $::env(CORNER_CAPACITANCE) {
    set copy [open $build/6_final_$corner.spef w]
    puts -nonewline $copy [regsub {\*C_UNIT 1 PF} $nominal "*C_UNIT $scale PF"]
    close $copy
}
file delete $build/6_final_nominal.spef

read_spef -corner slow $build/6_final_slow.spef
read_spef -corner fast $build/6_final_fast.spef

# Timing with the committed constraints, as the top is signed off
report_timing_summary final
report_top_clock final {slow fast}
report_utilization final
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.txt
