# ---------------------------------------------------------------------------
# flat_timing.tcl
# Setup and hold across both levels, one mode and corner
# ---------------------------------------------------------------------------

set label "FLAT TIMING $::env(FLAT_MODE) $::env(FLAT_CORNER)"

if {[catch {source scripts/flat_timing/load_flat.tcl} message]} {
  puts "$label FAIL: $message"
  exit 1
}

set reports [setting FLAT_REPORTS .]
file mkdir $reports
set failures {}

# -- Constraint coverage ----------------------------------------------------

set printed [string trim [captured { check_setup -verbose } 0]]
if {$printed ne ""} {
  puts [join [lrange [split $printed "\n"] 0 20] "\n"]
  lappend failures "check_setup is not clean"
}

# -- Slack by path group ----------------------------------------------------

proc worst_end {group delay} {
  set ends [find_timing_paths -path_group [list $group] -path_delay $delay -group_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    return {}
  }
  set end [lindex $ends 0]
  set start [[[$end path] start_path] pin]
  return [list [expr {[$end slack] * 1e9}] [get_full_name $start] [get_full_name [$end pin]]]
}

set groups {}
foreach group [sta::path_group_names] {
  if {$group ne "unconstrained"} {
    lappend groups $group
  }
}

# Recovery and removal stand in the setup and hold columns of the
# asynchronous group
puts ""
puts [format "%-16s %12s %12s   %s" "Path group" "Setup (ns)" "Hold (ns)" "Worst setup endpoint"]
puts [string repeat - 100]
foreach group $groups {
  set row {}
  set endpoint ""
  set checks [expr {$group eq "asynchronous" ? {recovery max removal min} : {setup max hold min}}]
  foreach {check delay} $checks {
    set worst [worst_end $group $delay]
    if {![llength $worst]} {
      lappend row "none"
      continue
    }
    lassign $worst slack start end
    lappend row [format "%.3f" $slack]
    if {$delay eq "max"} {
      set endpoint $end
    }
    if {$slack < 0} {
      lappend failures "$check slack [format %.3f $slack] ns in group '$group', $start to $end"
    }
  }
  puts [format "%-16s %12s %12s   %s" $group {*}$row $endpoint]
}
puts ""
report_tns -max -digits 3
report_tns -min -digits 3

# -- Boundary paths ---------------------------------------------------------

# The worst clk_core setup path into and out of each channel must keep the
# boundary margin at the slow corner. The fast corner reports them alone.
if {$::env(FLAT_MODE) eq "func"} {
  source scripts/flat_timing/boundary.tcl
  set boundary_margin [dict get {slow 0.150 fast none} $::env(FLAT_CORNER)]

  set judged [expr {$boundary_margin eq "none" ? "not judged at this corner" : "$boundary_margin ns"}]
  set table {}
  lappend table "Boundary paths of clk_core, setup, margin $judged"
  lappend table [format "%-11s %-16s %10s %12s   %-44s %s" Channel Direction "Slack (ns)" "Through pins" \
                   Startpoint Endpoint]
  lappend table [string repeat - 140]
  set boundary_paths {}
  foreach channel $channels {
    foreach {source sink direction} [list top $channel input $channel top output] {
      set crossing [expr {$source eq "top" ? "top to channel" : "channel to top"}]
      set found [worst_boundary_path $source $sink]
      set through [worst_through_pins $channel $direction $source $sink]
      if {![llength $found]} {
        lappend table [format "%-11s %-16s %10s" $channel $crossing none]
        lappend failures "boundary $channel $crossing: no clk_core path, so the margin cannot be judged"
        continue
      }
      lassign $found slack start end
      set through_slack none
      if {[llength $through]} {
        set through_slack [format %.3f [lindex $through 0]]
      }
      lappend table [format "%-11s %-16s %10.3f %12s   %-44s %s" $channel $crossing $slack $through_slack \
                       $start $end]
      lappend boundary_paths [list $start $end]

      # Both searches must end on the same slack
      if {![llength $through] || abs([lindex $through 0] - $slack) > 0.0005} {
        lappend failures "boundary $channel $crossing: [format %.3f $slack] ns from $start to $end,\
                          but $through_slack ns through the channel pins [lrange $through 1 2]"
      }
      if {$boundary_margin ne "none" && $slack < $boundary_margin} {
        lappend failures "boundary $channel $crossing: setup slack [format %.3f $slack] ns under\
                          $boundary_margin ns, $start to $end"
      }
    }
  }
  puts ""
  puts [join $table "\n"]

  set boundary_report $reports/boundary_paths.rpt
  set handle [open $boundary_report w]
  puts $handle [join $table "\n"]
  puts $handle ""
  close $handle
  foreach path $boundary_paths {
    lassign $path start end
    report_checks -from [[get_pins $start] instance] -to [get_pins $end] -path_delay max \
      -fields {slew capacitance fanout} -digits 3 -format full_clock_expanded >> $boundary_report
  }
  puts "boundary paths: $boundary_report"
}

# -- Clock arrival at the channel pins --------------------------------------

# In shift the top brings clk_scan to each channel's clk_core pin through
# its gated clk_core tree and to the clk_scan pin directly, and the
# channel's shift SDC times the two as clocks of their own. The session
# reports both arrivals for the record and judges them through the hold
# checks alone. A pin's arrival is the mean over the leaf inputs that its net reaches in the
# channel, each midway between early and late on the rising edge.
proc channel_pin_arrival {channel port} {
  set arrivals {}
  set connected [[get_pins $channel/$port] connected_pin_iterator]
  while {[$connected has_next]} {
    set pin [$connected next]
    set name [get_full_name $pin]
    if {![$pin is_leaf] || ![$pin is_load] || [level_of $name] ne $channel} continue
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]
        || abs($early) > 1e6 || abs($late) > 1e6} {
      error "$name has no clk_scan arrival"
    }
    lappend arrivals $name [expr {($early + $late) / 2}]
  }
  $connected finish
  if {![llength $arrivals]} {
    error "$channel/$port reaches no leaf input in the channel"
  }
  return $arrivals
}

if {$::env(FLAT_MODE) eq "shift"} {
  set corner $::env(FLAT_CORNER)
  set table {}
  lappend table "clk_scan arrival at the channel pins (ns), $corner corner"
  lappend table [format "%-11s %14s %14s %12s" Channel "clk_core pin" "clk_scan pin" "Difference"]
  lappend table [string repeat - 54]
  set leaves {}
  foreach channel $channels {
    set means {}
    foreach port {clk_core clk_scan} {
      if {[catch {channel_pin_arrival $channel $port} arrivals]} {
        lappend failures $arrivals
        break
      }
      set sum 0.0
      foreach {name arrival} $arrivals {
        set sum [expr {$sum + $arrival}]
        lappend leaves [format "%-11s %-9s %8.3f   %s" $channel $port $arrival $name]
      }
      lappend means [expr {$sum / ([llength $arrivals] / 2)}]
    }
    if {[llength $means] != 2} {
      lappend table [format "%-11s %14s" $channel none]
      continue
    }
    lassign $means core scan
    set lag [expr {$core - $scan}]
    lappend table [format "%-11s %14.3f %14.3f %12.3f" $channel $core $scan $lag]
  }
  puts ""
  puts [join $table "\n"]

  set arrival_report $reports/shift_arrival.rpt
  set handle [open $arrival_report w]
  puts $handle [join $table "\n"]
  puts $handle ""
  puts $handle "Leaf inputs, midway between early and late arrival (ns)"
  puts $handle [join $leaves "\n"]
  close $handle
  puts "clk_scan arrival: $arrival_report"
}

# -- Worst paths --------------------------------------------------------------

set fields {slew capacitance fanout}
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields $fields -digits 3 \
  -format full_clock_expanded > $reports/setup_paths.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -fields $fields -digits 3 \
  -format full_clock_expanded > $reports/hold_paths.rpt
puts "worst paths of each group: $reports/setup_paths.rpt, $reports/hold_paths.rpt"

# -- Verdict ------------------------------------------------------------------

foreach failure $failures {
  puts "FAIL  $failure"
}
if {[llength $failures]} {
  puts "$label FAIL: [llength $failures] failures"
  exit 1
}
puts "$label PASS"
exit 0
