# Views of the placed tile for an early start of the top: one Liberty view a session,
# and the LEF abstract. With several corners loaded, every view would get the slow
# corner's clock-to-output, which hides hold misses at the top.
set_thread_count $::env(THREADS)

set corner $::env(VIEW_CORNER)
set views $::env(TILE_VIEWS)
file mkdir $views

define_corners $corner
read_liberty -corner $corner $::env(VIEW_LIBERTY)
read_db $::env(TILE_DATABASE)

# Tile constraints without a driving cell on the clock port
# write_timing_model counts the clock port's driving cell into every arc, so
# the clock port is left undriven and every other input keeps its driver.
set source [open $::env(TILE_SDC)]
set lines {}
set changed 0
foreach line [split [read $source] "\n"] {
    if {[regexp {^\s*set_driving_cell\s} $line]} {
        if {[regexp {get_ports\s+\{?clk\}?\]} $line]} {
            incr changed
            continue
        }
        if {[string first {[all_inputs]} $line] >= 0} {
            set line [string map {{[all_inputs]} {[all_inputs -no_clocks]}} $line]
            incr changed
        }
    }
    lappend lines $line
}
close $source
if {!$changed} {
    error "$::env(TILE_SDC) sets no driving cell on the clock port: check the filter"
}
set view_sdc $views/esm_tile_views.sdc
set copy [open $view_sdc w]
puts $copy [join $lines "\n"]
close $copy
read_sdc $view_sdc

source $::env(LAYER_RC)
estimate_parasitics -placement

write_timing_model -library_name esm_tile_$corner -cell_name esm_tile $views/esm_tile_$corner.lib

if {$corner eq $::env(LEF_CORNER)} {
    write_abstract_lef -bloat_occupied_layers $views/esm_tile.lef
}
