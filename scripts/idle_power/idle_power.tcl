# ---------------------------------------------------------------------------
# idle_power.tcl
# Idle over full-load standard-cell power of a level
# ---------------------------------------------------------------------------

package require json

set script_dir [file dirname [file normalize [info script]]]
set root       [pwd]
set limit      0.15

proc stop {message} {
  puts "IDLE POWER FAIL: $message"
  exit 1
}

proc need_file {path} {
  if {![file readable $path]} {
    stop "missing input $path"
  }
  return [file normalize $path]
}

proc run {log args} {
  set start [clock milliseconds]
  if {[catch {exec {*}$args >& $log}]} {
    puts [exec tail -n 20 $log]
    stop "[file tail [lindex $args 0]] failed, see $log"
  }
  return [expr {([clock milliseconds] - $start) / 1000.0}]
}

# -- Arguments --------------------------------------------------------------

set options {-level {} -work {} -db {} -netlist {} -spef {} -channel_netlist {} -channel_db {} -channel_spef {}
  -flow_build build}
if {[llength $argv] % 2} {
  stop "arguments come in pairs: $argv"
}
foreach {name value} $argv {
  if {![dict exists $options $name]} {
    stop "unknown argument $name"
  }
  dict set options $name $value
}
foreach name {-level -work -db -netlist} {
  if {[dict get $options $name] eq ""} {
    stop "missing argument $name"
  }
}

set level [dict get $options -level]
set work  [file normalize [dict get $options -work]]
switch $level {
  lpm_channel  { set top_level 0 }
  intrados_lpm { set top_level 1 }
  default      { stop "unknown level $level" }
}
foreach variable {PDK_ROOT FLOW_HOME} {
  if {![info exists ::env($variable)]} {
    stop "$variable is not set"
  }
}

set db      [need_file [dict get $options -db]]
set netlist [need_file [dict get $options -netlist]]
set spef    [dict get $options -spef]
if {$spef ne ""} {
  set spef [need_file $spef]
}
foreach name {-channel_netlist -channel_db -channel_spef} {
  if {!$top_level && [dict get $options $name] ne ""} {
    stop "$name belongs to the top level"
  }
}
if {$top_level} {
  if {[dict get $options -channel_netlist] eq ""} {
    stop "the top needs -channel_netlist"
  }
  set channel_netlist [need_file [dict get $options -channel_netlist]]
}
file mkdir $work

# -- Sources ----------------------------------------------------------------

set handle [open [need_file designs/intrados_lpm.json]]
set design [json::json2dict [read $handle]]
close $handle

set bench_files {}
foreach path [dict get $design bench files] {
  lappend bench_files [need_file $path]
}

# The channel level keeps the top's RTL around four instances of the
# channel netlist. The top level is netlists throughout, and only the RTL
# packages that the bench imports stay.
set design_files {}
foreach path [dict get $design files] {
  set path [need_file $path]
  if {$top_level} {
    set handle [open $path]
    set text [read $handle]
    close $handle
    if {![regexp -line {^\s*package\s} $text]} continue
  } elseif {[string match $root/rtl/channel/* $path]} {
    continue
  }
  lappend design_files $path
}
if {$top_level} {
  lappend design_files $netlist $channel_netlist
  set scopes {dut power_window/bench/dut}
} else {
  lappend design_files $netlist
  set scopes {}
  foreach channel {0 1 2 3} {
    lappend scopes u_channel$channel power_window/bench/dut/u_channel$channel
  }
}

# Standard cells from the kit's Liberty, clock gates by hand, SRAMs from the
# kit's functional models
set liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
run $work/cells.log yosys -q -p "read_liberty -ignore_miss_func $liberty; write_verilog -noattr $work/cells.v"

set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
set models [list $work/cells.v [need_file $script_dir/../scan_shift/clock_gates.v]]
set sram_models {}
foreach macro [dict get $design macros] {
  switch -glob $macro {
    RM_IHPSG13_1P_* { set core RM_IHPSG13_1P_core_behavioral_bm_bist }
    RM_IHPSG13_2P_* { set core RM_IHPSG13_2P_core_behavioral_bm_bist_ideal }
    default         { continue }
  }
  foreach file [list $macro $core] {
    set path [need_file $sram_dir/$file.v]
    if {$path ni $sram_models} {
      lappend sram_models $path
    }
  }
}
lappend models {*}$sram_models

# -- Simulation build -------------------------------------------------------

# Only the netlists are dumped. The value dump reader takes no real values,
# and the bench and the SRAM models hold some. A file whose dumping is off
# hides every instance below its modules, so the bench is left out by scope.
# Names that begin with an underscore are dumped too, because most cell
# instances of a netlist have such names.
set handle [open $work/dump.vlt w]
puts $handle "`verilator_config"
puts $handle "tracing_off -scope \"power_window*\""
puts $handle "tracing_on -scope \"[expr {$top_level ? {power_window.bench.dut} : {power_window.bench.dut.u_channel*}}]\""
foreach path $sram_models {
  puts $handle "tracing_off -file \"$path\""
}
close $handle

set build_seconds [run $work/build.log verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint \
  -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -DFUNCTIONAL --x-initial unique --x-assign unique \
  --trace-vcd --trace-underscore --build-jobs 3 -O1 --output-split-cfuncs 1000 --Mdir $work/obj \
  --top-module power_window -o power_sim $work/dump.vlt {*}$models {*}$design_files {*}$bench_files \
  $script_dir/power_window.sv]

# -- Workload runs ----------------------------------------------------------

# The same plusargs as the bench's own workload run, so that every run
# repeats the same cycles
set period [dict get [lindex [dict get $design clocks] 0] period_ns]
set plusargs [list +verilator+seed+1 +test=workload +period_ns=$period]

proc figures {log} {
  set handle [open $log]
  set text [read $handle]
  close $handle
  set found {}
  foreach {line name value} [regexp -all -line -inline {^FIGURE (\S+) (\S+)$} $text] {
    dict set found $name $value
  }
  return [list $found $text]
}

set full_seconds [run $work/workload.log $work/obj/power_sim {*}$plusargs]
lassign [figures $work/workload.log] workload text
if {![regexp -line {^BENCH PASS$} $text] || [regexp -line {^BENCH FAIL$} $text]} {
  stop "the workload run on the netlist does not pass, see $work/workload.log"
}
foreach name {sustained_start_ns sustained_end_ns idle_start_ns idle_end_ns lookups_per_cycle} {
  if {![dict exists $workload $name]} {
    stop "the workload run prints no FIGURE $name"
  }
}

set windows [dict create \
  sustained [list [dict get $workload sustained_start_ns] [dict get $workload sustained_end_ns]] \
  idle      [list [dict get $workload idle_start_ns] [dict get $workload idle_end_ns]]]

set dump_seconds 0.0
dict for {window span} $windows {
  lassign $span from to
  set dump $work/$window.vcd
  file delete $dump
  set dump_seconds [expr {$dump_seconds + [run $work/$window.log $work/obj/power_sim {*}$plusargs \
    +power_vcd=$dump +power_from_ns=$from +power_to_ns=$to]}]
  lassign [figures $work/$window.log] printed text
  if {![regexp -line "^WINDOW $from (\\S+)\$" $text -> ended] || abs($ended - $to) > 0.05} {
    stop "the $window run did not dump $from to $to ns, see $work/$window.log"
  }

  # A run that ends later than another one must have printed the same figures
  dict for {name value} $printed {
    if {[dict get $workload $name] ne $value} {
      stop "the $window run prints $name $value, the workload run [dict get $workload $name]"
    }
  }
  need_file $dump
}

# -- Power ------------------------------------------------------------------

# One OpenROAD session per database, with every window and scope in it.
# Returns the parasitics, the excluded instances and a figure list for each
# window and scope.
proc power_session {session level db spef scopes} {
  global work windows options script_dir
  set runs {}
  dict for {window span} $windows {
    foreach {label scope} $scopes {
      lappend runs $window $label $scope $work/$window.vcd
    }
  }
  set ::env(FLOW_LEVEL)    $level
  set ::env(FLOW_BUILD)    [dict get $options -flow_build]
  set ::env(VIEW_CORNER)   typ
  set ::env(POWER_DB)      $db
  set ::env(POWER_SPEF)    $spef
  set ::env(POWER_REPORTS) $work/reports_$session
  set ::env(POWER_RUNS)    $runs
  set log $work/power_$session.log
  set seconds [run $log openroad -no_init -exit -threads 3 $script_dir/window_power.tcl]

  set handle [open $log]
  set text [read $handle]
  close $handle
  if {![regexp -line {^PARASITICS (.*)$} $text -> parasitics]} {
    stop "the power session names no parasitics, see $log"
  }
  if {![regexp -line {^EXCLUDED \d+ ?(.*)$} $text -> excluded]} {
    stop "the power session names no excluded instances, see $log"
  }
  set figures {}
  foreach {line window label annotated unannotated internal switching leakage total macro} \
      [regexp -all -line -inline {^POWER (\S+) (\S+) (\d+) (\d+) (\S+) (\S+) (\S+) (\S+) (\S+)$} $text] {
    dict set figures $window $label [list $annotated $unannotated $internal $switching $leakage $total $macro]
  }
  dict for {window span} $windows {
    foreach {label scope} $scopes {
      if {![dict exists $figures $window $label]} {
        stop "no power figure for $window $label, see $log"
      }
    }
  }
  return [list $seconds $parasitics $excluded $figures]
}

set sessions [list $level $db $spef $scopes]
if {$top_level && [dict get $options -channel_db] ne ""} {
  set channel_spef [dict get $options -channel_spef]
  if {$channel_spef ne ""} {
    set channel_spef [need_file $channel_spef]
  }
  set channel_scopes {}
  foreach channel {0 1 2 3} {
    lappend channel_scopes u_channel$channel power_window/bench/dut/u_channel$channel
  }
  lappend sessions lpm_channel [need_file [dict get $options -channel_db]] $channel_spef $channel_scopes
}

set power_seconds 0.0
set results {}
foreach {session_level session_db session_spef session_scopes} $sessions {
  lassign [power_session $session_level $session_level $session_db $session_spef $session_scopes] \
    seconds parasitics excluded figures
  set power_seconds [expr {$power_seconds + $seconds}]
  dict set results $session_level [list $parasitics $excluded $figures]
}

# -- Results ----------------------------------------------------------------

puts "Idle power of $level, standard cells at the typical corner"
puts [format "%-18s %s" "simulated netlist" [join [expr {$top_level ? [list $netlist $channel_netlist] : [list $netlist]}] ", "]]
foreach {session_level session_db session_spef session_scopes} $sessions {
  lassign [dict get $results $session_level] parasitics excluded
  puts [format "%-18s %s" "$session_level" $session_db]
  puts [format "%-18s parasitics: %s" "" $parasitics]
  puts [format "%-18s excluded: %s" "" [expr {$excluded eq "" ? "none" : $excluded}]]
}
puts [format "%-18s sustained %s to %s ns, idle %s to %s ns, %s lookups per cycle" windows {*}[dict get $windows sustained] \
  {*}[dict get $windows idle] [dict get $workload lookups_per_cycle]]
puts [format "%-18s build %.0f s, workload %.1f s, dumps %.1f s, power %.1f s" "run time" $build_seconds \
  $full_seconds $dump_seconds $power_seconds]
puts ""
puts [format "%-10s %-12s %10s %12s %12s %12s %12s %12s %12s" window instance annotated unannotated internal_mW \
  switching_mW leakage_mW total_mW excluded_mW]

# Pins that the dump leaves out would get propagated activity in place of
# their own, so a single one fails the check
set failures {}
set sums {}
foreach {session_level session_db session_spef session_scopes} $sessions {
  set figures [lindex [dict get $results $session_level] 2]
  dict for {window span} $windows {
    set sum 0.0
    foreach {label scope} $session_scopes {
      lassign [dict get $figures $window $label] annotated unannotated internal switching leakage total macro
      puts [format "%-10s %-12s %10d %12d %12.4f %12.4f %12.4f %12.4f %12.4f" $window $label $annotated $unannotated \
        [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}] [expr {$total * 1e3}] \
        [expr {$macro * 1e3}]]
      if {$annotated == 0 || $unannotated > 0} {
        lappend failures "$window $label: $unannotated standard-cell pins have no dumped activity"
      }
      set sum [expr {$sum + $total}]
    }
    dict set sums $session_level $window $sum
  }
}

proc ratio_line {name sustained idle} {
  global limit
  if {$sustained <= 0.0} {
    stop "$name shows no standard-cell power in the sustained window"
  }
  set ratio [expr {$idle / $sustained}]
  puts [format "%-22s sustained %9.4f mW, idle %8.4f mW, ratio %6.2f%% (limit %.0f%%)" $name \
    [expr {$sustained * 1e3}] [expr {$idle * 1e3}] [expr {100.0 * $ratio}] [expr {100.0 * $limit}]]
  return $ratio
}

puts ""
set ratio [ratio_line "$level cells" [dict get $sums $level sustained] [dict get $sums $level idle]]
if {[dict exists $sums lpm_channel] && $top_level} {
  ratio_line "block cells" \
    [expr {[dict get $sums $level sustained] + [dict get $sums lpm_channel sustained]}] \
    [expr {[dict get $sums $level idle] + [dict get $sums lpm_channel idle]}]
}
puts "FIGURE idle_power_ratio [format %.4f $ratio]"

if {$ratio > $limit} {
  lappend failures "the ratio is above [expr {100.0 * $limit}]%"
}
if {[llength $failures]} {
  foreach failure $failures {
    puts "IDLE POWER FAIL: $failure"
  }
  exit 1
}
puts "IDLE POWER PASS"
