# ---------------------------------------------------------------------------
# eco.tcl
# Top-level ECO stage: the partition's ECO (flow/eco.tcl) in rounds
#
# The ECO sizes cells on the routed wires, then routes the nets that sizing
# changed again. On the top of run 14 the sizing read -0.089 ns on the old
# wires and -0.371 ns once those nets were routed again; a second round on
# that result read -0.172 ns. Each round here is a session of flow/eco.tcl in
# a folder of its own, whose routed database is the one before it. Rounds
# stop when setup and hold pass, when a round gains less than min_gain, or
# after max_rounds. A round that left hold below 0 is followed by another,
# kept where it improves hold without losing setup below 0: on the channel
# of run 19 the antenna rounds' buffer on u_ctx_next's A_ADDR[3] came after
# the hold repair and left -0.039 ns. The last round kept is the result. Nets that its extraction then reads in parts are
# routed again (flow/intrados_lpm/eco_nets.tcl).
# ---------------------------------------------------------------------------

set max_rounds 3
set min_gain   0.010

set level  $::env(FLOW_LEVEL)
set flow   [file normalize $::env(FLOW_BUILD)]
set build  $flow/$level
set rounds $build/eco_rounds

# Outputs of flow/eco.tcl that later stages and reports read
set outputs {eco.odb eco.spef eco_slow.spef eco_typ.spef eco_fast.spef eco_setup.rpt eco_hold.rpt
             eco_electrical.rpt eco_antenna.rpt eco_drc.rpt}

# Setup and hold after a round, from its log
proc round_figures {log} {
  set file [open $log]
  set text [read $file]
  close $file
  if {![regexp {after repair: setup (-?[0-9.]+) ns at slow, hold (-?[0-9.]+) ns at fast} $text -> setup hold]} {
    error "no figures after repair in $log"
  }
  return [list $setup $hold]
}

file delete -force $rounds
set input $build/route.odb
set kept  ""
set best  ""
set best_hold 0.0
for {set round 1} {$round <= $max_rounds} {incr round} {
  set folder $rounds/round$round
  file mkdir $folder/$level
  foreach entry [glob -directory $flow -tails *] {
    if {$entry ne $level && [file isdirectory $flow/$entry]} {
      file link -symbolic $folder/$entry $flow/$entry
    }
  }
  file link -symbolic $folder/$level/route.odb $input
  set log $folder/$level/eco.log
  if {[catch {
    exec env FLOW_BUILD=$folder [info nameofexecutable] -no_init -exit -threads [ord::thread_count] \
      -log $log flow/eco.tcl >/dev/null 2>@1
  } message]} {
    error "ECO round $round failed ($message), see $log"
  }
  lassign [round_figures $log] setup hold
  puts [format "ECO round %d: setup %.3f ns at slow, hold %.3f ns at fast" $round $setup $hold]
  if {$best ne "" && $best_hold >= 0 && ($setup < $best + $min_gain || $hold < 0)} {
    puts "ECO round $round kept out: no gain of $min_gain ns, or hold below 0"
    break
  }
  if {$best ne "" && $best_hold < 0 && ($hold <= $best_hold || $setup < min(0.0, $best))} {
    puts "ECO round $round kept out: hold no better, or setup lost"
    break
  }
  set kept $folder/$level
  set best $setup
  set best_hold $hold
  set input $kept/eco.odb
  if {$setup >= 0 && $hold >= 0} break
}

foreach output $outputs {
  file copy -force $kept/$output $build/$output
}
puts "ECO result: [file tail [file dirname $kept]], setup $best ns at slow"

# -- Nets read in parts ---------------------------------------------------------

# Each session of flow/intrados_lpm/eco_nets.tcl routes again the nets that
# the extraction reads in parts. The third session must find none.
for {set session 1} {1} {incr session} {
  set log $build/eco_nets$session.log
  if {[catch {
    exec [info nameofexecutable] -no_init -exit -threads [ord::thread_count] \
      -log $log flow/intrados_lpm/eco_nets.tcl >/dev/null 2>@1
  } message]} {
    error "net session $session failed ($message), see $log"
  }
  set file [open $log]
  set text [read $file]
  close $file
  if {![regexp {partly annotated nets: (\d+)} $text line count]} {
    error "net session $session gave no count, see $log"
  }
  puts "net session $session: $line"
  if {$count == 0} break
  if {$session == 3} {
    error "nets are still read in parts after two new routes, see $log"
  }
}
