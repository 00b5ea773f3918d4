# ---------------------------------------------------------------------------
# slow_port.tcl
# Bad input for flat timing: a delay cell on a channel output
# ---------------------------------------------------------------------------

set ::env(FLAT_MODE)   func
set ::env(FLAT_CORNER) slow
source scripts/flat_timing/load_flat.tcl
source scripts/flat_timing/boundary.tcl

set bad_netlist $::env(BAD_NETLIST)
set boundary_margin 0.150

# -- Port buffer to slow down -------------------------------------------------

# The worst channel-to-top path of the four channels
set worst {}
foreach channel $channels {
  set found [worst_boundary_path $channel top]
  if {[llength $found] && (![llength $worst] || [lindex $found 0] < [lindex $worst 1])} {
    set worst [list $channel {*}$found]
  }
}
if {![llength $worst]} {
  error "no channel has a clk_core path into the top"
}
lassign $worst channel before start end pins

# The path's pins run from its endpoint back, so the first channel pin after
# a top pin drives the net that leaves through the channel's output pin
set output ""
foreach later [lrange $pins 0 end-1] earlier [lrange $pins 1 end] {
  if {[level_of $later] eq "top" && [level_of $earlier] eq $channel} {
    set output $earlier
    break
  }
}
if {$output eq ""} {
  error "the path from $start to $end leaves $channel through no pin"
}
set instance [[get_pins $output] instance]
set master [get_property $instance ref_name]
if {![string match sg13g2_buf_* $master]} {
  error "[get_full_name $instance] on the path from $start to $end is a $master, not a buffer"
}

# The channel netlist is shared, so the cell slows the port of every
# channel. Swapped in all four, the session sees what the copy will give.
set local [string range [get_full_name $instance] [string length $channel/] end]
foreach other $channels {
  replace_cell [get_cells $other/$local] sg13g2_dlygate4sd3_1
}
set after [worst_boundary_path $channel top]
if {![llength $after]} {
  error "with $local as a delay cell $channel has no clk_core path into the top"
}
lassign $after slack start end pins
if {$slack >= $boundary_margin || $output ni $pins} {
  error "with $local as a delay cell the worst path from $channel into the top has\
         [format %.3f $slack] ns, from $start to $end"
}

# -- Netlist copy -------------------------------------------------------------

set handle [open $channel_netlist]
set text [read $handle]
close $handle

# Instance names that are not plain identifiers are escaped, and every name
# is followed by a space
set written [expr {[regexp {^[A-Za-z_][A-Za-z0-9_$]*$} $local] ? $local : "\\$local"}]
set declaration "$master $written "
set first [string first $declaration $text]
if {$first < 0 || [string first $declaration $text [expr {$first + 1}]] >= 0} {
  error "$declaration is not found exactly once in $channel_netlist"
}
set text [string replace $text $first [expr {$first + [string length $master] - 1}] sg13g2_dlygate4sd3_1]

set handle [open $bad_netlist w]
puts -nonewline $handle $text
close $handle

# The line that the path shows in report_checks, and the ends that the
# boundary check must name
set handle [open $bad_netlist.pin w]
puts $handle "$output (sg13g2_dlygate4sd3_1)"
close $handle
set handle [open $bad_netlist.path w]
puts $handle "$start to $end"
close $handle

puts "slow port: $local ($master) is sg13g2_dlygate4sd3_1 in $bad_netlist"
puts "slow port: $channel into the top from [format %.3f $before] to [format %.3f $slack] ns, $start to $end"
exit 0
