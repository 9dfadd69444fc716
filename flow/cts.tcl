# Clock tree, then timing repair on the propagated clock
source flow/load.tcl
source flow/tree.tcl

read_db $build/3_place.odb
read_constraints
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(SIGNAL_LAYERS)

# Clock tree
clock_tree_synthesis \
    -root_buf $::env(CTS_ROOT_BUFFER) \
    -buf_list $::env(CTS_BUFFERS) \
    -sink_clustering_enable \
    -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
    -distance_between_buffers $::env(CTS_BUFFER_DISTANCE) \
    -repair_clock_nets
report_cts -out_file $reports/cts.txt

# Useful skew
# The multiply stage is the tile's longest, and the adder tree after it has
# about 3 ns to spare. The product registers therefore take their clock one
# buffer later than the tree gives it, from a buffer on each leaf net that
# reaches them.
set block [ord::get_db_block]
set leaves {}
foreach inst [$block getInsts] {
    if {[string match $::env(LATE_CLOCK_REGISTERS) [$inst getName]]} {
        dict lappend leaves [[[$inst findITerm CLK] getNet] getName] [$inst getName]/CLK
    }
}
dict for {net pins} $leaves {
    insert_buffer -buffer_cell $::env(LATE_CLOCK_BUFFER) -net $net -load_pins $pins \
        -buffer_name clkbuf_late -net_name clk_late
}
puts "Delayed the clock of [llength [concat {*}[dict values $leaves]]] registers on [dict size $leaves] leaf nets"

# The input valid register gates every operand of the multipliers, so the
# longest paths of that stage start there. It takes its clock from the net
# above its leaf buffer, one buffer earlier.
foreach inst [$block getInsts] {
    if {![string match $::env(EARLY_CLOCK_REGISTERS) [$inst getName]]} continue
    set clock_pin [$inst findITerm CLK]
    foreach iterm [[$clock_pin getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set leaf_buffer [$iterm getInst]
        }
    }
    set parent [[$leaf_buffer findITerm A] getNet]
    $clock_pin disconnect
    $clock_pin connect $parent
    puts "Moved [$inst getName] to clock net [$parent getName] of [llength [$parent getITerms]] pins"
}

detailed_placement

# Port budgets from the mean arrival of the built tree
read_tree_constraints
estimate_parasitics -placement
report_timing_summary cts_before_repair

# Repair at both corners
repair_placed_timing

detailed_placement
optimize_mirroring
check_placement -verbose

# New cells join the supply nets
global_connect

estimate_parasitics -placement
report_timing_summary cts
report_clock_tree cts {slow fast}
report_utilization cts

write_db $build/4_cts.odb
