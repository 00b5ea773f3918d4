# ---------------------------------------------------------------------------
# groute.tcl
# Global route, antenna repair, congestion map and picture
# ---------------------------------------------------------------------------

source flow/load.tcl
source flow/repair.tcl
source flow/diodes.tcl

read_db $build/cts.odb
set ::clock_tree_built 1
read_constraints

# -- Global route -----------------------------------------------------------

# Reserving more of Metal2 and Metal3 for pin access roughly halves the
# detailed route on this kit. These are set here and not in placement,
# where they would inflate the cells.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
foreach {layer adjustment} $layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}

utl::teeStringBegin
global_route -allow_congestion -congestion_iterations 50 -verbose \
  -congestion_report_file $build/groute_congestion.rpt

# -- Repair on routed wires -------------------------------------------------

# Long nets between the issue logic and the port strip read 3 ns slower on
# routed wires than on placement estimates, so timing is repaired again
# here, and every net is routed again below. Inside an incremental route
# the repair stopped with GRT-0228 (an edge usage of 65535 beside
# u_ctx_next) in run 12, at the same edge whatever the repair's options, so
# the repair runs on the first route's parasitics alone.
estimate_parasitics -global_routing
set_dont_use $dont_use_cells
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -skip_last_gasp -setup_margin $setup_margin -repair_tns 100
# remove_buffers after a global route stopped with a segmentation fault
# in the router's net removal (dbNet::mergeNet), at the top in run 11 and
# in the channel in run 13, so rebuffer chains stay until the ECO stage's
# sizing
repair_recovery {estimate_parasitics -global_routing}
repair_timing -hold -hold_margin $hold_margin -repair_tns 100
set_case_analysis 0 [get_ports scan_en]
join_regions
detailed_placement

# -- Diodes at macro and partition pins ---------------------------------------

# The router's antenna check cannot see inside an SRAM or a partition, so
# their pins get diodes beside them (flow/diodes.tcl). They come after the
# repairs, which would otherwise buffer some of these nets between the diode
# and the pin.
place_pin_diodes

global_route -allow_congestion -congestion_iterations 50 -verbose \
  -congestion_report_file $build/groute_congestion.rpt
set messages [utl::teeStringEnd]

# The router's final table ends with the total overflow, which the detailed
# route stage reads before it starts
set overflow ""
foreach line [split $messages "\n"] {
  if {[regexp {^Total\s+\d+\s+\d+\s+[0-9.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*$} $line -> total]} {
    set overflow $total
  }
}
if {$overflow eq ""} {
  error "no total overflow in the global router's report"
}
set summary [open $build/groute_overflow.txt w]
puts $summary $overflow
close $summary
puts "global route overflow $overflow"

# -- Antennas ---------------------------------------------------------------

# Repair needs a route without overflow, which is also what the detailed
# route stage asks for
if {$overflow == 0} {
  repair_antennas_fixed -iterations 5 -ratio_margin 30
  check_antennas -report_file $build/groute_antenna.rpt
} else {
  puts "antenna repair not run: global route overflow $overflow"
}

# -- Routed timing ----------------------------------------------------------

estimate_parasitics -global_routing
check_constraints

report_checks -path_delay max -sort_by_slack -group_path_count 20 -endpoint_path_count 1 -corner slow -fields {fanout cap slew} > $build/groute_setup.rpt
report_checks -path_delay min -sort_by_slack -group_path_count 20 -endpoint_path_count 1 -corner fast > $build/groute_hold.rpt
report_tns -digits 3
report_wns -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# -- Pictures ---------------------------------------------------------------

# The congestion map exists only in this session, so the pictures are drawn
# here. The GUI runs offscreen (QT_QPA_PLATFORM=offscreen).
gui::show "source flow/picture.tcl" false

write_db $build/groute.odb
write_guides $build/groute.guide
