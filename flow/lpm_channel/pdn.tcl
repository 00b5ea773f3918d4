# ---------------------------------------------------------------------------
# pdn.tcl
# Channel partition power grid
# ---------------------------------------------------------------------------

source flow/load.tcl

read_db $build/scan.odb

# -- Supply nets ------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# -- Core grid --------------------------------------------------------------

# TopMetal1 straps are the partition's supply pins and feed the Metal1
# rails through stacked vias.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1

add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $topmetal1_width -pitch $topmetal1_pitch -offset $topmetal1_offset

add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# -- SRAM grids -------------------------------------------------------------

# Metal5 straps lie only over the upright SRAM, across its Metal4 supply
# pins. Over the logic they would run parallel to the Metal1 rails with no
# layer to join them, and pdngen cannot close that gap.
define_pdn_grid -name sram_upright -macro -cells $sram_macros -orient R0 -halo $macro_halo -grid_over_boundary
add_pdn_stripe -grid sram_upright -layer Metal5 -width $metal5_width -pitch $metal5_pitch -offset $metal5_offset
add_pdn_connect -grid sram_upright -layers {Metal4 Metal5}
add_pdn_connect -grid sram_upright -layers {Metal5 TopMetal1}

# A turned SRAM's Metal4 supply pins run east-west, parallel to Metal5, so
# they are joined straight from the TopMetal1 straps above. Each stack is
# held to a 2 x 2 via array, because full-width stacks left no Metal5 track
# across the SRAM for the nets of the return channel.
define_pdn_grid -name sram_turned -macro -cells $sram_macros -orient {R90 R270} -halo $macro_halo -grid_over_boundary
add_pdn_connect -grid sram_turned -layers {Metal4 TopMetal1} -max_rows 2 -max_columns 2

pdngen

# -- Checks -----------------------------------------------------------------

foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $build/pdn.odb
