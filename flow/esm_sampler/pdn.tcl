# Top power grid: Metal1 rails, a TopMetal1 and TopMetal2 mesh over the whole die,
# landing on the tiles' Metal5 straps, and a Metal5 grid over each SRAM

# Supply nets
# The SRAMs' array supply joins VDD.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# TopMetal2 straps stay 2.2 um wide, under the 5 um above which the kit's
# TM2.bR asks 5 um of spacing.
define_pdn_grid -name core -voltage_domains CORE -pins {TopMetal2}
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $::env(TM1_WIDTH) -pitch $::env(TM1_PITCH) -offset $::env(TM1_OFFSET) -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width $::env(TM2_WIDTH) -pitch $::env(TM2_PITCH) -offset $::env(TM2_OFFSET) -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Tiles: their Metal5 straps are their supply pins, met by TopMetal1
define_pdn_grid -name tiles -voltage_domains CORE -macro -cells [$tile_master getName] -grid_over_boundary
add_pdn_connect -grid tiles -layers {Metal5 TopMetal1}

# SRAMs: Metal5 straps across the Metal4 supply pins, joined to TopMetal1
foreach master [list [$histogram_master getName] [$snapshot_master getName]] {
    define_pdn_grid -name $master -voltage_domains CORE -macro -cells $master -halo {2 2 2 2}
    add_pdn_stripe -grid $master -layer Metal5 -width $::env(SRAM_M5_WIDTH) -pitch $::env(SRAM_M5_PITCH) -offset $::env(SRAM_M5_OFFSET)
    add_pdn_connect -grid $master -layers {Metal4 Metal5}
    add_pdn_connect -grid $master -layers {Metal5 TopMetal1}
}

pdngen
