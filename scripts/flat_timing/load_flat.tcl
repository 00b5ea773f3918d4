# ---------------------------------------------------------------------------
# load_flat.tcl
# Top and channel netlists linked flat for one corner
# ---------------------------------------------------------------------------

# Any file, module, net or SDC object that cannot be read raises an error,
# which the calling session turns into its FAIL line.

proc setting {name default} {
  return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}

set mode   $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set views  [setting FLAT_VIEWS build]

proc need_file {path} {
  if {![file readable $path]} {
    error "missing file $path"
  }
  return $path
}

# Runs a command and returns what it printed, so that warnings can be judged
proc captured {script {echo 1}} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $script} result]
  set printed [sta::redirect_string_end]
  if {$echo} {
    puts -nonewline $printed
  }
  if {$failed} {
    error $result
  }
  return $printed
}

proc no_warnings {step printed} {
  set warnings [regexp -all -inline -line {^.*(?:Warning|Error).*$} $printed]
  if {[llength $warnings]} {
    error "$step: [llength $warnings] warnings, first: [lindex $warnings 0]"
  }
}

# -- Liberty ----------------------------------------------------------------

set corner_files {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
if {![dict exists $corner_files $corner]} {
  error "unknown corner $corner"
}
lassign [dict get $corner_files $corner] cell_corner sram_corner

set platform   $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# Both levels' SRAMs, from the flow's settings
set macros {}
foreach level {lpm_channel intrados_lpm} {
  source flow/$level/settings.tcl
  lappend macros {*}$sram_macros
}

set printed [captured {
  read_liberty [need_file $platform/lib/$cell_corner.lib]
  foreach macro [lsort -unique $macros] {
    read_liberty [need_file $sram_views/lib/${macro}_$sram_corner.lib]
  }
}]
no_warnings "liberty" $printed

# -- Netlists ---------------------------------------------------------------

# The top's netlist holds the channel as a cell without a body. The
# channel's own netlist supplies that module, and its timing view is not
# read.
set top_netlist     [need_file [setting FLAT_TOP_NETLIST $views/intrados_lpm/final.v]]
set channel_netlist [need_file [setting FLAT_CHANNEL_NETLIST $views/lpm_channel/final.v]]

set printed [captured {
  read_verilog $channel_netlist
  read_verilog $top_netlist
  if {![link_design -no_black_boxes intrados_lpm]} {
    error "link_design intrados_lpm failed"
  }
}]
no_warnings "link" $printed

set channels {}
foreach instance [get_cells -filter "ref_name == lpm_channel"] {
  lappend channels [get_full_name $instance]
}
set channels [lsort $channels]
if {[llength $channels] != 4} {
  error "found [llength $channels] lpm_channel instances, expected 4"
}
foreach channel $channels {
  if {![llength [get_cells -quiet $channel/*]]} {
    error "$channel has no cells: the channel netlist did not link"
  }
}

# The channel instance that holds a pin or cell, or top
proc level_of {name} {
  global channels
  foreach channel $channels {
    if {[string match $channel/* $name]} {
      return $channel
    }
  }
  return top
}

# -- Parasitics ---------------------------------------------------------------

# FLAT_SPEF_top replaces the top's file, FLAT_SPEF_channel every channel's,
# and FLAT_SPEF_<instance> one channel's.
set spef_files [list top [setting FLAT_SPEF_top $views/intrados_lpm/final_$corner.spef]]
set channel_file [setting FLAT_SPEF_channel $views/lpm_channel/final_$corner.spef]
foreach channel $channels {
  lappend spef_files $channel [setting FLAT_SPEF_$channel $channel_file]
}
foreach {path file} $spef_files {
  need_file $file
}

# The channel's files are read after the top's, which joins each net that
# crosses a channel pin into one network. Reading the top's file again
# would undo that.
foreach {path file} $spef_files {
  set printed [captured {
    if {$path eq "top"} {
      read_spef $file
    } else {
      read_spef -path $path $file
    }
  }]
  no_warnings "SPEF of $path ($file)" $printed
}

# -- Constraints ------------------------------------------------------------

# With clock_tree_built set, at_mean_arrival propagates the clocks and names
# the register nearest the mean arrival as each budget's reference pin. The
# parasitics are read first so that the registers are ranked on them.
set clock_tree_built 1
# The channels are read by their netlists: the SDC then bounds their own
# crossings from mclkN to clk_core too
set flat_channels 1
set sdc [need_file constraints/intrados_lpm.$mode.sdc]
set printed [captured {
  read_sdc $sdc
}]
no_warnings "SDC $sdc" $printed
set_propagated_clock [all_clocks]

# clk_core and clk_ring have no common period. Every path between them is
# bounded by set_max_delay -ignore_clock_latency, so the warning is dropped.
suppress_msg 1010

# -- Annotation ---------------------------------------------------------------

# A driver whose net reaches no load needs no parasitics. Every other driver
# must be annotated, and every load of a net that crosses a channel pin must
# be in its joined network.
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

set printed [captured {
  report_parasitic_annotation -report_unannotated
} 0]
if {![regexp {Found (\d+) unannotated drivers} $printed -> unannotated_count]
    || ![regexp {Found (\d+) partially unannotated drivers} $printed -> partial_count]} {
  error "report_parasitic_annotation gave no counts"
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
  error "[llength $unannotated] nets with loads have no parasitics (first: [lindex $unannotated 0]),\
         $partial_count are partly annotated"
}
puts "annotation: $unannotated_count drivers without parasitics, none with a load; $partial_count partly annotated"
