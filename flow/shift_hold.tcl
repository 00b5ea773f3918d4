# ---------------------------------------------------------------------------
# shift_hold.tcl
# Shift-mode hold slack of a level's ports, in a session of its own
# ---------------------------------------------------------------------------

# The clock-tree stage runs this script on a database that it has written
# (SHIFT_HOLD_DB). It reads the level's shift-mode SDC, which counts port
# budgets from the mean clk_scan arrival over every register, and writes one
# line per port named in shift_hold_ports to SHIFT_HOLD_COUNTS: the port,
# the numbers of delay cells and of small buffers that its hold needs at the
# margin, and its worst hold slack at the slow and fast corners. A port without a hold path at
# either corner stops the session.

source flow/load.tcl

read_db $::env(SHIFT_HOLD_DB)
set ::clock_tree_built 1

utl::teeStringBegin
read_sdc constraints/$level.shift.sdc
set messages [utl::teeStringEnd]
if {[regexp {STA-[0-9]+\][^\n]*not found} $messages missing]} {
  error "shift constraint matches nothing: $missing"
}
set_corner_rc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set ports {}
dict for {reference names} $shift_hold_ports {
  lappend ports {*}[get_ports $names]
}

# Delay cells and small buffers, chosen for the least delay at the slow
# corner that covers the deficit at both corners. The func path through a
# port pays that delay.
lassign $shift_hold_fine fine_cell fine_step
set lines {}
foreach port $ports {
  set name   [get_name $port]
  set output [expr {[get_property $port direction] eq "output"}]
  set deficit [dict create]
  set slacks {}
  foreach corner {slow fast} {
    if {$output} {
      set paths [find_timing_paths -to $port -path_delay min -corner $corner]
    } else {
      set paths [find_timing_paths -from $port -path_delay min -corner $corner]
    }
    if {![llength $paths]} {
      error "$name has no shift-mode hold path at the $corner corner"
    }
    set slack [get_property [lindex $paths 0] slack]
    lappend slacks $slack
    dict set deficit $corner [expr {max(0.0, $shift_hold_margin - $slack)}]
  }
  set best {}
  for {set coarse 0} {$coarse <= 8} {incr coarse} {
    set fine 0
    foreach corner {slow fast} {
      set left [expr {[dict get $deficit $corner] - $coarse * [dict get $shift_hold_step $corner]}]
      set fine [expr {max($fine, int(ceil($left / [dict get $fine_step $corner])))}]
    }
    if {$fine > 4} continue
    set delay [expr {$coarse * [dict get $shift_hold_step slow] + $fine * [dict get $fine_step slow]}]
    if {![llength $best] || $delay < [lindex $best 2]} {
      set best [list $coarse $fine $delay]
    }
  }
  lappend lines [format "%s %d %d %.4f %.4f" $name [lindex $best 0] [lindex $best 1] {*}$slacks]
}

set file [open $::env(SHIFT_HOLD_COUNTS) w]
puts $file [join $lines \n]
close $file
