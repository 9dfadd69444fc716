# Top pins by edge, each group spread evenly along its stretch of the edge

proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        set ports [get_ports $pattern]
        if {![llength $ports]} {
            error "no port matches $pattern"
        }
        foreach port $ports {
            lappend names [get_full_name $port]
        }
    }
    return $names
}

# Ports in bit order within each pattern
proc bus_bits {bus low high} {
    set names {}
    for {set bit $low} {$bit <= $high} {incr bit} {
        lappend names "$bus\[$bit\]"
    }
    return $names
}

# Spreads the names from one end of a stretch to the other on the given
# layers in turn, each pin on a track of its layer
proc spread_pins {names edge layers from to} {
    set die [[ord::get_db_block] getDieArea]
    set count [llength $names]
    set step [expr {($to - $from) / $count}]
    set index 0
    foreach name $names {
        set layer [lindex $layers [expr {$index % [llength $layers]}]]
        set pitch [expr {$edge in {west east} ? $::env(TRACK_PITCH_Y) : $::env(TRACK_PITCH_X)}]
        set along [expr {round(($from + ($index + 0.5) * $step) / $pitch) * $pitch}]
        switch $edge {
            west  { set location [list [expr {[micron [$die xMin]] + 0.3}] $along] }
            east  { set location [list [expr {[micron [$die xMax]] - 0.3}] $along] }
            south { set location [list $along [expr {[micron [$die yMin]] + 0.3}]] }
            north { set location [list $along [expr {[micron [$die yMax]] - 0.3}]] }
        }
        set size [expr {$edge in {west east} ? {0.6 0.2} : {0.2 0.6}}]
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size
        incr index
    }
}

# West: samples and trims lane by lane along the front end, then the clock
# and reset at the north end, nearest the clock root
set west_pins {}
for {set lane 0} {$lane < 8} {incr lane} {
    lappend west_pins {*}[bus_bits adc_data [expr {8 * $lane}] [expr {8 * $lane + 7}]]
    lappend west_pins {*}[bus_bits adc_trim [expr {6 * $lane}] [expr {6 * $lane + 5}]]
}
lappend west_pins adc_valid rst_n clk
spread_pins [port_names $west_pins] west {Metal3} $tile_bottom $tile_top

# East: corrected samples beside the output register
spread_pins [port_names [concat [bus_bits cs_data 0 63] cs_valid]] east {Metal3} $tile_bottom $tile_top

# North: register port, down the gap between H1 and H2
set port_gap_left [micron [[[lindex $north_row 1] getBBox] xMax]]
set port_gap_right [micron [[[lindex $north_row 2] getBBox] xMin]]
set north_pins [port_names {cfg_clk cfg_rst_n cfg_req cfg_write cfg_addr[*] cfg_wdata[*] cfg_ack cfg_rdata[*]}]
spread_pins $north_pins north {Metal2 Metal4} $port_gap_left $port_gap_right

# South: test pins, in the same gap of the south row
set test_pins [port_names {test_mode scan_enable scan_in[*] scan_out[*]}]
spread_pins $test_pins south {Metal2 Metal4} $port_gap_left $port_gap_right
