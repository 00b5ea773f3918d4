# ---------------------------------------------------------------------------
# groute.tcl
# Global route, congestion map and layout picture
# ---------------------------------------------------------------------------

source flow/load.tcl

read_db $build/place.odb
read_constraints

# -- Global route -----------------------------------------------------------

# Reserving more of Metal2 and Metal3 for pin access roughly halves the
# detailed route on this kit. These are set here and not in placement,
# where they would inflate the cells.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
foreach {layer adjustment} $layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}

global_route -allow_congestion -congestion_iterations 50 -verbose \
  -congestion_report_file $build/groute_congestion.rpt

# -- Routed timing ----------------------------------------------------------

estimate_parasitics -global_routing
check_constraints

report_checks -path_delay max -sort_by_slack -group_path_count 20 -endpoint_path_count 1 -corner slow -fields {fanout cap slew} > $build/groute_setup.rpt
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
