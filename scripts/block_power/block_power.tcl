# ---------------------------------------------------------------------------
# block_power.tcl
# Idle over full-load standard-cell power of the whole block
# ---------------------------------------------------------------------------

package require json

set script_dir [file dirname [file normalize [info script]]]
set limit      0.15

proc stop {message} {
  puts "BLOCK POWER FAIL: $message"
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

set options {-work {} -top_netlist {} -channel_netlist {} -top_spef {} -channel_spef {} -sdc {}
  -corners {typ slow fast} -fault none -reuse {} -jobs 3 -threads 3}
if {[llength $argv] % 2} {
  stop "arguments come in pairs: $argv"
}
foreach {name value} $argv {
  if {![dict exists $options $name]} {
    stop "unknown argument $name"
  }
  dict set options $name $value
}
foreach name {-work -top_netlist -channel_netlist -top_spef -channel_spef -sdc} {
  if {[dict get $options $name] eq ""} {
    stop "missing argument $name"
  }
}
foreach variable {PDK_ROOT FLOW_HOME} {
  if {![info exists ::env($variable)]} {
    stop "$variable is not set"
  }
}

set work            [file normalize [dict get $options -work]]
set top_netlist     [need_file [dict get $options -top_netlist]]
set channel_netlist [need_file [dict get $options -channel_netlist]]
set sdc             [need_file [dict get $options -sdc]]
set fault           [dict get $options -fault]
if {$fault ni {none wrong_window}} {
  stop "unknown fault $fault"
}
file mkdir $work

# -reuse takes the simulation and its dumps from an earlier run's work
# folder, so that a bad input for the power step needs no new build
set simulation $work
set simulate 1
if {[dict get $options -reuse] ne ""} {
  set simulation [file normalize [dict get $options -reuse]]
  set simulate 0
}

# -top_spef and -channel_spef hold CORNER where the corner's name goes
set corners [dict get $options -corners]
if {![llength $corners]} {
  stop "no corner given"
}
foreach corner $corners {
  if {$corner ni {typ slow fast}} {
    stop "unknown corner $corner"
  }
  foreach level {top channel} {
    dict set spef $corner $level [need_file [string map [list CORNER $corner] [dict get $options -${level}_spef]]]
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

# Only the RTL packages that the bench imports stay beside the netlists
set packages {}
foreach path [dict get $design files] {
  set path [need_file $path]
  set handle [open $path]
  set text [read $handle]
  close $handle
  if {[regexp -line {^\s*package\s} $text]} {
    lappend packages $path
  }
}

# -- Simulation build -------------------------------------------------------

# Kit cell models as the storm takes them, and the kit's SRAM models in
# their functional form
set kit_cells $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
set build_seconds    0.0
set workload_seconds 0.0
set dump_seconds     0.0
if {$simulate} {
  run $work/cell_models.log tclsh [need_file $script_dir/../storm/cell_models.tcl] \
    [need_file $kit_cells/sg13g2_stdcell.v] $work/cells.v
  set models [list [need_file $kit_cells/sg13g2_udp.v] $work/cells.v]
  set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
  foreach file {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_core_behavioral_bm_bist
                RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_core_behavioral_bm_bist_ideal} {
    lappend models [need_file $sram_dir/$file.v]
  }

  # Only the netlists and their cells are dumped, since the dump reader takes
  # each pin's activity from its cell's ports. The bench holds real values
  # that the reader refuses, and the SRAM macros do not count.
  set handle [open $work/dump.vlt w]
  puts $handle "`verilator_config"
  puts $handle "tracing_off -scope \"power_window*\""
  puts $handle "tracing_on -scope \"power_window.bench.dut\""
  puts $handle "tracing_on -scope \"power_window.bench.dut.*\""
  foreach path [lrange $models 2 end] {
    puts $handle "tracing_off -file \"$path\""
  }
  close $handle

  set build_seconds [run $work/build.log verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint \
    -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL --x-initial unique \
    --x-assign unique --trace-vcd --trace-underscore --build-jobs [dict get $options -jobs] -O1 \
    --output-split-cfuncs 1000 --Mdir $work/obj --top-module power_window -o power_sim $work/dump.vlt {*}$models \
    {*}$packages $top_netlist $channel_netlist {*}$bench_files [need_file $script_dir/../idle_power/power_window.sv]]
}

# -- Workload runs ----------------------------------------------------------

# The bench's own workload run, which prints its sustained and idle windows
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

if {$simulate} {
  set workload_seconds [run $work/workload.log $work/obj/power_sim {*}$plusargs]
}
lassign [figures [need_file $simulation/workload.log]] workload text
if {![regexp -line {^BENCH PASS$} $text] || [regexp -line {^BENCH FAIL$} $text]} {
  stop "the workload run on the netlists does not pass, see $simulation/workload.log"
}
foreach name {sustained_start_ns sustained_end_ns idle_start_ns idle_end_ns lookups_per_cycle} {
  if {![dict exists $workload $name]} {
    stop "the workload run prints no FIGURE $name"
  }
}
set windows [dict create \
  sustained [list [dict get $workload sustained_start_ns] [dict get $workload sustained_end_ns]] \
  idle      [list [dict get $workload idle_start_ns] [dict get $workload idle_end_ns]]]

dict for {window span} $windows {
  lassign $span from to
  set dump $simulation/$window.vcd
  if {$simulate} {
    file delete $dump
    set dump_seconds [expr {$dump_seconds + [run $work/$window.log $work/obj/power_sim {*}$plusargs \
      +power_vcd=$dump +power_from_ns=$from +power_to_ns=$to]}]
  }
  lassign [figures [need_file $simulation/$window.log]] printed text
  if {![regexp -line "^WINDOW $from (\\S+)\$" $text -> ended] || abs($ended - $to) > 0.05} {
    stop "the $window run did not dump $from to $to ns, see $simulation/$window.log"
  }
  dict for {name value} $printed {
    if {[dict get $workload $name] ne $value} {
      stop "the $window run prints $name $value, the workload run [dict get $workload $name]"
    }
  }
  need_file $dump
}

# -- Clocks in each window --------------------------------------------------

# Rising edges of each clock port and of each root gate's output, counted
# in the dump that gives the window's activity
set clock_signals {
  clk_core   {dut clk_core}
  clk_ring   {dut clk_ring}
  mclk0      {dut mclk0}
  mclk1      {dut mclk1}
  mclk2      {dut mclk2}
  mclk3      {dut mclk3}
  core_gate  {dut u_clock_reset_ctrl.u_core_gate.u_gate_root_net}
  mclk0_gate {u_channel0 u_chan_ctrl.u_mclk_gate.u_gate_root_net}
  mclk1_gate {u_channel1 u_chan_ctrl.u_mclk_gate.u_gate_root_net}
  mclk2_gate {u_channel2 u_chan_ctrl.u_mclk_gate.u_gate_root_net}
  mclk3_gate {u_channel3 u_chan_ctrl.u_mclk_gate.u_gate_root_net}
}

proc count_edges {dump} {
  global clock_signals
  set handle [open $dump]
  set scopes {}
  set codes {}
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*\$scope module (\S+) \$end} $line -> scope]} {
      lappend scopes $scope
    } elseif {[regexp {^\s*\$upscope} $line]} {
      set scopes [lrange $scopes 0 end-1]
    } elseif {[regexp {^\s*\$var \S+ 1 (\S+) (\S+) \$end} $line -> code name]} {
      foreach {label place} $clock_signals {
        if {[lindex $scopes end] eq [lindex $place 0] && $name eq [lindex $place 1]} {
          dict lappend codes $code $label
        }
      }
    } elseif {[string match {$enddefinitions*} $line]} {
      break
    }
  }
  set found {}
  dict for {code labels} $codes {
    lappend found {*}$labels
  }
  foreach {label place} $clock_signals {
    if {$label ni $found} {
      close $handle
      stop "$dump holds no signal [join $place .]"
    }
  }

  # The values at the first time mark are the initial ones, not edges
  set edges {}
  foreach {label place} $clock_signals {
    dict set edges $label 0
  }
  set marks 0
  while {[gets $handle line] >= 0} {
    set first [string index $line 0]
    if {$first eq "#"} {
      incr marks
    } elseif {$marks > 1 && $first eq "1"} {
      set code [string range $line 1 end]
      if {[dict exists $codes $code]} {
        foreach label [dict get $codes $code] {
          dict incr edges $label
        }
      }
    }
  }
  close $handle
  return $edges
}

# -- Power ------------------------------------------------------------------

# The idle figure of the wrong_window fault is taken over the sustained
# window, so the check must fail on its ratio
set dumps [list sustained $simulation/sustained.vcd idle $simulation/idle.vcd]
if {$fault eq "wrong_window"} {
  set dumps [list sustained $simulation/sustained.vcd idle $simulation/sustained.vcd]
}

set edge_counts {}
foreach {window dump} $dumps {
  dict set edge_counts $window [count_edges $dump]
}

set power_seconds 0.0
set results {}
foreach corner $corners {
  set ::env(BLOCK_CORNER)          $corner
  set ::env(BLOCK_TOP_NETLIST)     $top_netlist
  set ::env(BLOCK_CHANNEL_NETLIST) $channel_netlist
  set ::env(BLOCK_TOP_SPEF)        [dict get $spef $corner top]
  set ::env(BLOCK_CHANNEL_SPEF)    [dict get $spef $corner channel]
  set ::env(BLOCK_SDC)             $sdc
  set ::env(BLOCK_SCOPE)           power_window/bench/dut
  set ::env(BLOCK_WINDOWS)         $dumps
  set ::env(BLOCK_REPORTS)         $work/reports
  set log $work/power_$corner.log
  set power_seconds [expr {$power_seconds + [run $log sta -no_init -no_splash -exit \
    -threads [dict get $options -threads] $script_dir/window_power.tcl]}]

  set handle [open $log]
  set text [read $handle]
  close $handle
  if {![regexp -line "^DONE $corner\$" $text]} {
    stop "the $corner power session did not finish, see $log"
  }
  if {![regexp -line {^MACROS (\d+) (.*)$} $text -> macro_count macro_names]} {
    stop "the $corner power session names no macros, see $log"
  }
  foreach {line window annotated unannotated cells top_cells channel_cells macro} \
      [regexp -all -line -inline "^POWER (\\S+) $corner (\\d+) (\\d+) (\\S+) (\\S+) (\\S+) (\\S+)\$" $text] {
    dict set results $corner $window [list $annotated $unannotated [split $cells ,] [split $top_cells ,] \
      [split $channel_cells ,] $macro]
  }
  foreach window {sustained idle} {
    if {![dict exists $results $corner $window]} {
      stop "no $window figure at $corner, see $log"
    }
  }
}

# -- Results ----------------------------------------------------------------

puts "Idle over full-load power of intrados_lpm with four lpm_channel, standard cells only"
puts [format "%-18s %s" "top netlist" $top_netlist]
puts [format "%-18s %s (u_channel0 to u_channel3)" "channel netlist" $channel_netlist]
foreach corner $corners {
  puts [format "%-18s %s, %s" "SPEF $corner" [dict get $spef $corner top] [dict get $spef $corner channel]]
}
puts [format "%-18s %s" constraints $sdc]
puts [format "%-18s %s SRAM macros, their power taken off every figure: %s" excluded $macro_count $macro_names]
puts [format "%-18s bench workload run on the netlists, %s lookups per clk_core cycle when sustained" activity \
  [dict get $workload lookups_per_cycle]]
foreach {window dump} $dumps {
  set span [dict get $windows [expr {$fault eq "wrong_window" ? "sustained" : $window}]]
  puts [format "%-18s %s to %s ns, %s" "$window window" {*}$span $dump]
}
puts [format "%-18s %s" simulation "Verilator, kit cell and SRAM models, zero delay, in $simulation"]
puts [format "%-18s build %.0f s, workload %.1f s, dumps %.1f s, power %.1f s" "run time" $build_seconds \
  $workload_seconds $dump_seconds $power_seconds]

puts ""
puts "Rising edges in each window"
puts [format "%-10s %s" window [join [lmap {label place} $clock_signals {format %10s $label}] " "]]
foreach {window dump} $dumps {
  puts [format "%-10s %s" $window [join [lmap {label place} $clock_signals \
    {format %10d [dict get $edge_counts $window $label]}] " "]]
}

puts ""
puts [format "%-6s %-10s %9s %6s %12s %12s %12s %12s %11s %11s %11s" corner window annotated unann internal_mW \
  switching_mW leakage_mW cells_mW top_mW channels_mW macros_mW]
set failures {}
foreach corner $corners {
  foreach window {sustained idle} {
    lassign [dict get $results $corner $window] annotated unannotated cells top_cells channel_cells macro
    lassign $cells internal switching leakage total
    puts [format "%-6s %-10s %9d %6d %12.4f %12.4f %12.4f %12.4f %11.4f %11.4f %11.4f" $corner $window $annotated \
      $unannotated [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}] \
      [expr {$total * 1e3}] [expr {[lindex $top_cells 3] * 1e3}] [expr {[lindex $channel_cells 3] * 1e3}] \
      [expr {$macro * 1e3}]]
    if {$annotated == 0 || $unannotated > 0} {
      lappend failures "$corner $window: $unannotated standard-cell pins have no dumped activity"
    }
  }
}

puts ""
foreach corner $corners {
  set sustained [lindex [dict get $results $corner sustained] 2 3]
  set idle      [lindex [dict get $results $corner idle] 2 3]
  if {$sustained <= 0.0} {
    stop "no standard-cell power in the sustained window at $corner"
  }
  set ratio [expr {$idle / $sustained}]
  puts [format "%-6s sustained %9.4f mW, idle %8.4f mW, ratio %6.2f%% (limit %.0f%%)" $corner \
    [expr {$sustained * 1e3}] [expr {$idle * 1e3}] [expr {100.0 * $ratio}] [expr {100.0 * $limit}]]
  puts "FIGURE block_idle_power_ratio_$corner [format %.4f $ratio]"
  if {$ratio > $limit} {
    lappend failures "the ratio at $corner is [format %.2f [expr {100.0 * $ratio}]]%, above [expr {100.0 * $limit}]%"
  }
}

if {[llength $failures]} {
  foreach failure $failures {
    puts "BLOCK POWER FAIL: $failure"
  }
  exit 1
}
puts "BLOCK POWER PASS: [join $corners {, }]"
