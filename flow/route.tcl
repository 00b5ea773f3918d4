# ---------------------------------------------------------------------------
# route.tcl
# Fill cells and detailed route
# ---------------------------------------------------------------------------

source flow/load.tcl

read_db $build/groute.odb
set ::clock_tree_built 1
read_constraints
read_guides $build/groute.guide

# -- Global route gate --------------------------------------------------------

# Detailed routing starts only from a global route without overflow
set summary  [open $build/groute_overflow.txt]
set overflow [string trim [read $summary]]
close $summary
if {![string is integer -strict $overflow] || $overflow > 0} {
  error "global route overflow is '$overflow'; detailed routing not started"
}

# -- Fill -----------------------------------------------------------------------

# Fill cells only: the kit's decap cells break rule M1.b. Placed before
# detailed routing, they route clean.
filler_placement $fill_cells
check_placement -verbose

# -- Detailed route -------------------------------------------------------------

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
detailed_route -output_drc $build/route_drc.rpt -droute_end_iter 64 -verbose 1

# -- Antennas on routed wires -------------------------------------------------

# The repair at global route misses nets whose routed wires differ from
# their guides. Diodes need free sites, so the fill is taken out for each
# round and put back before the router runs again.
for {set round 1} {$round <= 3} {incr round} {
  set violations [check_antennas]
  puts "antenna round $round: $violations nets over the ratio"
  if {$violations == 0} break
  remove_fillers
  repair_antennas_fixed -iterations 1 -ratio_margin 30
  filler_placement $fill_cells
  check_placement -verbose
  detailed_route -output_drc $build/route_drc.rpt -droute_end_iter 64 -verbose 1
}

write_db $build/route.odb
