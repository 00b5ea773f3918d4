# ---------------------------------------------------------------------------
# cts.tcl
# Clock trees, port budgets and timing repair
# ---------------------------------------------------------------------------

source flow/load.tcl
source flow/repair.tcl

read_db $build/place.odb
read_constraints

set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer

# -- Clock trees ------------------------------------------------------------

# The kit's fanout limit of 8 binds the clock nets too, so leaves are
# clustered by eight at most.
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable \
  -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter \
  -distance_between_buffers $cts_buffer_distance \
  -buf_list $cts_buffers \
  -repair_clock_nets

# -- Root gates and SRAM read clocks ----------------------------------------

set block [ord::get_db_block]
set strong_buffer [[ord::get_db] findMaster sg13g2_buf_16]

# A root gate is a size-1 cell, and the tree builder puts its first buffers
# at the centre of the sinks. A strong buffer next to the gate takes over
# that long wire.
foreach gate [$block getInsts] {
  if {![string match sg13g2_slgcp_* [[$gate getMaster] getName]] || ![$gate isFixed]} continue
  set output [$gate findITerm GCLK]
  set tree   [$output getNet]
  set name   [$gate getName]_root
  set driven [odb::dbNet_create $block ${name}_net]
  $driven setSigType CLOCK
  set buffer [odb::dbInst_create $block $strong_buffer ${name}_buffer]
  $output disconnect
  $output connect $driven
  [$buffer findITerm A] connect $driven
  [$buffer findITerm X] connect $tree
  lassign [$gate getLocation] x y
  $buffer setOrient [$gate getOrient]
  $buffer setLocation [expr {$x + [[$gate getMaster] getWidth] + 960}] $y
  $buffer setPlacementStatus PLACED
  puts "root gate [$gate getName] drives [$buffer getName]"
}

# The tree builder balances the SRAMs against the sinks behind the inferred
# clock gates with chains of delay buffers. A read clock that skips them
# gives the read data, which leaves the SRAM 5.3 ns after the clock, the
# time that the read address can spare.
foreach pattern $early_clock_pins {
  foreach pin [get_pins $pattern] {
    set iterm  [sta::sta_to_db_pin $pin]
    set net    [$iterm getNet]
    set driver [$net getFirstOutput]
    set skipped 0
    while {$driver ne "NULL" && [string match delaybuf_* [[$driver getInst] getName]]} {
      set net    [[[$driver getInst] findITerm A] getNet]
      set driver [$net getFirstOutput]
      incr skipped
    }
    if {$skipped} {
      $iterm disconnect
      $iterm connect $net
    }
    puts "[get_full_name $pin] skips $skipped delay buffers"
  }
}

# Delay buffers left without a load go
set removed 1
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![string match delaybuf_* [$inst getName]]} continue
    set output [[$inst findITerm X] getNet]
    if {$output ne "NULL" && [llength [$output getITerms]] > 1} continue
    odb::dbInst_destroy $inst
    if {$output ne "NULL" && [llength [$output getITerms]] == 0} {
      odb::dbNet_destroy $output
    }
    incr removed
  }
}

set_placement_padding -global -left 1 -right 1
join_regions
detailed_placement

# -- Port budgets after the tree --------------------------------------------

# Port budgets count from the mean clock arrival at the registers, so the
# constraints are read again now that the tree exists.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

report_clock_min_period
report_clock_skew -setup -digits 3 > $build/cts_skew.rpt

# -- Timing repair ----------------------------------------------------------

# The scan enable is left free while repairing, so that the shift paths
# get their hold repair with the functional ones.
unset_case_analysis [get_ports scan_en]

repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -skip_last_gasp -repair_tns 100

# An input timed from the mclk pin that fans out into logic gets its hold
# delay as one chain behind its port buffer. Left to the repair, the delay
# was spread over the branches, ahead of the logic, and cost 2 ns of setup.
set delay_cell [[ord::get_db] findMaster $port_hold_cell]
foreach port $port_hold_inputs {
  set paths [find_timing_paths -from [get_ports $port] -path_delay min -corner fast]
  if {![llength $paths]} {
    error "no hold path from $port"
  }
  set slack  [expr {[get_property [lindex $paths 0] slack] - $hold_margin}]
  set cells  [expr {$slack < 0 ? int(ceil(-$slack / $port_hold_step)) : 0}]
  set driver [[lindex [[[$block findBTerm $port] getNet] getITerms] 0] getInst]
  set loads  [[$driver findITerm X] getNet]
  lassign [$driver getLocation] x y
  for {set index 0} {$index < $cells} {incr index} {
    set chain [odb::dbNet_create $block ${port}_hold_net_$index]
    set delay [odb::dbInst_create $block $delay_cell ${port}_hold_$index]
    [$driver findITerm X] disconnect
    [$driver findITerm X] connect $chain
    [$delay findITerm A] connect $chain
    [$delay findITerm X] connect $loads
    $delay setLocation $x $y
    $delay setPlacementStatus PLACED
    set driver $delay
  }
  puts [format "%s: hold slack %.3f ns, %d delay cells behind its buffer" $port $slack $cells]
}
join_regions
detailed_placement
estimate_parasitics -placement

repair_timing -hold -hold_margin $hold_margin -repair_tns 100

# The controller inputs are timed from the mclk pin, so their hold repair
# adds about 1 ns at the fast corner ahead of logic that is setup-critical.
# A second setup pass sizes the logic behind those delays.
repair_timing -setup -skip_last_gasp -skip_buffer_removal -repair_tns 100
remove_rebuffer_chains
repair_recovery {estimate_parasitics -placement}
repair_timing -hold -hold_margin $hold_margin -repair_tns 100
join_regions
detailed_placement
check_placement -verbose

set_case_analysis 0 [get_ports scan_en]

# -- Timing after the tree --------------------------------------------------

estimate_parasitics -placement
check_constraints

report_checks -path_delay max -sort_by_slack -group_path_count 20 -endpoint_path_count 1 -corner slow -fields {fanout cap slew} > $build/cts_setup.rpt
report_checks -path_delay min -sort_by_slack -group_path_count 20 -endpoint_path_count 1 -corner fast > $build/cts_hold.rpt
report_tns -digits 3
report_wns -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/cts_electrical.rpt
report_design_area

write_db $build/cts.odb
