# ---------------------------------------------------------------------------
# load.tcl
# Kit views, corners and shared stage steps
# ---------------------------------------------------------------------------

set level      $::env(FLOW_LEVEL)
set build      $::env(FLOW_BUILD)/$level
set platform   $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

source flow/$level/settings.tcl

# Setup slack that repair after placement aims beyond zero, for the loss
# between placement estimates and extracted wires
if {![info exists setup_margin]} {
  set setup_margin 0.0
}

# -- Timing views -----------------------------------------------------------

# Stages load both corners. A session that writes one corner's timing view
# names it in VIEW_CORNER and loads that corner alone.
set corner_files {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C slow}
  typ  {sg13g2_stdcell_typ_1p20V_25C   typ_1p20V_25C   typ}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C fast}
}
set corners [expr {[info exists ::env(VIEW_CORNER)] ? $::env(VIEW_CORNER) : {slow fast}}]

define_corners {*}$corners
foreach corner $corners {
  lassign [dict get $corner_files $corner] cells sram_corner block_corner
  read_liberty -corner $corner $platform/lib/$cells.lib
  foreach macro $sram_macros {
    read_liberty -corner $corner $sram_views/lib/${macro}_$sram_corner.lib
  }
  foreach block $hard_blocks {
    read_liberty -corner $corner $::env(FLOW_BUILD)/$block/${block}_$block_corner.lib
  }
}

# -- RC corners -------------------------------------------------------------

# Wire capacitance is taken 12 % high at the slow corner and 12 % low at the
# fast one, as sign-off's extraction reads it. Without the scale the routed
# channel read 0.48 ns better at the slow corner than sign-off did.
set rc_scale {slow 1.12 typ 1.00 fast 0.88}

# The platform's layer and wire RC, scaled for each loaded corner
proc set_corner_rc {} {
  set file [open $::platform/setRC.tcl]
  set lines [split [read $file] \n]
  close $file
  foreach corner $::corners {
    set scale [dict get $::rc_scale $corner]
    foreach line $lines {
      if {![regexp {^\s*set_(layer|wire)_rc\s} $line]} continue
      set words [regexp -all -inline {\S+} $line]
      set at [lsearch -exact $words -capacitance]
      if {$at >= 0} {
        lset words [incr at] [expr {[lindex $words $at] * $scale}]
      }
      {*}$words -corner $corner
    }
  }
}

# Writes a copy of an extracted SPEF for each RC corner, with its
# capacitance unit scaled
proc write_corner_spefs {spef stem} {
  set file [open $spef]
  set text [read $file]
  close $file
  dict for {corner scale} $::rc_scale {
    if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" scaled]} {
      error "$spef has no C_UNIT of 1 PF"
    }
    set file [open ${stem}_$corner.spef w]
    puts -nonewline $file $scaled
    close $file
  }
}

# -- Physical views ---------------------------------------------------------

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef

foreach macro $sram_macros {
  read_lef $sram_views/lef/$macro.lef
}

foreach block $hard_blocks {
  read_lef $::env(FLOW_BUILD)/$block/$block.lef
}

# -- Cells kept out of repair ----------------------------------------------

# Clock gates and the hold cell are placed only where the RTL asks for them
set dont_use_cells {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
if {[info exists repair_dont_use]} {
  lappend dont_use_cells {*}$repair_dont_use
}

# Fill without decap cells, which break rule M1.b
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# -- Shared steps -----------------------------------------------------------

# Reads the functional SDC and stops on any object that it fails to find,
# which OpenSTA reports only as a warning.
proc read_constraints {} {
  global level
  utl::teeStringBegin
  read_sdc constraints/$level.func.sdc
  set messages [utl::teeStringEnd]
  if {[regexp {STA-[0-9]+\][^\n]*not found} $messages missing]} {
    error "constraint matches nothing: $missing"
  }
  set_corner_rc

  # Partition outputs that a tie cell drives have no arc in the partition's
  # timing view. Sign-off reads the layout flat and sees the tie cell.
  foreach {pins value} $::partition_constants {
    set_case_analysis $value [get_pins $pins]
  }

  # Crossings through a partition's timing view carry the partition's own
  # clock latency in their arcs, which -ignore_clock_latency cannot take out,
  # so they read about 3 ns long here. The flow leaves them to flat timing
  # and sign-off, which read the partition's netlist.
  if {![info exists ::partition_clocks]} {
    return
  }
  foreach clock $::partition_clocks {
    set_false_path -from [get_clocks $clock] -to [get_clocks $::partition_core_clock]
    set_false_path -from [get_clocks $::partition_core_clock] -to [get_clocks $clock]
  }
}

# Stops on an unconstrained endpoint, an unclocked register or a port
# without a delay.
proc check_constraints {} {
  utl::teeStringBegin
  check_setup -verbose
  set messages [string trim [utl::teeStringEnd]]
  if {$messages ne ""} {
    error "check_setup is not clean"
  }
}

# Every macro and block instance, found by its master
proc macro_instances {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend found $inst
    }
  }
  return $found
}

# The clock pin that a register's clock comes from, through buffers, gates
# and the functional leg of a root multiplexer
proc clock_root {clock_pin} {
  set net [$clock_pin getNet]
  while {$net ne "NULL"} {
    foreach port [$net getBTerms] {
      return [$port getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    switch -glob [[$inst getMaster] getName] {
      sg13g2_slgcp_* - sg13g2_lgcp_* { set net [[$inst findITerm CLK] getNet] }
      sg13g2_mux2_*                  { set net [[$inst findITerm A0] getNet] }
      sg13g2_buf_* - sg13g2_clkbuf_* { set net [[$inst findITerm A] getNet] }
      default                        { break }
    }
  }
  error "no clock pin found for [[$clock_pin getInst] getName]"
}

# Removes the row sites that overlap a box (microns). cut_rows ignores the
# vertical halo, and hard blockages upset the placer's fence regions, so
# keep-outs are cut out of the rows here.
proc cut_rows_box {x0 y0 x1 y1} {
  set block [ord::get_db_block]
  set x0 [ord::microns_to_dbu $x0]
  set y0 [ord::microns_to_dbu $y0]
  set x1 [ord::microns_to_dbu $x1]
  set y1 [ord::microns_to_dbu $y1]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $y0 || [$box yMin] >= $y1 || [$box xMax] <= $x0 || [$box xMin] >= $x1} continue
    set site    [$row getSite]
    set pitch   [$row getSpacing]
    set orient  [$row getOrient]
    set name    [$row getName]
    set left    [$box xMin]
    set right   [$box xMax]
    set y       [$box yMin]
    odb::dbRow_destroy $row
    set west_sites [expr {($x0 - $left) / $pitch}]
    if {$west_sites > 0} {
      odb::dbRow_create $block ${name}_w $site $left $y $orient HORIZONTAL $west_sites $pitch
    }
    set east_start [expr {$left + (($x1 - $left + $pitch - 1) / $pitch) * $pitch}]
    set east_sites [expr {($right - $east_start) / $pitch}]
    if {$east_sites > 0} {
      odb::dbRow_create $block ${name}_e $site $east_start $y $orient HORIZONTAL $east_sites $pitch
    }
  }
}

# Cuts the rows under an instance and its halo
proc cut_rows_around {inst halo} {
  set box [$inst getBBox]
  cut_rows_box \
    [expr {[ord::dbu_to_microns [$box xMin]] - $halo}] [expr {[ord::dbu_to_microns [$box yMin]] - $halo}] \
    [expr {[ord::dbu_to_microns [$box xMax]] + $halo}] [expr {[ord::dbu_to_microns [$box yMax]] + $halo}]
}

# The free strip east of an instance, from its halo to the core's edge
# (microns)
proc corridor_box {inst halo} {
  set box  [$inst getBBox]
  set core [[ord::get_db_block] getCoreArea]
  return [list \
    [expr {[ord::dbu_to_microns [$box xMax]] + $halo}] [expr {[ord::dbu_to_microns [$box yMin]] - $halo}] \
    [ord::dbu_to_microns [$core xMax]] [expr {[ord::dbu_to_microns [$box yMax]] + $halo}]]
}

# Places a clock root (its test multiplexer and the gates that the
# multiplexer feeds) on the rows next to the port that drives it, so that
# the port's net, which the tree builder leaves unbuffered, stays short.
proc place_clock_roots {} {
  set block [ord::get_db_block]
  foreach mux [$block getInsts] {
    if {![string match *_mux.u_mux [$mux getName]]} continue
    set port_net [[$mux findITerm A0] getNet]
    set ports    [$port_net getBTerms]
    if {[llength $ports] != 1} continue
    set pin  [[lindex $ports 0] getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin] + 2000), [$core xMax] - 12000)}]
    set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin] + 2000), [$core yMax] - 2000)}]
    set cells [list $mux]
    foreach load [[[$mux findITerm X] getNet] getITerms] {
      if {[string match sg13g2_*lgcp* [[[$load getInst] getMaster] getName]]} {
        lappend cells [$load getInst]
      }
    }
    foreach row [$block getRows] {
      set box [$row getBBox]
      if {$y >= [$box yMin] && $y < [$box yMax] && $x >= [$box xMin] && $x < [$box xMax] - 12000} {
        # Two sites apart, for the placement padding of one site a side
        set gap    [expr {2 * [$row getSpacing]}]
        set site_x [expr {[$box xMin] + (($x - [$box xMin]) / [$row getSpacing]) * [$row getSpacing]}]
        foreach cell $cells {
          $cell setOrient [$row getOrient]
          $cell setLocation $site_x [$box yMin]
          $cell setPlacementStatus FIRM
          set site_x [expr {$site_x + [[$cell getMaster] getWidth] + $gap}]
        }
        puts "clock root [$mux getName] placed at [ord::dbu_to_microns $site_x] [ord::dbu_to_microns [$box yMin]]"
        break
      }
    }
    if {![$mux isFixed]} {
      error "no row next to the port of clock root [$mux getName]"
    }
  }
}

# The detailed placer keeps cells outside a group out of the group's region,
# so a buffer that repair puts next to a port register in the strip would be
# moved out of it, across u_ctx_next. Every cell without a group that lies in
# a region joins that region's group first, fixed ones too: antenna repair
# sets every cell to PLACED before it legalizes, and moved the channel's
# mclk root gate out of the strip, 250 um north (run 12).
proc join_regions {} {
  set block [ord::get_db_block]
  set joined 0
  foreach region [$block getRegions] {
    set groups [$region getGroups]
    if {![llength $groups]} continue
    set group [lindex $groups 0]
    foreach inst [$block getInsts] {
      if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} continue
      lassign [$inst getLocation] x y
      foreach box [$region getBoundaries] {
        if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
          $group addInst $inst
          incr joined
          break
        }
      }
    }
  }
  puts "cells joining region groups: $joined"
}

# Antenna repair sets every cell to PLACED before it legalizes. Fixed cells
# keep their status across it, and one that moved is reported.
proc repair_antennas_fixed {args} {
  set fixed {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
      lappend fixed [list $inst [$inst getPlacementStatus] [$inst getLocation]]
    }
  }
  repair_antennas {*}$args
  foreach entry $fixed {
    lassign $entry inst status location
    if {[$inst getLocation] ne $location} {
      puts "WARNING: antenna repair moved fixed cell [$inst getName] from $location to [$inst getLocation]"
    }
    $inst setPlacementStatus $status
  }
}

proc find_macro {pattern} {
  foreach inst [macro_instances] {
    if {[string match $pattern [$inst getName]]} {
      return $inst
    }
  }
  error "no macro matches $pattern"
}
