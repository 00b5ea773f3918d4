# ---------------------------------------------------------------------------
# spares.tcl
# Spare gates and registers for metal-only changes
# ---------------------------------------------------------------------------

# Groups of spare gates and registers stand next to placed logic cells taken
# at an even step through the cells sorted by column and height, so that
# they follow the logic's spread. Each group's gate inputs and register D
# pins are tied low by a tie cell of its own, and the gate outputs are left
# open. The groups are made before the scan chains are stitched, so that
# each register joins a chain of its clock.
set block  [ord::get_db_block]
set logic  {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || ![$inst isPlaced]} continue
  if {[string match sg13g2_fill* [$master getName]] || [string match sg13g2_decap* [$master getName]]} continue
  lappend logic $inst
}

set spare_cells_per_group [llength $spare_group]
set groups [expr {max(1, int(round($spare_fraction * [llength $logic] / $spare_cells_per_group)))}]
set column [ord::microns_to_dbu 100]
set logic  [lsort -command {apply {{a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  set order [expr {$ax / $::column - $bx / $::column}]
  expr {$order ? $order : $ay - $by}
}}} $logic]

# -- Registers that lend their clock and reset ------------------------------

# A reset synchronizer's stages take the chip reset from its port through
# buffers alone, not the domain's synchronized reset, so they lend nothing.
set lenders {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]] || ![$inst isPlaced]} continue
  set net [[$inst findITerm RESET_B] getNet]
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} break
    set net [[[$driver getInst] findITerm A] getNet]
  }
  if {$net ne "NULL" && [llength [$net getBTerms]]} continue
  lappend lenders $inst
}
if {![llength $lenders]} {
  error "spare registers: no placed register to take a clock and reset from"
}

# -- Groups -----------------------------------------------------------------

set step [expr {[llength $logic] / double($groups)}]
set tie_master      [[ord::get_db] findMaster sg13g2_tielo]
set high_master     [[ord::get_db] findMaster sg13g2_tiehi]
set register_master [[ord::get_db] findMaster $spare_register]
set spare_names {}
set spare_flops {}
for {set group 0} {$group < $groups} {incr group} {
  set anchor [lindex $logic [expr {int(($group + 0.5) * $step)}]]
  lassign [$anchor getLocation] x y
  set tie  [odb::dbInst_create $block $tie_master spare_${group}_tie]
  set low  [odb::dbNet_create $block spare_${group}_low]
  [$tie findITerm L_LO] connect $low
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED
  foreach master $spare_group {
    regsub {^sg13g2_} $master {} kind
    set spare [odb::dbInst_create $block [[ord::get_db] findMaster $master] spare_${group}_$kind]
    foreach iterm [$spare getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $low
      }
    }
    $spare setLocation $x $y
    $spare setPlacementStatus PLACED
    lappend spare_names [$spare getName]
  }

  # Nearest register
  set nearest  ""
  set distance 0
  foreach inst $lenders {
    lassign [$inst getLocation] lender_x lender_y
    set length [expr {abs($lender_x - $x) + abs($lender_y - $y)}]
    if {$nearest eq "" || $length < $distance} {
      set nearest  $inst
      set distance $length
    }
  }

  # Its clock ahead of any inferred gate. The root gates take test_mode on
  # SCE and the inferred ones scan_en, which every register's SCE is on
  # (flow/scan.tcl). A root gate is not passed, so that the spare registers
  # stop with their domain.
  set scan_enable [[$nearest findITerm SCE] getNet]
  set clock [[$nearest findITerm CLK] getNet]
  while {1} {
    set driver [$clock getFirstOutput]
    if {$driver eq "NULL"} break
    set gate [$driver getInst]
    if {![string match sg13g2_*lgcp_* [[$gate getMaster] getName]]} break
    if {[[$gate findITerm SCE] getNet] ne $scan_enable} break
    set clock [[$gate findITerm CLK] getNet]
  }

  # Its reset, or the group's tie-high cell where its reset is tied. The
  # tie-high stands in every group, so that an ECO can tie a register's
  # reset off by metal where the new logic has none.
  set high_tie [odb::dbInst_create $block $high_master spare_${group}_tiehi]
  set high     [odb::dbNet_create $block spare_${group}_high]
  [$high_tie findITerm L_HI] connect $high
  $high_tie setLocation $x $y
  $high_tie setPlacementStatus PLACED
  set reset [[$nearest findITerm RESET_B] getNet]
  if {$reset eq "NULL"} {
    error "spare registers: [$nearest getName] has no reset net"
  }
  set reset_driver [$reset getFirstOutput]
  if {$reset_driver ne "NULL" && [[[$reset_driver getInst] getMaster] getName] eq "sg13g2_tiehi"} {
    set reset $high
  }

  # SCD is left to the scan stitcher. Q gets a net of its own, which the
  # stitcher takes for the next register's SCD or the scan output.
  regsub {^sg13g2_} $spare_register {} kind
  for {set index 0} {$index < $spare_registers} {incr index} {
    set name  spare_${group}_${kind}_$index
    set spare [odb::dbInst_create $block $register_master $name]
    [$spare findITerm CLK] connect $clock
    [$spare findITerm RESET_B] connect $reset
    [$spare findITerm SCE] connect $scan_enable
    [$spare findITerm D] connect $low
    [$spare findITerm Q] connect [odb::dbNet_create $block ${name}_q]
    $spare setLocation $x $y
    $spare setPlacementStatus PLACED
    lappend spare_names $name
  }
  lappend spare_flops [format "%-6d %-26s %-22s %8.1f  %s" $group [$clock getName] [$reset getName] \
                         [ord::dbu_to_microns $distance] [$nearest getName]]
}
puts "spare cells: [llength $spare_names] in $groups groups, for [llength $logic] placed cells"
puts [format "%-6s %-26s %-22s %8s  %s" group clock reset um "taken from"]
puts [join $spare_flops \n]

set file [open $build/spares.txt w]
puts $file [join $spare_names \n]
close $file
