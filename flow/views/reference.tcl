# ---------------------------------------------------------------------------
# reference.tcl
# Port slack under a level's own SDC
# ---------------------------------------------------------------------------

set label "VIEWS REFERENCE $::env(VIEWS_LEVEL) $::env(VIEWS_MODE) $::env(VIEWS_CORNER)"

if {[catch {source flow/views/session.tcl} message]} {
  puts "$label FAIL: $message"
  exit 1
}

# The level's own constraints, as sign-off reads them on the built tree.
# check.sh runs this session in OpenROAD, as sign-off does.
set clock_tree_built 1
if {[catch {
  no_warnings "SDC" [captured { read_sdc [need_file constraints/$level.$mode.sdc] }]
} message]} {
  puts "$label FAIL: $message"
  exit 1
}
set_propagated_clock [all_clocks]
suppress_msg 1010

set slacks [port_slacks]

# The own SDC counts each clock's budgets from the register that
# at_mean_arrival picks, at its late arrival for setup and its early one for
# hold. Where no register lies at the mean, as in the channel's shift mode,
# whose clock reaches the clk_core side and the mclk side about 1 ns apart,
# that register lies off the mean, and the check needs its arrival.
set references {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set words [at_mean_arrival $name]
  set at [lsearch -exact $words -reference_pin]
  if {$at < 0} {
    # A clock that reaches no register here, such as a channel's mclk at
    # the top, which reaches only the channel's view; a port delay that
    # names a register of it fails in the check
    puts "reference of $name: none, the clock reaches no register"
    continue
  }
  set pin [lindex $words [incr at]]
  set late  [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || ![string is double -strict $early]} {
    puts "$label FAIL: no arrival at [get_full_name $pin], the reference register of $name"
    exit 1
  }
  dict set references $name [list pin [get_full_name $pin] late $late early $early]
  puts [format "reference of %s: %s, late %.3f ns, early %.3f ns, mean %.3f ns" $name \
          [get_full_name $pin] $late $early [mean_clock_arrival $name]]
}

# Which port delays count from that register: the own SDC as the timer
# holds it, written out again. Each side of a port (max, min) keeps the
# clocks of its delays and whether each has a reference pin. A delay line
# that is not read fails the session.
set written [file rootname $::env(VIEWS_REFERENCE)].sdc
write_sdc -no_timestamp $written
set file [open $written]
set text [string map [list "\\\n" " "] [read $file]]
close $file
set counted {}
set read_lines 0
foreach line [split $text "\n"] {
  if {![regexp {^set_(input|output)_delay } $line]} continue
  if {![regexp {^set_(?:input|output)_delay \S+ -clock \[get_clocks \{([^\}]+)\}\](.*) \[get_ports \{([^\}]+)\}\]$} \
          $line -> clock options port]} {
    puts "$label FAIL: delay line not read: $line"
    exit 1
  }
  set referenced [regexp -- {-reference_pin } $options]
  set sides {}
  foreach side {max min} {
    if {[regexp -- "-$side\\y" $options]} {
      lappend sides $side
    }
  }
  if {![llength $sides]} {
    set sides {max min}
  }
  foreach side $sides {
    dict set counted $port $side $clock $referenced
  }
  incr read_lines
}
if {!$read_lines} {
  puts "$label FAIL: $written has no port delay"
  exit 1
}
puts "$read_lines port delay lines read from $written"

set file [open $::env(VIEWS_REFERENCE) w]
puts $file [list slacks $slacks references $references counted $counted]
close $file
puts "[dict size $slacks] data ports"
puts "$label PASS: $::env(VIEWS_REFERENCE)"
exit 0
