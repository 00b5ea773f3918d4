# ---------------------------------------------------------------------------
# gating_arcs.tcl
# Clock-gating checks, input slew limits and the order of a written timing
# view
# ---------------------------------------------------------------------------

# write_timing_model derives an input's setup and hold arcs from the
# registers that the input reaches and leaves out the clock-gating checks
# of inferred gates. A top that meets such a view can still miss a gate's
# enable inside the block: flat timing of run 15 missed u_channel2's gate
# _29293_ from res_ready by 0.195 ns at the slow corner, while the top's
# sign-off, timed by the view, passed.
#
# gating_arcs_apply FILE tightens each input's arcs in FILE by the amount
# that its worst gating check lies behind its worst register check of the
# same clock, in the session that wrote FILE (same corner, constraints and
# parasitics, so that the input delay and uncertainty cancel). An input
# that reaches a gate of a clock and no register of it has no arc to
# tighten, and the proc stops with an error. It returns one line per input
# and clock that it changed.

# Worst slack over the endpoints that an input reaches, by endpoint clock
# and kind (gate or register), for max or min paths
proc gating_arcs_worst {port delay} {
  set worst [dict create]
  set paths [find_timing_paths -from $port -path_delay $delay -group_path_count 100000 \
               -endpoint_path_count 1 -unique_paths_to_endpoint]
  foreach path $paths {
    set pin [get_property $path endpoint]
    set clock [get_property $path endpoint_clock]
    set cell [$pin instance]
    if {$clock in {"" NULL} || $cell in {"" NULL}} {
      continue
    }
    set clock [get_name $clock]
    set kind [expr {[get_property $cell is_clock_gate] ? "gate" : "register"}]
    set slack [get_property $path slack]
    set key [list $clock $kind]
    if {![dict exists $worst $key] || $slack < [dict get $worst $key]} {
      dict set worst $key $slack
    }
  }
  return $worst
}

# Adds DELTA (ns) to the rise and fall constraint of the arc of TYPE
# (setup_rising or hold_rising) related to CLOCK in PORT's pin group of
# TEXT, and returns the new text
proc gating_arcs_shift {text port clock type delta} {
  set start [string first "pin(\"$port\")" $text]
  if {$start < 0} {
    error "the view has no pin $port"
  }
  set next [string first "pin(\"" $text [expr {$start + 1}]]
  set end [expr {$next < 0 ? [string length $text] : $next}]
  set block [string range $text $start [expr {$end - 1}]]
  set pattern "(timing\\(\\) \{\\s*related_pin : \"$clock\";\\s*timing_type : $type;.*?)(\n      \})"
  if {![regexp -indices $pattern $block whole arc]} {
    error "pin $port has no $type arc related to $clock"
  }
  set arc_text [string range $block {*}$arc]
  set changed 0
  set result ""
  set rest $arc_text
  while {[regexp -indices {values\("(-?[0-9.]+)"\)} $rest match value]} {
    set old [string range $rest {*}$value]
    append result [string range $rest 0 [expr {[lindex $value 0] - 1}]]
    append result [format %.5f [expr {$old + $delta}]]
    set rest [string range $rest [expr {[lindex $value 1] + 1}] end]
    incr changed
  }
  append result $rest
  if {$changed == 0} {
    error "pin $port: the $type arc related to $clock has no scalar value"
  }
  set block [string replace $block {*}$arc $result]
  return [string replace $text $start [expr {$end - 1}] $block]
}

proc gating_arcs_apply {file} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  set changes {}
  set clock_ports [dict create]
  set clock_sources {}
  foreach clock [all_clocks] {
    set sources [get_property $clock sources]
    dict set clock_ports [get_name $clock] [get_full_name [lindex $sources 0]]
    foreach source $sources {
      lappend clock_sources [get_full_name $source]
    }
  }
  # Clock ports are left out in every mode: in shift mode mclk is no clock
  # source, and a search from it runs through the whole mclk tree.
  foreach port [get_ports -filter "direction == input"] {
    if {[get_full_name $port] in $clock_sources || [string match *clk* [get_full_name $port]]} {
      continue
    }
    set name [get_full_name $port]
    foreach {delay type} {max setup_rising min hold_rising} {
      set worst [gating_arcs_worst $port $delay]
      dict for {key slack} $worst {
        lassign $key clock kind
        if {$kind ne "gate"} {
          continue
        }
        if {![dict exists $worst [list $clock register]]} {
          error "$name reaches a $clock gate and no $clock register: no arc to tighten"
        }
        set delta [expr {[dict get $worst [list $clock register]] - $slack}]
        if {$delta <= 0.0} {
          continue
        }
        # The view relates each arc to the clock's first source port
        set related [dict get $clock_ports $clock]
        set text [gating_arcs_shift $text $name $related $type $delta]
        lappend changes [format "%s %s %s +%.3f ns" $name $clock $type $delta]
      }
    }
  }
  set handle [open $file w]
  puts -nonewline $handle $text
  close $handle
  return $changes
}

# -- Input slew limit -----------------------------------------------------------

# The view's setup arcs hold for the slew that they were taken at. Flat
# timing of run 16 missed u_channel0's gate _29293_ by 0.094 ns at the slow
# corner through res_ready, which the top drove at 0.57 ns of slew against
# the view's 0.25 ns. view_input_slew_limit FILE PORTS SLEW gives each
# named input pin of FILE a max_transition of SLEW ns, so that the top's
# repair and sign-off hold its drivers to it. It returns the number of pins
# changed and stops with an error on a name that has no pin group with an
# input direction.
proc view_input_slew_limit {file ports slew} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  set changed 0
  foreach name $ports {
    set head "pin(\"$name\") \{"
    set start [string first $head $text]
    if {$start < 0} {
      error "the view has no pin group for $name"
    }
    set line_end [expr {$start + [string length $head]}]
    if {![regexp -start $line_end -indices {\A(\s*)direction : input;} $text -> indent]} {
      error "the pin group of $name does not open with an input direction"
    }
    set at [expr {[lindex [regexp -start $line_end -inline -indices {\A\s*direction : input;} $text] 0 1] + 1}]
    set space [string range $text {*}$indent]
    set text "[string range $text 0 [expr {$at - 1}]]${space}max_transition : $slew;[string range $text $at end]"
    incr changed
  }
  set handle [open $file w]
  puts -nonewline $handle $text
  close $handle
  return $changed
}

# -- Canonical order ------------------------------------------------------------

# write_timing_model lists a pin's timing groups in an order that changed
# from one session to the next (rst_n's setup arcs to clk_core and mclk
# swapped places between two sessions of the same script and database).
# The stamps of the top's stages hash the view, so each pin's groups are put
# in the order of their related pin and timing type, and the view's content
# then follows its values alone.

# The end of the group that opens at FIRST in TEXT (the index of its '{')
proc view_group_end {text first} {
  set depth 0
  set length [string length $text]
  for {set at $first} {$at < $length} {incr at} {
    set char [string index $text $at]
    if {$char eq "\{"} {
      incr depth
    } elseif {$char eq "\}"} {
      incr depth -1
      if {$depth == 0} {
        return $at
      }
    }
  }
  error "a group at $first of the view is not closed"
}

proc view_sort_key {group} {
  # A pulse-width check names no related pin
  set related ""
  regexp {related_pin : "([^"]*)"} $group -> related
  # A combinational arc names no timing type
  set type combinational
  regexp {timing_type : (\w+)} $group -> type
  set sense ""
  regexp {timing_sense : (\w+)} $group -> sense
  return "$related $type $sense"
}

proc view_canonical_order {file} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  set result ""
  set at 0
  while {[set start [string first "pin(\"" $text $at]] >= 0} {
    set open [string first "\{" $text $start]
    set end [view_group_end $text $open]
    append result [string range $text $at [expr {$open}]]
    set body [string range $text [expr {$open + 1}] [expr {$end - 1}]]
    # The pin's own attributes, then its timing groups
    set groups {}
    set head ""
    set cursor 0
    set separator ""
    while {[set group [string first "timing() \{" $body $cursor]] >= 0} {
      set before [string range $body $cursor [expr {$group - 1}]]
      if {[llength $groups] == 0} {
        set head $before
      } elseif {[string trim $before] ne ""} {
        error "the view has text between two timing groups of a pin"
      } else {
        set separator $before
      }
      set close [view_group_end $body [expr {$group + 9}]]
      lappend groups [list [view_sort_key [string range $body $group $close]] \
                        [string range $body $group $close]]
      set cursor [expr {$close + 1}]
    }
    if {[llength $groups] == 0} {
      append result $body
    } else {
      if {$separator eq ""} {
        set separator "\n      "
      }
      append result $head [join [lmap entry [lsort -index 0 $groups] {lindex $entry 1}] $separator]
      append result [string range $body $cursor end]
    }
    append result "\}"
    set at [expr {$end + 1}]
  }
  append result [string range $text $at end]
  set handle [open $file w]
  puts -nonewline $handle $result
  close $handle
}
