# Tile power grid
# Metal1 rails under the rows, Metal4 straps across them, and Metal5 straps
# that are the tile's VDD and VSS pins. The top's TopMetal1 lands on the
# Metal5 straps anywhere along them, so they run the full core width at one
# regular pitch.
#
# Static drop, for 30 mW in the core (twice the figure expected at full
# load), against the tile's share of 1.0% (12 mV at 1.2 V):
#   Metal1 rail, 0.31 ohm/um, fed every 57.6 um from both sides     0.03 mV
#   Via1 to Via3 stack at each rail crossing, 12 uA through 20 ohm   0.25 mV
#   Metal4 strap, 0.064 ohm/um, fed every 75.6 um                   0.15 mV
#   Via4 array at each strap crossing, 0.25 mA through 1.3 ohm       0.33 mV
# About 0.8 mV in all, so the pitches follow from routing room and from the
# top's landing, not from the drop.

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -power VDD -ground VSS
define_pdn_grid -name core -pins Metal5

add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins

# Straps in pairs, VSS half a pitch after VDD
set strap4_width 1.6
set strap4_pitch 57.6
add_pdn_stripe -grid core -layer Metal4 -width $strap4_width -pitch $strap4_pitch \
    -spacing [expr {$strap4_pitch / 2 - $strap4_width}] -offset 14.4

set strap5_width 2.4
set strap5_pitch 75.6
add_pdn_stripe -grid core -layer Metal5 -width $strap5_width -pitch $strap5_pitch \
    -spacing [expr {$strap5_pitch / 2 - $strap5_width}] -offset 18.9

add_pdn_connect -grid core -layers {Metal1 Metal4}
add_pdn_connect -grid core -layers {Metal4 Metal5}

pdngen
