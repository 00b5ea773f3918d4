# ---------------------------------------------------------------------------
# port_registers.tcl
# Boundary registers drawn to their pins
# ---------------------------------------------------------------------------

# Each register reached from a pin in port_register_ports through at most
# port_register_depth cells of logic, and the cells on that way, move
# straight towards the mean of their pins until they lie within
# port_register_reach. Legalization then finds them sites. Only the
# registers' own paths are drawn along, since drawing a whole input cone
# would pull the logic that sits between a register and its storage or
# SRAM away from it.
set block [ord::get_db_block]

# -- Synchronizer stages --------------------------------------------------------

# The stages of a synchronizer move together, by one displacement, because
# the wire between two stages takes time from settling. They are found by
# structure: a register whose D comes straight (through
# buffers at most) from another register on the same clock, where that
# first register's D comes straight from a register on another clock or
# from a tie cell. This takes in lpm_sync, lpm_reset_sync and the FIFO
# pointer synchronizers.
proc pin_of {inst name} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] eq $name} {
      return $iterm
    }
  }
  return ""
}

# Input ports and unresolved ends behind a clock net
proc clock_roots {net depth} {
  if {[dict exists $::clock_roots_of [$net getName]]} {
    return [dict get $::clock_roots_of [$net getName]]
  }
  set roots {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      lappend roots [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {$depth > 8 || [[$inst getMaster] isSequential] && ![string match *lgcp* $master]} {
      lappend roots "[$inst getName]/[[$iterm getMTerm] getName]"
      continue
    }
    foreach input [$inst getITerms] {
      if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
      if {[string match *lgcp* $master] && [[$input getMTerm] getName] ne "CLK"} continue
      lappend roots {*}[clock_roots [$input getNet] [expr {$depth + 1}]]
    }
  }
  set roots [lsort -unique $roots]
  dict set ::clock_roots_of [$net getName] $roots
  return $roots
}

# What drives a register's D, through buffers: a register, a tie cell or
# other logic
proc data_source {inst} {
  set iterm [pin_of $inst D]
  for {set hops 0} {$iterm ne "" && $hops < 8} {incr hops} {
    set net [$iterm getNet]
    if {$net eq "NULL"} break
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} break
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_tie* $master]} {
      return [list tie $driver]
    }
    if {[[$driver getMaster] isBlock]} break
    if {[[$driver getMaster] isSequential]} {
      return [list register $driver]
    }
    if {![string match sg13g2_buf_* $master] && ![string match sg13g2_dlygate* $master]} break
    set iterm [pin_of $driver A]
  }
  return [list logic ""]
}

proc register_clock {inst} {
  set clock [pin_of $inst CLK]
  if {$clock eq "" || [$clock getNet] eq "NULL"} {
    return ""
  }
  return [clock_roots [$clock getNet] 0]
}

set clock_roots_of [dict create]
set partners_of [dict create]
set synchronizer_pairs {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential] || [pin_of $inst D] eq ""} continue
  lassign [data_source $inst] kind first
  if {$kind ne "register" || [pin_of $first D] eq ""} continue
  set clock [register_clock $inst]
  if {$clock eq "" || $clock ne [register_clock $first]} continue
  lassign [data_source $first] first_kind launch
  if {$first_kind eq "register"} {
    set launch_clock [register_clock $launch]
    if {$launch_clock eq ""} {
      error "port_registers: no clock found for [$launch getName]"
    }
  }
  if {$first_kind eq "tie" || $first_kind eq "register" && $launch_clock ne $clock} {
    dict lappend partners_of [$first getName] $inst
    dict lappend partners_of [$inst getName] $first
    lappend synchronizer_pairs [list $first $inst]
  }
}
if {![llength $synchronizer_pairs]} {
  error "port_registers: no synchronizer found"
}
set apart 0.0
foreach pair $synchronizer_pairs {
  lassign $pair first second
  lassign [$first getLocation] x1 y1
  lassign [$second getLocation] x2 y2
  set apart [expr {max($apart, abs($x1 - $x2) + abs($y1 - $y2))}]
  puts "synchronizer stages: [$first getName] -> [$second getName]"
}
puts [format "synchronizers: %d pairs of stages, at most %.1f um apart after global placement" \
        [llength $synchronizer_pairs] [ord::dbu_to_microns [expr {int($apart)}]]]

# -- Boundary cells -------------------------------------------------------------

# Registers found from a net, each with the logic cells on the way to it
proc boundary_cells {net direction way cells_var} {
  upvar 1 $cells_var cells
  if {[llength $way] > $::port_register_depth + 1} return
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || [string match sg13g2_*lgcp_* [$master getName]]} continue
    if {$direction eq "input" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
    if {$inst in $way} continue
    if {[$master isSequential]} {
      set excluded 0
      foreach pattern $::port_register_exclude {
        if {[string match $pattern [$inst getName]]} {
          set excluded 1
        }
      }
      if {$excluded} continue
      foreach cell [concat $way [list $inst]] {
        dict set cells [$cell getName] $cell
      }
      continue
    }
    foreach next [$inst getITerms] {
      set next_net [$next getNet]
      if {$next_net eq "NULL" || [$next_net getSigType] ne "SIGNAL"} continue
      if {$direction eq "input" ? [$next isOutputSignal] : [$next isInputSignal]} {
        boundary_cells $next_net $direction [concat $way [list $inst]] cells
      }
    }
  }
}

# Cells by pin
set pins_of [dict create]
set names_of [dict create]
foreach bterm [$block getBTerms] {
  set matched 0
  foreach pattern $port_register_ports {
    if {[string match $pattern [$bterm getName]]} {
      set matched 1
    }
  }
  if {!$matched} continue
  lassign [$bterm getFirstPinLocation] found pin_x pin_y
  if {!$found} {
    error "port_registers: [$bterm getName] has no placed pin"
  }
  set direction [expr {[$bterm getIoType] eq "INPUT" ? "input" : "output"}]
  set cells [dict create]
  boundary_cells [$bterm getNet] $direction {} cells
  dict for {name inst} $cells {
    dict lappend pins_of $name [list $pin_x $pin_y]
    dict set names_of $name $inst
  }
}
if {![dict size $pins_of]} {
  error "port_registers: no cell lies behind $port_register_ports"
}

# Moves
set moved 0
set followed 0
set registers 0
set furthest 0.0
set reach [ord::microns_to_dbu $port_register_reach]
dict for {name pins} $pins_of {
  set inst [dict get $names_of $name]
  if {[$inst isFixed] || ![$inst isPlaced]} continue
  set sum_x 0.0
  set sum_y 0.0
  foreach pin $pins {
    lassign $pin x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set target_x [expr {$sum_x / [llength $pins]}]
  set target_y [expr {$sum_y / [llength $pins]}]
  lassign [$inst getLocation] x y
  set distance [expr {abs($x - $target_x) + abs($y - $target_y)}]
  if {[[$inst getMaster] isSequential]} {
    incr registers
    set furthest [expr {max($furthest, $distance)}]
  }
  if {$distance <= $reach} continue
  set scale [expr {double($reach) / $distance}]
  set new_x [expr {round($target_x + ($x - $target_x) * $scale)}]
  set new_y [expr {round($target_y + ($y - $target_y) * $scale)}]
  $inst setLocation $new_x $new_y
  incr moved

  # Partner stages follow unless drawn to pins of their own
  if {[dict exists $partners_of $name]} {
    foreach partner [dict get $partners_of $name] {
      if {[dict exists $pins_of [$partner getName]] || [$partner isFixed]} continue
      lassign [$partner getLocation] partner_x partner_y
      $partner setLocation [expr {$partner_x + $new_x - $x}] [expr {$partner_y + $new_y - $y}]
      puts "synchronizer moved together: $name with [$partner getName]"
      incr followed
    }
  }
}
puts [format "boundary cells: %d registers and %d logic cells behind the pins, furthest register %.0f um, %d moved, %d stages moved with their partners" \
        $registers [expr {[dict size $pins_of] - $registers}] [ord::dbu_to_microns [expr {int($furthest)}]] $moved $followed]
