# ---------------------------------------------------------------------------
# check.tcl
# Boundary SDC read back with one level's views
# ---------------------------------------------------------------------------

set label "VIEWS CHECK $::env(VIEWS_LEVEL) $::env(VIEWS_MODE) $::env(VIEWS_CORNER)"

if {[catch {source flow/views/session.tcl} message]} {
  puts "$label FAIL: $message"
  exit 1
}
set failures {}

# -- Parasitics -----------------------------------------------------------------

# A driver whose net reaches no load needs no parasitics. Every other driver
# must be annotated.
proc leaf_loads {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set port [get_ports -quiet $name]
    if {$port eq ""} {
      error "report_parasitic_annotation names $name, which is not found"
    }
    set pin [sta::get_port_pin $port]
  }
  set loads 0
  set connected [$pin connected_pin_iterator]
  while {[$connected has_next]} {
    set other [$connected next]
    if {[$other is_load] && ([$other is_leaf] || [$other is_top_level_port])} {
      incr loads
    }
  }
  $connected finish
  return $loads
}

set printed [captured { report_parasitic_annotation -report_unannotated } 0]
if {![regexp {Found (\d+) unannotated drivers} $printed -> unannotated_count]
    || ![regexp {Found (\d+) partially unannotated drivers} $printed -> partial_count]} {
  puts "$label FAIL: report_parasitic_annotation gave no counts"
  exit 1
}
set unannotated {}
set section ""
foreach line [split $printed "\n"] {
  if {[regexp {^Found \d+ (unannotated|partially)} $line -> section]} continue
  if {$section eq "unannotated" && [regexp {^ (\S+)\s*$} $line -> name] && [leaf_loads $name]} {
    lappend unannotated $name
  }
}
if {[llength $unannotated] || $partial_count} {
  lappend failures "SPEF: [llength $unannotated] nets with loads have no parasitics\
                    (first: [lindex $unannotated 0]), $partial_count are partly annotated"
}
puts "SPEF: $unannotated_count drivers without parasitics, none with a load; $partial_count partly annotated"

# -- Boundary constraints -------------------------------------------------------

# Every object that the SDC names must be found. OpenSTA only warns about a
# name that matches nothing, so any warning fails the check.
set sdc [setting VIEWS_SDC constraints/boundary/$level.$mode.sdc]
if {[catch {
  no_warnings "SDC $sdc" [captured { read_sdc [need_file $sdc] }]
} message]} {
  puts "FAIL  $message"
  puts "$label FAIL: the boundary SDC does not read cleanly"
  exit 1
}
puts "SDC: $sdc read with no warning"

# clk_core and clk_ring have no common period. Every path between them is
# bounded by set_max_delay -ignore_clock_latency, so the warning is dropped.
suppress_msg 1010

set printed [string trim [captured { check_setup -verbose } 0]]
if {$printed ne ""} {
  puts $printed
  lappend failures "check_setup is not clean under the boundary SDC"
}

# -- Insertion ------------------------------------------------------------------

# The insertion that the SDC states for each clock must lie within 0.1 ns of
# the layout's mean register arrival at the slow and the fast corner. A
# clock whose budgets count from its pin is marked "pin".
source /opt/signoff/sdc.tcl
set clock_tree_built 1
set tolerance 0.1

if {![info exists insertion]} {
  lappend failures "the SDC states no insertion"
  set insertion {}
}
puts ""
puts [format "%-10s %14s %14s   %s" "Clock" "Stated (ns)" "Layout (ns)" "Corner $corner"]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set measured [mean_clock_arrival $name]
  set stated "pin"
  if {[dict exists $insertion $name $corner]} {
    set stated [dict get $insertion $name $corner]
  } elseif {[dict exists $insertion $name]} {
    set stated "none"
  }
  set verdict ""
  if {[string is double -strict $stated]} {
    set verdict [expr {abs($measured - $stated) <= $tolerance ? "ok" : "off"}]
    if {$verdict eq "off"} {
      lappend failures "$name insertion is [format %.2f $measured] ns at the $corner corner,\
                        the SDC states $stated ns"
    }
  }
  puts [format "%-10s %14s %14.3f   %s" $name $stated $measured $verdict]
}
dict for {name corners} $insertion {
  if {![llength [get_clocks -quiet $name]]} {
    lappend failures "the SDC states an insertion for $name, which is no clock"
  }
}
puts ""

# -- Timing view ----------------------------------------------------------------

# The level's own view of this mode and corner must mark the source port of
# every clock as a clock pin with its insertion, and must have an arc on
# every port that has a constrained path in the netlist.
set library ${level}_${mode}_$corner
set view $views/$level/$library.lib
if {[catch {
  no_warnings "view $view" [captured { read_liberty [need_file $view] }]
} message]} {
  puts "FAIL  $message"
  puts "$label FAIL: the timing view cannot be read"
  exit 1
}
set cell [get_lib_cells -quiet $library/$level]
if {$cell eq ""} {
  puts "$label FAIL: $view has no cell $level"
  exit 1
}

set arcs {}
foreach arc_set [$cell timing_arc_sets] {
  set from [$arc_set from]
  set to [get_name [$arc_set to]]
  if {$from eq "NULL"} {
    dict lappend arcs $to [$arc_set role]
  } else {
    dict lappend arcs $to [$arc_set role]
    dict lappend arcs [get_name $from] [$arc_set role]
  }
}

set clock_ports {}
foreach clock [all_clocks] {
  foreach port [get_property $clock sources] {
    lappend clock_ports [get_name $port]
  }
}
foreach name [lsort -unique $clock_ports] {
  set pin [get_lib_pins -quiet $library/$level/$name]
  if {$pin eq "" || ![get_property $pin is_clock]} {
    lappend failures "view: $name is no clock pin"
  } elseif {![dict exists $arcs $name] || "max clock tree path" ni [dict get $arcs $name]} {
    lappend failures "view: clock pin $name has no insertion"
  }
}

set ports {}
foreach port [get_ports *] {
  lappend ports [get_name $port]
}
set pins {}
foreach pin [get_lib_pins -of_objects $cell] {
  if {![$pin is_bus]} {
    lappend pins [get_name $pin]
  }
}
foreach name [lsort -dictionary $ports] {
  if {$name ni $pins} {
    lappend failures "view: port $name has no pin"
  }
}
foreach name [lsort -dictionary $pins] {
  if {$name ni $ports} {
    lappend failures "view: pin $name is no port of the netlist"
  }
}

# A port without an arc is accepted only where the netlist has no
# constrained path through it either, as for a pin that case analysis holds
set without_arc {}
foreach name [lsort -dictionary $ports] {
  if {$name in $clock_ports || [dict exists $arcs $name]} continue
  set port [get_ports $name]
  set paths {}
  foreach delay {max min} {
    if {[get_property $port direction] eq "input"} {
      lappend paths {*}[find_timing_paths -from $port -path_delay $delay -group_path_count 1]
    } else {
      lappend paths {*}[find_timing_paths -to $port -path_delay $delay -group_path_count 1]
    }
  }
  set constrained 0
  foreach path $paths {
    if {![$path is_unconstrained]} {
      set constrained 1
    }
  }
  if {$constrained} {
    lappend failures "view: port $name has a constrained path and no arc"
  } else {
    lappend without_arc $name
  }
}
puts "view: $view, [llength $pins] pins, clocks [lsort -unique $clock_ports]"
puts "view: ports without an arc and without a constrained path: $without_arc"

# -- Abstract -----------------------------------------------------------------

# The LEF must carry every port as a pin, and its supplies besides
set lef [open [need_file $views/$level/$level.lef]]
set lef_pins {}
set supplies {}
set pin ""
foreach line [split [read $lef] "\n"] {
  if {[regexp {^\s*PIN (\S+)} $line -> pin]} {
    lappend lef_pins $pin
  } elseif {$pin ne "" && [regexp {^\s*USE (POWER|GROUND)} $line]} {
    set lef_pins [lrange $lef_pins 0 end-1]
    lappend supplies $pin
    set pin ""
  } elseif {[regexp {^\s*END (\S+)} $line -> name] && $name eq $pin} {
    set pin ""
  }
}
close $lef
foreach name $ports {
  if {$name ni $lef_pins} {
    lappend failures "LEF: port $name has no pin"
  }
}
foreach name $lef_pins {
  if {$name ni $ports} {
    lappend failures "LEF: pin $name is no port of the netlist"
  }
}
if {![llength $supplies]} {
  lappend failures "LEF: no supply pin"
}
puts "LEF: [llength $lef_pins] signal pins, supplies $supplies"

# -- Port timing ----------------------------------------------------------------

# The boundary SDC must give each data port the slack that the level's own
# SDC gives it, setup at the slow corner and hold at the fast corner. Its
# insertion is that of those two corners, so the typical corner is not
# compared.
#
# The boundary SDC counts a clock's budgets from its stated insertion S, the
# own SDC from the register that at_mean_arrival picks, at that register's
# late arrival L for setup and early arrival E for hold, on the ports whose
# delays name that register (reference.tcl records both, read as sign-off
# reads the own SDC). There, boundary slack less own slack is L - S for a
# setup path from an input, S - L to an output, S - E for a hold path from
# an input and E - S to an output; elsewhere both count from the pin and
# it is zero. The offset uses the stated insertion, so its rounding to
# 10 ps cancels, and what remains may be 5 ps, the timer's own rounding. The
# stated insertion itself is held to the layout's mean above.
proc port_clock {name compared} {
  set port [get_ports $name]
  set input [expr {[get_property $port direction] eq "input"}]
  set delay [dict get {setup max hold min} $compared]
  if {$input} {
    set paths [find_timing_paths -from $port -path_delay $delay -group_path_count 1]
  } else {
    set paths [find_timing_paths -to $port -path_delay $delay -group_path_count 1]
  }
  foreach path $paths {
    if {[$path is_unconstrained]} continue
    set clock [get_property $path [expr {$input ? "startpoint_clock" : "endpoint_clock"}]]
    if {$clock ne ""} {
      return [list $input [get_name $clock]]
    }
  }
  return [list $input ""]
}

set compared [dict get {slow setup typ {} fast hold} $corner]
if {[llength $compared]} {
  set file [open [need_file $::env(VIEWS_REFERENCE)]]
  set reference_data [read $file]
  close $file
  foreach key {slacks references counted} {
    if {![dict exists $reference_data $key]} {
      puts "$label FAIL: $::env(VIEWS_REFERENCE) has no $key"
      exit 1
    }
  }
  set reference  [dict get $reference_data slacks]
  set registers  [dict get $reference_data references]
  set counted    [dict get $reference_data counted]
  set side       [dict get {setup max hold min} $compared]
  set boundary [port_slacks]
  set within 0.005

  # Offset of boundary slack over own slack for a path from an input, by clock
  set offsets {}
  dict for {clock register} $registers {
    set stated 0.0
    if {[dict exists $insertion $clock $corner]} {
      set stated [dict get $insertion $clock $corner]
    }
    set arrival [dict get $register [dict get {setup late hold early} $compared]]
    set offset [expr {$compared eq "setup" ? $arrival - $stated : $stated - $arrival}]
    dict set offsets $clock $offset
    puts [format "port %s slack: %s counts from %s at %.3f ns, the boundary SDC from %.3f ns; offset %+.3f ns from an input" \
            $compared $clock [dict get $register pin] $arrival $stated $offset]
  }

  set count 0
  set worst {0.0 none}
  set misses {}
  foreach name [lsort -unique -dictionary [concat [dict keys $boundary] [dict keys $reference]]] {
    set values {}
    foreach table [list $boundary $reference] {
      lappend values [expr {[dict exists $table $name] ? [dict get $table $name $compared] : "missing"}]
    }
    lassign $values ours theirs
    if {$ours eq $theirs && ![regexp {^-?[0-9.]+$} $ours]} continue
    incr count
    if {![regexp {^-?[0-9.]+$} $ours] || ![regexp {^-?[0-9.]+$} $theirs]} {
      lappend misses "$name $ours against $theirs"
      continue
    }
    set input [expr {[get_property [get_ports $name] direction] eq "input"}]
    set clocks {}
    if {[dict exists $counted $name $side]} {
      set clocks [dict get $counted $name $side]
    }
    if {[dict size $clocks] == 1} {
      set clock [lindex [dict keys $clocks] 0]
    } else {
      set clock [lindex [port_clock $name $compared] 1]
    }
    if {$clock eq "" || ![dict exists $clocks $clock]} {
      lappend misses "$name [format %.3f $ours] against [format %.3f $theirs], on no clock of the own SDC's $side delays"
      continue
    }
    set offset 0.0
    if {[dict get $clocks $clock]} {
      if {![dict exists $offsets $clock]} {
        lappend misses "$name counts from a register of $clock, which has no reference"
        continue
      }
      set offset [expr {$input ? [dict get $offsets $clock] : -[dict get $offsets $clock]}]
    }
    set difference [expr {abs($ours - $theirs - $offset)}]
    if {$difference > [lindex $worst 0]} {
      set worst [list $difference $name $ours $theirs $offset]
    }
    if {$difference > $within} {
      lappend misses "$name [format %.3f $ours] against [format %.3f $theirs] ([format %+.3f $offset] expected)"
    }
  }
  lassign $worst difference name ours theirs offset
  puts "port $compared slack: $count ports compared with the own SDC, allowed difference [format %.3f $within] ns after the offset"
  if {$name ne "none"} {
    puts "port $compared slack: largest difference [format %.3f $difference] ns at $name\
          ([format %.3f $ours] against [format %.3f $theirs], [format %+.3f $offset] expected)"
  }
  foreach miss [lrange $misses 0 9] {
    puts "  $miss"
  }
  if {[llength $misses]} {
    lappend failures "$compared slack of [llength $misses] ports differs from the own SDC's (first: [lindex $misses 0])"
  }
} else {
  puts "port slack: not compared at the $corner corner"
}
puts ""

# -- Verdict ----------------------------------------------------------------------

foreach failure $failures {
  puts "FAIL  $failure"
}
if {[llength $failures]} {
  puts "$label FAIL: [llength $failures] failures"
  exit 1
}
puts "$label PASS"
exit 0
