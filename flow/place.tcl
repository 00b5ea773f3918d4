# ---------------------------------------------------------------------------
# place.tcl
# Placement, scan stitching and placed timing
# ---------------------------------------------------------------------------

source flow/load.tcl
source flow/repair.tcl

read_db $build/pdn.odb
read_constraints

set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# -- Global placement -------------------------------------------------------

global_placement -timing_driven -routability_driven -density $place_density -pad_left 1 -pad_right 1

# -- Port strip -------------------------------------------------------------

# A level may keep a strip along its south edge, up to place_port_strip
# microns, for the buffers of its ports there. The routability passes of
# global placement spilled about 300 of the top's band cells into the
# strip and the gaps between the partitions in the first placement of run
# 18 (-2.96 ns at placement), and legalization put those in the gaps into
# the strip, which alone has rows below the band. A cell below the band
# stays if one of its nets reaches a port in the strip or a partition pin
# on the strip's north edge. Any other moves north, at the same x, to just
# above the partitions, and legalization puts it in the band's lowest free
# site.
if {[info exists place_port_strip]} {
  set block     [ord::get_db_block]
  # Ports in the strip, and the partition pins on its north edge
  set pin_top   [ord::microns_to_dbu [expr {$place_port_strip + 5.0}]]
  set band_y    0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $hard_blocks} {
      set band_y [expr {max($band_y, [[$inst getBBox] yMax])}]
    }
  }
  if {$band_y == 0} {
    error "place_port_strip: no partition of $hard_blocks is placed"
  }
  set spilled 0
  foreach inst [$block getInsts] {
    if {[$inst isFixed] || ![$inst isPlaced] || [[$inst getMaster] getType] ne "CORE"} continue
    lassign [$inst getLocation] x y
    if {$y >= $band_y} continue
    set port 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      foreach bterm [$net getBTerms] {
        lassign [$bterm getFirstPinLocation] found pin_x pin_y
        if {$found && $pin_y < $pin_top} {
          set port 1
        }
      }
      foreach other [$net getITerms] {
        if {[[[$other getInst] getMaster] getName] ni $hard_blocks} continue
        lassign [$other getAvgXY] found pin_x pin_y
        if {$found && $pin_y < $pin_top} {
          set port 1
        }
      }
    }
    if {$port} continue
    $inst setLocation $x $band_y
    incr spilled
  }
  puts "cells moved from the port strip to the band: $spilled"
}

# -- Boundary registers -------------------------------------------------------

if {[info exists port_register_ports]} {
  source flow/port_registers.tcl
}

# -- Spare cells --------------------------------------------------------------

source flow/spares.tcl

# -- Scan chains ------------------------------------------------------------

source flow/stitch.tcl

# -- SRAM outputs -------------------------------------------------------------

# An SRAM output can't be sized, and one that drives a long wire broke its
# pin's capacitance limit once routed. A buffer at the pin takes such a wire. It
# goes just outside the macro's halo on the pin's edge: placed on
# the pin, legalization moved six of u_ctx_next's south-facing buffers to
# the rows north of the macro, 147 um away, since the port strip's region
# takes no cell from outside (run 19, -0.20 ns after the ECO stage).
if {[info exists sram_output_buffer_length]} {
  set buffered 0
  set length [ord::microns_to_dbu $sram_output_buffer_length]
  foreach macro [macro_instances] {
    if {[[$macro getMaster] getName] ni $sram_macros} continue
    foreach iterm [$macro getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      set net [$iterm getNet]
      lassign [$iterm getAvgXY] found pin_x pin_y
      set far 0
      foreach load [$net getITerms] {
        if {$load eq $iterm} continue
        lassign [[$load getInst] getLocation] x y
        set far [expr {max($far, abs($x - $pin_x) + abs($y - $pin_y))}]
      }
      if {$far <= $length} continue
      set name   [regsub -all {[].[]} "[$macro getName]_[[$iterm getMTerm] getName]" _]buffer
      set buffer [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $sram_output_buffer] $name]
      set driven [odb::dbNet_create [ord::get_db_block] ${name}_net]
      $iterm disconnect
      $iterm connect $driven
      [$buffer findITerm A] connect $driven
      [$buffer findITerm X] connect $net
      set box [$macro getBBox]
      set edges [list [expr {$pin_x - [$box xMin]}] west [expr {[$box xMax] - $pin_x}] east \
                      [expr {$pin_y - [$box yMin]}] south [expr {[$box yMax] - $pin_y}] north]
      switch [lindex [lsort -real -stride 2 -index 0 $edges] 1] {
        west  { lassign [list [expr {[$box xMin] - 15000}] $pin_y] x y }
        east  { lassign [list [expr {[$box xMax] + 11000}] $pin_y] x y }
        south { lassign [list $pin_x [expr {[$box yMin] - 15000}]] x y }
        north { lassign [list $pin_x [expr {[$box yMax] + 11000}]] x y }
      }
      $buffer setLocation [expr {round($x)}] [expr {round($y)}]
      $buffer setPlacementStatus PLACED
      incr buffered
    }
  }
  puts "SRAM outputs buffered at the pin: $buffered"
}

# -- Buffers at partition pins ------------------------------------------------

# Each instance that a pattern in pin_buffers names moves onto the partition
# pin that it drives, and legalization puts it in the nearest free site.
if {[info exists pin_buffers]} {
  set moved 0
  foreach pattern $pin_buffers {
    foreach inst [[ord::get_db_block] getInsts] {
      if {![string match $pattern [$inst getName]]} continue
      set pin ""
      foreach load [[[$inst getFirstOutput] getNet] getITerms] {
        if {[$load isInputSignal] && [[[$load getInst] getMaster] isBlock]} {
          set pin $load
        }
      }
      if {$pin eq ""} {
        error "pin_buffers: [$inst getName] drives no partition pin"
      }
      lassign [$pin getAvgXY] found pin_x pin_y
      $inst setLocation [expr {round($pin_x)}] [expr {round($pin_y)}]
      incr moved
    }
  }
  if {$moved == 0} {
    error "pin_buffers: no instance matches $pin_buffers"
  }
  puts "buffers moved to the partition pins that they drive: $moved"
}

# -- Repair and legalization ------------------------------------------------

estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -skip_last_gasp

remove_rebuffer_chains

join_regions
detailed_placement
optimize_mirroring
check_placement -verbose

# -- Macro legality ---------------------------------------------------------

set core [[ord::get_db_block] getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros [macro_instances]
foreach macro $macros {
  set box [$macro getBBox]
  if {![$macro isFixed]} {
    error "macro [$macro getName] is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "macro [$macro getName] lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    error "macro [$macro getName] is off the manufacturing grid"
  }
  foreach other $macros {
    set next [$other getBBox]
    if {$other ne $macro && [$box xMin] < [$next xMax] && [$next xMin] < [$box xMax]
        && [$box yMin] < [$next yMax] && [$next yMin] < [$box yMax]} {
      error "macros [$macro getName] and [$other getName] overlap"
    }
  }
}

# -- Placed timing ----------------------------------------------------------

estimate_parasitics -placement
check_constraints

report_checks -path_delay max -sort_by_slack -group_path_count 20 -endpoint_path_count 1 -corner slow -fields {fanout cap slew} > $build/place_setup.rpt
report_checks -path_delay min -sort_by_slack -group_path_count 20 -endpoint_path_count 1 -corner fast > $build/place_hold.rpt
report_tns -digits 3
report_wns -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/place_electrical.rpt
report_design_area

write_db $build/place.odb
