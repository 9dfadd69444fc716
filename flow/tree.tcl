# Constraints, repair and clock figures once the clock tree is built

# The SDC counts port budgets from the mean clock arrival only once the tree
# is marked as built. Each mode of the SDC holds the test ports by case
# analysis, which keeps repair off their nets and off the shift paths, so the
# flow sets them free. It also holds the ports named in WEST_HOLD_PORTS to a
# tighter hold than the SDC does, with the same reference pin.
proc read_tree_constraints {} {
    set ::clock_tree_built 1
    read_sdc $::env(SDC_FILE)
    source $::env(LAYER_RC)
    scale_corner_capacitance
    set_dont_use $::env(DONT_USE)
    set_propagated_clock [all_clocks]
    unset_case_analysis [get_ports $::env(FREE_TEST_PORTS)]

    if {[info exists ::env(WEST_HOLD_PORTS)] && $::env(WEST_HOLD_PORTS) ne ""} {
        set outside [at_mean_arrival $::env(WEST_HOLD_CLOCK)]
        set_input_delay {*}$outside -min [expr {-$::env(WEST_HOLD_MARGIN)}] [get_ports $::env(WEST_HOLD_PORTS)]
    }
}

# Wire parasitics of each corner
# The flow's estimates take the capacitance of CORNER_CAPACITANCE at each
# corner, as extraction for sign-off does, so that repair sees the wires of
# the slow and fast corners and not the nominal ones.
proc scale_corner_capacitance {} {
    set source [open $::env(LAYER_RC)]
    set commands [split [read $source] "\n"]
    close $source

    foreach {corner scale} $::env(CORNER_CAPACITANCE) {
        if {$corner ni [sta::scenes]} continue
        foreach command $commands {
            set words [regexp -inline -all {\S+} $command]
            if {[lindex $words 0] ni {set_layer_rc set_wire_rc}} continue
            set index [lsearch -exact $words -capacitance]
            if {$index >= 0} {
                lset words [expr {$index + 1}] [expr {[lindex $words [expr {$index + 1}]] * $scale}]
            }
            {*}$words -corner $corner
        }
    }
}

# Repair at the loaded corners
# Setup repair can string dozens of rebuffer cells in series on a side path,
# stacked on one spot, and legalization then spreads them until that path
# fails. Such chains are removed and setup is repaired again without new
# buffers, ahead of hold repair.
proc repair_placed_timing {} {
    repair_design
    repair_timing -setup -setup_margin $::env(SETUP_MARGIN)

    set chained {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match rebuffer* [$inst getName]]} continue
        set driver ""
        foreach iterm [[[$inst findITerm A] getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [[$iterm getInst] getName]
            }
        }
        set loads {}
        foreach iterm [[[$inst findITerm X] getNet] getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads [[$iterm getInst] getName]
            }
        }
        if {[string match rebuffer* $driver] || ([llength $loads] == 1 && [string match rebuffer* [lindex $loads 0]])} {
            lappend chained [$inst getName]
        }
    }
    puts "Removing [llength $chained] chained rebuffer cells"

    # An empty list would remove every buffer, the clock tree's too
    if {[llength $chained]} {
        remove_buffers {*}$chained
        detailed_placement
        estimate_parasitics -placement
    }
    repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -sequence unbuffer,sizeup,swap,clone,split
    repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
}

# Insertion delay, skew and clock-pin slew over the registers, for each of
# the loaded corners named. A latency is the mean of the early and late
# arrival of the register's clock edge, as the port budgets count it.
proc report_clock_tree {stage corners} {
    set summary [open $::env(BUILD_DIR)/reports/${stage}_clock.txt w]
    set pins [sta::all_registers -clock_pins]

    # Arrivals are found only once the design has been timed
    sta::worst_slack -max
    sta::worst_slack -min
    foreach clock [all_clocks] {
        set name [get_name $clock]
        foreach corner $corners {
            set latencies {}
            foreach pin $pins {
                set vertex [lindex [$pin vertices] 0]
                set times {}
                foreach side {min max} {
                    set paths [$vertex path_iterator rise $side]
                    while {[$paths has_next]} {
                        set path [$paths next]
                        if {[regexp "^\\S+ $corner \\S+ $name \\^ \\(clock prop\\)" [$path tag]]} {
                            lappend times [$path arrival]
                        }
                    }
                    $paths finish
                }
                if {[llength $times]} {
                    lappend latencies [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0}]
                }
            }
            if {![llength $latencies]} {
                puts $summary "${name}_${corner} no register reached"
                continue
            }
            set low [tcl::mathfunc::min {*}$latencies]
            set high [tcl::mathfunc::max {*}$latencies]
            set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
            puts $summary "${name}_${corner}_registers [llength $latencies]"
            puts $summary "${name}_${corner}_latency_min_ns [format %.3f [sta::time_sta_ui $low]]"
            puts $summary "${name}_${corner}_latency_mean_ns [format %.3f [sta::time_sta_ui $mean]]"
            puts $summary "${name}_${corner}_latency_max_ns [format %.3f [sta::time_sta_ui $high]]"
            puts $summary "${name}_${corner}_skew_ns [format %.3f [sta::time_sta_ui [expr {$high - $low}]]]"
        }
    }

    # Slew at every clock pin of the tree, the worst corner loaded
    set worst 0.0
    set worst_pin ""
    foreach pin [get_pins -hierarchical *] {
        if {![sta::is_clock $pin] || [get_property $pin direction] ne "input"} continue
        set slew [get_property $pin slew_max_rise]
        if {$slew > $worst} {
            set worst $slew
            set worst_pin [get_full_name $pin]
        }
    }
    puts $summary "clock_pin_slew_max_ps [format %.0f [expr {$worst * 1000}]] at $worst_pin"
    close $summary
}
