# Tile pins
# The window enters on the west edge and leaves on the east edge, each east
# pin on the same track as its west pin, so that tiles abutting in one row
# line up. Clock, reset, strap, readout and test pins are on the north edge.

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]
set pitch_x $::env(TRACK_PITCH_X)
set pitch_y $::env(TRACK_PITCH_Y)

proc ports_matching {pattern} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[string match $pattern [$bterm getName]] && [$bterm getSigType] eq "SIGNAL"} {
            lappend names [$bterm getName]
        }
    }
    return [lsort -dictionary $names]
}

# Window, on Metal3 tracks spread about the middle of the edge
# The data bits go from the south upwards, then valid, first and last.
set window_in [concat [ports_matching {win_in\[*}] [ports_matching win_in_*]]
set window_pitch [expr {16 * $pitch_y}]
set window_bottom [expr {round(($die_height - ([llength $window_in] - 1) * $window_pitch) / 2.0 / $pitch_y) * $pitch_y}]

set y $window_bottom
foreach west $window_in {
    set east [string map {win_in win_out} $west]
    place_pin -pin_name $west -layer Metal3 -location [list 0.5 $y] -pin_size {1.0 0.2} -force_to_die_boundary
    place_pin -pin_name $east -layer Metal3 -location [list [expr {$die_width - 0.5}] $y] -pin_size {1.0 0.2} -force_to_die_boundary
    set y [expr {$y + $window_pitch}]
}

# North edge, on Metal4 tracks
# The clock is at the middle, the readout to its east and the rest to its west.
set north_pitch [expr {8 * $pitch_x}]
set north_y [expr {$die_height - 0.5}]
set clock_x [expr {round($die_width / 2.0 / $pitch_x) * $pitch_x}]
place_pin -pin_name clk -layer Metal4 -location [list $clock_x $north_y] -pin_size {0.2 1.0} -force_to_die_boundary

set x $clock_x
foreach name [concat [ports_matching {res_sel*}] [ports_matching {res_data*}]] {
    set x [expr {$x + $north_pitch}]
    place_pin -pin_name $name -layer Metal4 -location [list $x $north_y] -pin_size {0.2 1.0} -force_to_die_boundary
}

set placed [concat $window_in [string map {win_in win_out} $window_in] clk [ports_matching {res_*}]]
set x $clock_x
foreach name [ports_matching *] {
    if {$name ni $placed} {
        set x [expr {$x - $north_pitch}]
        place_pin -pin_name $name -layer Metal4 -location [list $x $north_y] -pin_size {0.2 1.0} -force_to_die_boundary
    }
}
