# ---------------------------------------------------------------------------
# session.tcl
# One level's views linked for one mode and corner
# ---------------------------------------------------------------------------

# Any file, cell or net that cannot be read raises an error, which the
# calling script turns into its FAIL line.

proc setting {name default} {
  return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}

set level  $::env(VIEWS_LEVEL)
set mode   $::env(VIEWS_MODE)
set corner $::env(VIEWS_CORNER)
set views  $::env(VIEWS_OUT)

proc need_file {path} {
  if {![file readable $path]} {
    error "missing file $path"
  }
  return $path
}

# Runs a command and returns what it printed, so that warnings can be judged
# (in OpenROAD through its logger, which carries the timer's messages too)
proc captured {script {echo 1}} {
  set in_openroad [expr {[info commands ::ord::get_db] ne ""}]
  if {$in_openroad} {
    utl::redirectStringBegin
  } else {
    sta::redirect_string_begin
  }
  set failed [catch {uplevel 1 $script} result]
  set printed [expr {$in_openroad ? [utl::redirectStringEnd] : [sta::redirect_string_end]}]
  if {$echo} {
    puts -nonewline $printed
  }
  if {$failed} {
    error $result
  }
  return $printed
}

# OpenSTA prints "Warning", OpenROAD "[WARNING STA-...]"
proc no_warnings {step printed} {
  set warnings [regexp -all -inline -line -nocase {^.*(?:Warning|Error).*$} $printed]
  if {[llength $warnings]} {
    error "$step: [llength $warnings] warnings, first: [lindex $warnings 0]"
  }
}

# -- Liberty ----------------------------------------------------------------

set corner_files {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
  typ  {sg13g2_stdcell_typ_1p20V_25C   typ_1p20V_25C}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
if {![dict exists $corner_files $corner]} {
  error "unknown corner $corner"
}
lassign [dict get $corner_files $corner] cell_corner sram_corner

set platform   $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

source flow/$level/settings.tcl

# A hard block is read through its own view of the same mode and corner
set printed [captured {
  read_liberty [need_file $platform/lib/$cell_corner.lib]
  foreach macro $sram_macros {
    read_liberty [need_file $sram_views/lib/${macro}_$sram_corner.lib]
  }
  foreach block $hard_blocks {
    read_liberty [need_file $views/$block/${block}_${mode}_$corner.lib]
  }
}]
no_warnings "liberty" $printed

# -- Netlist and parasitics -------------------------------------------------

# A session in OpenROAD reads the abstracts first, as sign-off reads a
# layout, so that the SDC helpers see the hard blocks as macros and leave
# them out of a clock's mean arrival. OpenSTA counts their clock pins in.
set in_openroad [expr {[info commands ::ord::get_db] ne ""}]
set printed [captured {
  if {$in_openroad} {
    read_lef [need_file $platform/lef/sg13g2_tech.lef]
    read_lef [need_file $platform/lef/sg13g2_stdcell.lef]
    foreach macro $sram_macros {
      read_lef [need_file $sram_views/lef/$macro.lef]
    }
    foreach block $hard_blocks {
      read_lef [need_file $views/$block/$block.lef]
    }
  }
  read_verilog [need_file $views/$level/$level.v]
  if {$in_openroad} {
    link_design $level
    set masterless [lmap inst [[ord::get_db_block] getInsts] {
      expr {[[$inst getMaster] getName] ne "" ? [continue] : [$inst getName]}
    }]
    if {[llength $masterless]} {
      error "link_design $level left [llength $masterless] instances without a cell"
    }
  } elseif {![link_design -no_black_boxes $level]} {
    error "link_design $level failed"
  }
}]
no_warnings "link" $printed

set printed [captured {
  read_spef [need_file $views/$level/${level}_$corner.spef]
}]
no_warnings "SPEF" $printed

# -- Port slack ---------------------------------------------------------------

# Worst setup and hold slack (ns) through each data port, INF where no
# constrained path passes. Clock sources and ports held by case analysis
# are left out.
proc port_slacks {} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach port [get_property $clock sources] {
      lappend clock_ports [get_name $port]
    }
  }
  set slacks {}
  foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_name $port]
    if {$name in $clock_ports || [sta::pin_sim_logic_value [sta::get_port_pin $port]] in {0 1}} continue
    set setup [string toupper [get_property $port slack_max]]
    set hold  [string toupper [get_property $port slack_min]]
    dict set slacks $name [list setup $setup hold $hold]
  }
  return $slacks
}
