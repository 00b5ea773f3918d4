# ---------------------------------------------------------------------------
# eco1_final.tcl
# Checks, views and extraction of the ECO'd top
# ---------------------------------------------------------------------------

source flow/load.tcl

set out  $::env(ECO_OUT)
set plan [open $out/eco_plan.rpt a]

proc note {text} {
  puts $::plan $text
  puts $text
}

# The released wiring of every held net with the routed nets spliced in
read_def $out/eco_spliced.def
read_constraints

set antenna_nets [check_antennas -report_file $out/eco_antenna.rpt]
note "antenna: $antenna_nets nets over the ratio"
if {$antenna_nets} {
  error "$antenna_nets nets break the antenna rule, listed in $out/eco_antenna.rpt"
}
if {![design_is_routed -verbose]} {
  error "nets are left without a route"
}
check_placement -verbose

# -- Views ----------------------------------------------------------------------

# The database and DEF are written before extraction, which drops the
# router's patches
write_db $out/final.odb
write_def $out/final.def
write_verilog -remove_cells $fill_cells $out/final.v

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/final.spef
write_corner_spefs $out/final.spef $out/final
foreach corner $corners {
  read_spef -corner $corner $out/final_$corner.spef
}

# Slack at the changed registers' inputs, setup at the slow corner and
# hold at the fast one
file delete $out/final_endpoints.rpt
foreach name {read_data\[20\]$_SDFF_PP0_ read_data\[21\]$_SDFF_PP0_ read_data\[22\]$_SDFF_PP0_
              read_data\[23\]$_SDFF_PP0_ read_data\[26\]$_SDFF_PP0_ response\[20\]$_DFF_PN0_
              response\[21\]$_DFF_PN0_ response\[22\]$_DFF_PN0_ response\[23\]$_DFF_PN0_ response\[26\]$_DFF_PN0_} {
  set endpoint [get_pins "u_ring_node.[string map {\\ {}} $name]/D"]
  report_checks -to $endpoint -path_delay max -corner slow -format end -digits 3 >> $out/final_endpoints.rpt
  report_checks -to $endpoint -path_delay min -corner fast -format end -digits 3 >> $out/final_endpoints.rpt
}
report_checks -path_delay max -sort_by_slack -group_path_count 20 -endpoint_path_count 1 -corner slow -fields {fanout cap slew} > $out/final_setup.rpt
report_checks -path_delay min -sort_by_slack -group_path_count 20 -endpoint_path_count 1 -corner fast > $out/final_hold.rpt
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/final_electrical.rpt
report_design_area
close $plan
