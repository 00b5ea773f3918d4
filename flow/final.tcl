# ---------------------------------------------------------------------------
# final.tcl
# Routed checks, extraction and final views
# ---------------------------------------------------------------------------

source flow/load.tcl
source flow/diodes.tcl
source flow/pin_antenna.tcl

read_db $build/eco.odb
set ::clock_tree_built 1
read_constraints

# -- Routed checks ----------------------------------------------------------

check_antennas -report_file $build/final_antenna.rpt
# The diodes that global routing put beside macro and partition inputs must
# still be there after the repairs and the ECO (flow/diodes.tcl)
report_pin_diodes $build/final_pin_diodes.rpt 80
check_placement -verbose

# global_connect passes cells held with dont_touch, which left the supply
# pins of the channel's root feed buffers open (run 13)
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
  }
}
global_connect

# -- Views ------------------------------------------------------------------

# The database and DEF are written before extraction, which drops the
# router's patches
write_db $build/final.odb
write_def $build/final.def

# The antenna estimate of every macro and partition input (flow/pin_antenna.py),
# against the rule's limit of 200. The project's check of the GDS is the
# rule's own; this report names the pins.
set over [pin_antenna_over $build/final.odb $build/final_pin_antenna.rpt 200]
puts "antenna estimate: [llength $over] macro and partition inputs over 200"
write_verilog -remove_cells $fill_cells $build/final.v

# -- Extraction and timing ----------------------------------------------------

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
write_corner_spefs $build/final.spef $build/final
foreach corner $corners {
  read_spef -corner $corner $build/final_$corner.spef
}

report_checks -path_delay max -sort_by_slack -group_path_count 20 -endpoint_path_count 1 -corner slow -fields {fanout cap slew} > $build/final_setup.rpt
report_checks -path_delay min -sort_by_slack -group_path_count 20 -endpoint_path_count 1 -corner fast > $build/final_hold.rpt
report_tns -digits 3
report_wns -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/final_electrical.rpt
report_design_area
