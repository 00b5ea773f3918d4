# ---------------------------------------------------------------------------
# eco1_route.tcl
# Route of the nets that ECO 1 changed
# ---------------------------------------------------------------------------

source flow/load.tcl

set out  $::env(ECO_OUT)
set plan [open $out/eco_plan.rpt a]

proc note {text} {
  puts $::plan $text
  puts $text
}

# The patched database, read from DEF: the router crashed on the same
# change read from the database (updateDbAccessPoints)
read_def $out/eco_unrouted.def
set block [ord::get_db_block]

proc read_names {path} {
  if {![file exists $path]} {
    return {}
  }
  set file [open $path]
  set names [split [string trim [read $file]] \n]
  close $file
  return $names
}

# Nets to route: the changed ones, and any that an earlier round let go
set changed  [read_names $out/eco_changed_nets.txt]
set released [read_names $out/eco_released_nets.txt]
set round    [expr {[llength [glob -nocomplain $out/eco_drc_round*.rpt]] + 1}]
foreach name $released {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# -- Held nets --------------------------------------------------------------------

# The router rips up and moves wires of nets that it was not asked to route,
# the clock trunks among them (202 such nets in a first trial). Every other
# routed net is therefore held: it becomes special, with its shapes copied as
# special wires, which the router takes as fixed. Only the routed nets are
# taken from this session (eco1_splice.py).
set held 0
set itr   [odb::dbWirePathItr]
set path  [odb::dbWirePath]
set shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getName] in $changed || [$net getName] in $released} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set copy [odb::dbSWire_create $net ROUTED]
  $itr begin $wire
  while {[$itr getNextPath $path]} {
    while {[$itr getNextShape $shape]} {
      set box [$shape cget -shape]
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getVia]
        }
        lassign [$box getViaXY] x y
        odb::dbSBox_create $copy $via $x $y NONE
      } else {
        odb::dbSBox_create $copy [$shape cget -layer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
      }
    }
  }
  $net setSpecial
  $net clearGuides
  incr held
}
note "route round $round: [llength $changed] changed nets and [llength $released] let go, $held nets held"

# -- Route ---------------------------------------------------------------------------

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
foreach {layer adjustment} $layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -verbose

# Held wires can cover a pin that the change connects. The held nets named
# in the violations are then let go, and the next round, a new session,
# routes them too.
set report $out/eco_drc_round$round.rpt
detailed_route -output_drc $report -verbose 1 \
  -droute_end_iter [expr {[info exists ::env(ECO_ROUTE_ITERATIONS)] ? $::env(ECO_ROUTE_ITERATIONS) : 12}]
if {![file exists $report]} {
  error "the detailed router wrote no $report"
}
set file [open $report]
set text [read $file]
close $file
set violations [regexp -all -line {^\s*violation type:} $text]
note "route round $round: $violations violations"
if {$violations} {
  set names {}
  foreach {line sources} [regexp -all -inline -line {^\s*srcs:(.*)$} $text] {
    foreach {match name} [regexp -all -inline {net:(\S+)} $sources] {
      if {$name ni $changed && $name ni $released && $name ni $names} {
        lappend names $name
      }
    }
  }
  if {![llength $names] || $round >= 12} {
    error "route round $round ends with $violations violations, listed in $report"
  }
  note "  let go for round [expr {$round + 1}]: [join $names {, }]"
  set file [open $out/eco_released_nets.txt a]
  puts $file [join $names \n]
  close $file
  close $plan
  exit 3
}
write_def $out/eco_routed.def
close $plan
