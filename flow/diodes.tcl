# ---------------------------------------------------------------------------
# diodes.tcl
# Antenna diodes beside the pins of SRAMs and hardened partitions
# ---------------------------------------------------------------------------
#
# The router's antenna check reads a macro's pins from its abstract. It does
# not see the metal and gates inside an SRAM, and a partition's abstract has
# no antenna values at all, so a net into such a pin can break the kit's
# antenna rule in the GDS while check_antennas passes. The rule counts a
# driver or diode only from the metal layer that joins it to the gate, so a
# diode near the pin, joined by a short wire on the pin's own layer, is what
# protects the gates behind it. Each of these gets an sg13g2_antennanp
# beside it before global routing:
#   - every input of an SRAM, its clocks too (its own wire takes up to 41%
#     of the limit);
#   - every input of a hardened partition, and every gate that a partition
#     output drives. A partition's clock pins are left alone: the clock
#     enters the partition's own tree there.

# Diodes go just outside the macro's halo, beyond the edge nearest the pin,
# and detailed placement then moves them to the nearest free sites.
proc pin_diode_location {inst iterm halo diode} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    return {}
  }
  set box    [$inst getBBox]
  set margin [ord::microns_to_dbu [expr {$halo + 0.5}]]
  set edges [list \
    [list [expr {$y - [$box yMin]}] south] \
    [list [expr {[$box yMax] - $y}] north] \
    [list [expr {$x - [$box xMin]}] west] \
    [list [expr {[$box xMax] - $x}] east]]
  switch [lindex [lsort -real -index 0 $edges] 0 1] {
    south { set y [expr {[$box yMin] - $margin - [$diode getHeight]}] }
    north { set y [expr {[$box yMax] + $margin}] }
    west  { set x [expr {[$box xMin] - $margin - [$diode getWidth]}] }
    east  { set x [expr {[$box xMax] + $margin}] }
  }
  return [list [expr {round($x)}] [expr {round($y)}]]
}

proc place_pin_diodes {} {
  set block [ord::get_db_block]
  set diode [[ord::get_db] findMaster sg13g2_antennanp]
  set halo  $::macro_halo
  set sram_diodes 0
  set partition_diodes 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set is_sram      [expr {$master in $::sram_macros}]
    set is_partition [expr {$master in $::hard_blocks}]
    if {!$is_sram && !$is_partition} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
      if {$is_partition && [$net getSigType] ne "SIGNAL"} continue
      set targets {}
      if {$is_sram} {
        if {[$iterm isInputSignal]} {
          lappend targets [list $iterm [pin_diode_location $inst $iterm $halo $diode] sram_diode_]
        }
      } else {
        if {[string match *clk* [[$iterm getMTerm] getName]]} continue
        if {[$iterm isInputSignal]} {
          lappend targets [list $iterm [pin_diode_location $inst $iterm $::channel_halo $diode] partition_diode_]
        } elseif {[$iterm isOutputSignal]} {
          foreach load [$net getITerms] {
            if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
              lassign [$load getAvgXY] found x y
              if {$found} {
                lappend targets [list $load [list $x $y] partition_diode_]
              }
            }
          }
        }
      }
      foreach target $targets {
        lassign $target pin location prefix
        if {![llength $location]} continue
        if {$prefix eq "sram_diode_"} {
          set name $prefix[incr sram_diodes]
        } else {
          set name $prefix[incr partition_diodes]
        }
        set cell [odb::dbInst_create $block $diode $name]
        [$cell findITerm A] connect $net
        $cell setLocation {*}$location
        $cell setPlacementStatus PLACED
      }
    }
  }
  puts "pin diodes: $sram_diodes at SRAM inputs, $partition_diodes at partition edges"
  if {$sram_diodes + $partition_diodes == 0} {
    return
  }
  global_connect
  set_placement_padding -global -left 1 -right 1
  join_regions
  detailed_placement
  check_placement -verbose
}

# Counts the SRAM and partition input pins whose net has no diode within
# the given distance of the pin, and writes them to a report.
proc report_pin_diodes {report distance} {
  set block [ord::get_db_block]
  set limit [ord::microns_to_dbu $distance]
  set pins 0
  set missing {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni $::sram_macros && $master ni $::hard_blocks} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
      if {$master in $::hard_blocks && ([$net getSigType] ne "SIGNAL" || [string match *clk* [[$iterm getMTerm] getName]])} continue
      incr pins
      lassign [$iterm getAvgXY] found px py
      set near 0
      foreach other [$net getITerms] {
        if {[[[$other getInst] getMaster] getType] ne "CORE_ANTENNACELL"} continue
        lassign [$other getAvgXY] found x y
        if {abs($x - $px) + abs($y - $py) <= $limit} {
          set near 1
          break
        }
      }
      if {!$near} {
        lappend missing "[$inst getName]/[[$iterm getMTerm] getName] [$net getName]"
      }
    }
  }
  set file [open $report w]
  puts $file "macro and partition input pins: $pins"
  puts $file "without a diode within $distance um: [llength $missing]"
  foreach line $missing {
    puts $file "  $line"
  }
  close $file
  puts "pin diodes: [llength $missing] of $pins macro and partition input pins without a diode within $distance um"
}
