# ---------------------------------------------------------------------------
# storm.tcl
# Stop, restart and reset storm on RTL or block netlists
# ---------------------------------------------------------------------------

package require json

set script_dir [file dirname [file normalize [info script]]]

# Exit criterion of the requirements
set events_min  400
set cycles_max  40000

proc stop {message} {
  puts "STORM FAIL: $message"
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

set options {-work {} -top_netlist {} -channel_netlist {} -seeds {1 2} -fault none -jobs 3 -timeout 7200}
if {[llength $argv] % 2} {
  stop "arguments come in pairs: $argv"
}
foreach {name value} $argv {
  if {![dict exists $options $name]} {
    stop "unknown argument $name"
  }
  dict set options $name $value
}
if {[dict get $options -work] eq ""} {
  stop "missing argument -work"
}
set work [file normalize [dict get $options -work]]
file mkdir $work

set top_netlist     [dict get $options -top_netlist]
set channel_netlist [dict get $options -channel_netlist]
if {($top_netlist eq "") != ($channel_netlist eq "")} {
  stop "give both -top_netlist and -channel_netlist, or neither for the RTL"
}
set netlists [expr {$top_netlist ne ""}]
if {$netlists} {
  set top_netlist     [need_file $top_netlist]
  set channel_netlist [need_file $channel_netlist]
}
set fault [dict get $options -fault]
if {$fault ni {none drop_result}} {
  stop "unknown fault $fault"
}
if {$fault ne "none" && !$netlists} {
  stop "the fault $fault is planted in the top netlist"
}
foreach variable {PDK_ROOT} {
  if {![info exists ::env($variable)]} {
    stop "$variable is not set"
  }
}

# -- Sources ----------------------------------------------------------------

set handle [open [need_file designs/intrados_lpm.json]]
set design [json::json2dict [read $handle]]
close $handle

set bench_files {}
foreach path [dict get $design bench files] {
  lappend bench_files [need_file $path]
}

# On netlists only the RTL packages that the bench imports stay
set design_files {}
foreach path [dict get $design files] {
  set path [need_file $path]
  if {$netlists} {
    set handle [open $path]
    set text [read $handle]
    close $handle
    if {![regexp -line {^\s*package\s} $text]} continue
  }
  lappend design_files $path
}

# -- Planted fault ----------------------------------------------------------

# drop_result: the top no longer sees results that channel 2 offers while
# its stop_req is high, although the channel pops them. Every lookup that
# a stop drains out of channel 2 is then lost.
if {$fault eq "drop_result"} {
  set handle [open $top_netlist]
  set text [read $handle]
  close $handle
  if {![regexp -indices {\n\s*lpm_channel\s+u_channel2\s*\(.*?\);} $text instance]} {
    stop "no u_channel2 instance in $top_netlist"
  }
  set block [string range $text {*}$instance]
  if {![regexp {\.res_valid\(([^()]+)\)} $block -> valid_net]
      || ![regexp {\.stop_req\(([^()]+)\)} $block -> stop_net]} {
    stop "u_channel2 in $top_netlist has no res_valid or stop_req net"
  }
  regsub {\.res_valid\([^()]+\)} $block {.res_valid(storm_fault_res_valid)} block
  set text [string replace $text {*}$instance $block]
  set cell "  wire storm_fault_res_valid;\n  sg13g2_nor2b_1 storm_fault (.A($stop_net), .B_N(storm_fault_res_valid), .Y($valid_net));\n"
  if {![regsub {\nendmodule} $text "\n${cell}endmodule" text]} {
    stop "no endmodule in $top_netlist"
  }
  set top_netlist $work/intrados_lpm_drop_result.v
  set handle [open $top_netlist w]
  puts -nonewline $handle $text
  close $handle
  puts "fault: u_channel2.res_valid ([string trim $valid_net]) masked by its stop_req ([string trim $stop_net]) in $top_netlist"
}

# -- Models -----------------------------------------------------------------

# The kit's own cell models, with the UDPs they use, and the kit's SRAM
# models in their functional form, as the bench takes them
set kit_cells $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
run $work/cell_models.log tclsh $script_dir/cell_models.tcl [need_file $kit_cells/sg13g2_stdcell.v] $work/cells.v
set models [list [need_file $kit_cells/sg13g2_udp.v] $work/cells.v]

set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
foreach macro [dict get $design macros] {
  switch -glob $macro {
    RM_IHPSG13_1P_* { set core RM_IHPSG13_1P_core_behavioral_bm_bist }
    RM_IHPSG13_2P_* { set core RM_IHPSG13_2P_core_behavioral_bm_bist_ideal }
    default         { continue }
  }
  foreach file [list $macro $core] {
    set path [need_file $sram_dir/$file.v]
    if {$path ni $models} {
      lappend models $path
    }
  }
}

set sources [concat $models $design_files]
if {$netlists} {
  lappend sources $top_netlist $channel_netlist
}
lappend sources {*}$bench_files

# -- Build ------------------------------------------------------------------

set build_seconds [run $work/build.log verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint \
  -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL --x-initial unique \
  --x-assign unique --build-jobs [dict get $options -jobs] -O1 --output-split-cfuncs 1000 --Mdir $work/obj \
  --top-module lpm_tb -o storm_sim {*}$sources]

# -- Runs -------------------------------------------------------------------

# +verilator+seed sets the random start of every register and memory, and
# +seed the bench's own choices
set period [dict get [lindex [dict get $design clocks] 0] period_ns]
set results {}
foreach seed [dict get $options -seeds] {
  set log $work/stop_storm_seed$seed.log
  set start [clock milliseconds]
  set status [catch {exec timeout [dict get $options -timeout] $work/obj/storm_sim +verilator+seed+$seed \
    +test=stop_storm +seed=$seed +period_ns=$period >& $log}]
  set seconds [expr {([clock milliseconds] - $start) / 1000.0}]

  set handle [open $log]
  set text [read $handle]
  close $handle

  set row [dict create seed $seed seconds $seconds events - cycles - lookups - writes - lost - errors - verdict FAIL \
    reason ""]
  set reasons {}
  if {[regexp -line {^INFO (\d+) stop, restart and reset events in (\d+) clk_core cycles$} $text -> events cycles]} {
    dict set row events $events
    dict set row cycles $cycles
    if {$events < $events_min} {
      lappend reasons "$events events, fewer than $events_min"
    }
    if {$cycles > $cycles_max} {
      lappend reasons "$cycles cycles, more than $cycles_max"
    }
  } else {
    lappend reasons "no event count"
  }
  if {[regexp -line {^CHECKED lookups (\d+) .*, writes done (\d+),} $text -> lookups writes]} {
    dict set row lookups $lookups
    dict set row writes $writes
    if {$lookups == 0} {
      lappend reasons "no lookup checked"
    }
  } else {
    lappend reasons "no lookup count"
  }
  if {[regexp -line {^CHECKED bank-group spacing .*, lost lookups (\d+),} $text -> lost]} {
    dict set row lost $lost
    if {$lost != 0} {
      lappend reasons "$lost lookups declared lost"
    }
  } else {
    lappend reasons "no lost count"
  }
  if {[regexp -line {^ERRORS (\d+)$} $text -> errors]} {
    dict set row errors $errors
    if {$errors != 0} {
      lappend reasons "$errors bench errors"
    }
  } else {
    lappend reasons "no error count"
  }
  set last [lindex [regexp -all -inline -line {^BENCH (?:PASS|FAIL)$} $text] end]
  if {$last ne "BENCH PASS" || [regexp -line {^BENCH FAIL$} $text]} {
    lappend reasons "the bench did not pass"
  }
  if {$status} {
    lappend reasons "the simulation ended with an error or its time-out"
  }
  if {![llength $reasons]} {
    dict set row verdict PASS
  }
  dict set row reason [join $reasons ", "]
  dict set row log $log
  lappend results $row
}

# -- Results ----------------------------------------------------------------

puts "Stop, restart and reset storm"
if {$netlists} {
  puts [format "%-14s %s" netlists "$top_netlist, 4 x $channel_netlist"]
} else {
  puts [format "%-14s %s" design "RTL of designs/intrados_lpm.json"]
}
puts [format "%-14s %s" simulator "Verilator, kit cell models, kit SRAM models in their functional form"]
puts [format "%-14s %s" delays "none: no SDF, gates and wires in zero time, flip-flop outputs change after every clock edge of the same instant"]
puts [format "%-14s %s" unchecked "setup, hold, recovery, removal and glitches under real delays (left to static timing)"]
puts [format "%-14s clk_core %s ns, mclk0..3 7.151 7.137 7.162 7.129 ns, clk_ring 40 ns" clocks $period]
puts [format "%-14s at least %d events within %d clk_core cycles" criterion $events_min $cycles_max]
puts [format "%-14s build %.0f s" "run time" $build_seconds]
puts ""
puts [format "%-5s %7s %7s %8s %7s %5s %7s %9s  %s" seed events cycles lookups writes lost errors seconds result]

set failures 0
foreach row $results {
  puts [format "%-5s %7s %7s %8s %7s %5s %7s %9.1f  %s" [dict get $row seed] [dict get $row events] \
    [dict get $row cycles] [dict get $row lookups] [dict get $row writes] [dict get $row lost] [dict get $row errors] \
    [dict get $row seconds] [dict get $row verdict]]
  if {[dict get $row verdict] ne "PASS"} {
    puts "      [dict get $row reason], see [dict get $row log]"
    incr failures
  }
}

puts ""
if {$failures} {
  puts "STORM FAIL: $failures of [llength $results] runs"
  exit 1
}
puts "STORM PASS: [llength $results] runs"
