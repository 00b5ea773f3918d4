# ---------------------------------------------------------------------------
# shift_hold.tcl
# Shift-mode hold slack of a level's ports, in a session of its own
# ---------------------------------------------------------------------------

# The clock-tree stage runs this script on a database that it has written
# (SHIFT_HOLD_DB), once for each corner (VIEW_CORNER), since the shift SDC
# states a lag by corner. It writes one line per port named in
# shift_hold_ports to SHIFT_HOLD_COUNTS: the port, its worst hold slack at
# that corner and the delay that its hold lacks at the margin. A port
# without a hold path stops the session.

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

set corner [lindex $corners 0]
set lines {}
foreach port $ports {
  set name [get_name $port]
  if {[get_property $port direction] eq "output"} {
    set paths [find_timing_paths -to $port -path_delay min -corner $corner]
  } else {
    set paths [find_timing_paths -from $port -path_delay min -corner $corner]
  }
  if {![llength $paths]} {
    error "$name has no shift-mode hold path at the $corner corner"
  }
  set slack [get_property [lindex $paths 0] slack]
  lappend lines [format "%s %.4f %.4f" $name $slack [expr {max(0.0, $shift_hold_margin - $slack)}]]
}

set file [open $::env(SHIFT_HOLD_COUNTS) w]
puts $file [join $lines \n]
close $file
