# ---------------------------------------------------------------------------
# stitch.tcl
# Scan chains stitched in placement order
# ---------------------------------------------------------------------------

# A chain's port is connected after the other ports were buffered, so it
# gets its own buffer here, placed at the pin. The buffer drives the
# returned net.
proc port_buffer {port net} {
  # Bracketed names do not come back from a SPEF
  set name   [string map {[ _ ] {}} [$port getName]]
  set block  [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] ${name}_buffer]
  set driven [odb::dbNet_create $block ${name}_buffered]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $driven

  set pin  [$port getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - 4000)}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - 4000)}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $driven
}

proc flop_at {iterm} {
  set inst [$iterm getInst]
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "D"} {
    return $inst
  }
  return ""
}

# -- Registers by clock -----------------------------------------------------

set block [ord::get_db_block]
set flops {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    dict lappend flops [clock_root [$inst findITerm CLK]] $inst
  }
}

# -- Synchronizer pairs -----------------------------------------------------

# A chain that leaves a synchronizer's first stage for any flop but its own
# second stage gives that stage a second load, which breaks the
# synchronizer. Each first stage is therefore stitched together with the
# register that its Q feeds.
set follower {}
set attached {}
dict for {clock members} $flops {
  foreach inst $members {
    set source [[$inst findITerm D] getNet]
    set driver [expr {$source eq "NULL" ? "NULL" : [$source getFirstOutput]}]
    set first_stage [string match *stage1* [$inst getName]]
    if {$driver ne "NULL" && [string match sg13g2_sdf* [[[$driver getInst] getMaster] getName]]} {
      set source_clock [clock_root [[$driver getInst] findITerm CLK]]
      set first_stage [expr {$first_stage || $source_clock ne $clock}]
    }
    if {!$first_stage} continue

    set second ""
    foreach load [[[$inst findITerm Q] getNet] getITerms] {
      set candidate [flop_at $load]
      if {$candidate ne ""} {
        set second $candidate
      }
    }
    if {$second eq ""} {
      error "synchronizer stage [$inst getName] feeds no second stage"
    }
    dict set follower [$inst getName] $second
    dict set attached [$second getName] 1
  }
}

# -- Chain order ------------------------------------------------------------

# Registers are taken in bands of twenty rows, west to east and back, so
# that each chain covers one area of the block.
proc placement_key {inst} {
  global row_height
  lassign [$inst getLocation] x y
  set band [expr {int([ord::dbu_to_microns $y] / (20 * $row_height))}]
  set along [expr {$band % 2 ? -$x : $x}]
  return [list $band $along]
}

set chains {}
foreach {chain clock} $scan_chains {
  dict lappend chains $clock $chain
}

set report [open $build/scan_chains.txt w]
puts $report [format "%-6s %-10s %7s  %s" chain clock length "first / last"]

dict for {clock indices} $chains {
  if {![dict exists $flops $clock]} {
    error "no scan register is clocked from $clock"
  }

  set ranked {}
  foreach inst [dict get $flops $clock] {
    if {[dict exists $attached [$inst getName]]} continue
    lappend ranked [list {*}[placement_key $inst] $inst]
  }
  set units {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $ranked]] {
    set inst [lindex $entry 2]
    set unit [list $inst]
    if {[dict exists $follower [$inst getName]]} {
      lappend unit [dict get $follower [$inst getName]]
    }
    lappend units $unit
  }

  set total 0
  foreach unit $units {
    incr total [llength $unit]
  }
  set share [expr {double($total) / [llength $indices]}]

  set position 0
  set count 0
  foreach chain $indices {
    set members {}
    while {$position < [llength $units] && ($count < ($chain - [lindex $indices 0] + 1) * $share || $chain == [lindex $indices end])} {
      lappend members {*}[lindex $units $position]
      incr count [llength [lindex $units $position]]
      incr position
    }
    if {![llength $members]} {
      error "scan chain $chain on $clock is empty"
    }

    # Scan input to the first register
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set in_net [$scan_in getNet]
    if {$in_net eq "NULL"} {
      set in_net [odb::dbNet_create $block "scan_in\[$chain\]"]
      $scan_in connect $in_net
    }
    [[lindex $members 0] findITerm SCD] connect [port_buffer $scan_in $in_net]

    # Each register's Q to the next one's SCD
    for {set index 1} {$index < [llength $members]} {incr index} {
      set previous [[lindex $members [expr {$index - 1}]] findITerm Q]
      set q_net [$previous getNet]
      if {$q_net eq "NULL"} {
        set q_net [odb::dbNet_create $block "scan_[$block getName]_${chain}_$index"]
        $previous connect $q_net
      }
      [[lindex $members $index] findITerm SCD] connect $q_net
    }

    # Last register to the scan output, in place of the tie cell
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set old_net [$scan_out getNet]
    set last_q [[lindex $members end] findITerm Q]
    $scan_out disconnect
    $scan_out connect [port_buffer $scan_out [$last_q getNet]]
    if {$old_net ne "NULL"} {
      foreach iterm [$old_net getITerms] {
        set tie [$iterm getInst]
        if {[string match sg13g2_tie* [[$tie getMaster] getName]]} {
          odb::dbInst_destroy $tie
        }
      }
      if {![llength [$old_net getITerms]] && ![llength [$old_net getBTerms]]} {
        odb::dbNet_destroy $old_net
      }
    }

    puts $report [format "%-6s %-10s %7d  %s / %s" $chain $clock [llength $members] \
      [[lindex $members 0] getName] [[lindex $members end] getName]]
  }
}

close $report
