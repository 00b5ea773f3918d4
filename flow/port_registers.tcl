# ---------------------------------------------------------------------------
# port_registers.tcl
# Boundary registers drawn to their pins
# ---------------------------------------------------------------------------

# Global placement left the channel's registers behind the top's pins up to
# 730 um away (res_empty 644 um from res_valid, release 1.2), and the wire
# came out of the boundary paths' budget. Each register reached from a pin
# in port_register_ports through at most port_register_depth cells of
# logic, and the cells on that way, move straight towards the mean of their
# pins until they lie within port_register_reach. Legalization then finds
# them sites. Drawing the whole cone of an input along put the result
# FIFO's read multiplexer at the pins, 300 um from its storage (-7.8 ns at
# placement, run 19), and placing the rest again around the moved registers
# took 0.5 ns from the SRAM read paths of the command strip.
set block [ord::get_db_block]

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
  $inst setLocation [expr {round($target_x + ($x - $target_x) * $scale)}] \
                    [expr {round($target_y + ($y - $target_y) * $scale)}]
  incr moved
}
puts [format "boundary cells: %d registers and %d logic cells behind the pins, furthest register %.0f um, %d moved" \
        $registers [expr {[dict size $pins_of] - $registers}] [ord::dbu_to_microns [expr {int($furthest)}]] $moved]
