# ---------------------------------------------------------------------------
# pdn.tcl
# Top-level power grid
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

# TopMetal2 straps on the chip's pitch are the top's supply pins. TopMetal1
# straps feed the Metal1 rails through stacked vias.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2

add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $topmetal1_width -pitch $topmetal1_pitch -offset $topmetal1_offset
add_pdn_stripe -grid core -layer TopMetal2 -width $topmetal2_width -pitch $topmetal2_pitch -offset $topmetal2_offset

add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# -- Table SRAMs ------------------------------------------------------------

# Metal5 straps cross the SRAMs' upright Metal4 supply pins
define_pdn_grid -name sram -macro -cells $sram_macros -halo $macro_halo -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $metal5_width -pitch $metal5_pitch -offset $metal5_offset
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# -- Partitions -------------------------------------------------------------

# Each partition's TopMetal1 supply pins are reached from the TopMetal2
# straps that cross it, with no straps of its own.
define_pdn_grid -name partition -macro -cells lpm_channel -halo $channel_halo
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

pdngen

# -- Checks -----------------------------------------------------------------

foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $build/pdn.odb
