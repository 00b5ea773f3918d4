# ---------------------------------------------------------------------------
# eco1.tcl
# ECO 1 on the released top: STATUS stop request
# ---------------------------------------------------------------------------

source flow/load.tcl

set out        $::env(ECO_OUT)
set released   $build
set plan_only  [expr {[info exists ::env(ECO_PLAN_ONLY)] && $::env(ECO_PLAN_ONLY)}]
set eco_cells  {}
set removed_fill {}
file mkdir $out

read_db $released/final.odb
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]
set plan [open $out/eco_plan.rpt w]

proc note {text} {
  puts $::plan $text
  puts $text
}

proc um {value} {
  return [format %.1f [ord::dbu_to_microns $value]]
}

# -- Registers that the change needs ------------------------------------------

# Registers of the patched synthesis that the released netlist lacks. The
# spare groups hold gates only, so each such register rules out a change in
# metal alone.
proc register_names {netlist} {
  set file [open $netlist]
  set names [regexp -all -inline -line {^\s*sg13g2_\w*(?:df|dl)\w*\s+(\S+)} [read $file]]
  close $file
  return [lsort -unique [lmap {line name} $names {string trimleft $name \\}]]
}

set patched_registers  [register_names $::env(ECO_SYNTH)]
set released_registers [register_names $released/synth.v]
set new_registers {}
foreach name $patched_registers {
  if {$name ni $released_registers} {
    lappend new_registers $name
  }
}
set gone_registers [lmap name $released_registers {expr {$name in $patched_registers ? [continue] : $name}}]

set spares {}
set file [open $released/spares.txt]
foreach name [split [string trim [read $file]] \n] {
  lappend spares [$block findInst $name]
}
close $file
set spare_kinds [lsort -unique [lmap spare $spares {[$spare getMaster] getName}]]
set spare_registers [lmap kind $spare_kinds {expr {[string match *df* $kind] ? $kind : [continue]}}]

note "registers added by the patched synthesis: [llength $new_registers] ([join $new_registers {, }])"
note "registers removed by the patched synthesis: [llength $gone_registers]"
note "spare cells: [llength $spares] of kinds [join $spare_kinds {, }], registers among them: [llength $spare_registers]"
if {[llength $new_registers] > [llength $spare_registers]} {
  note "metal-only ECO: not possible, [llength $new_registers] registers needed and [llength $spare_registers] spare"
  note "functional ECO: [llength $new_registers] new registers placed on fill, every other cell stays as released"
}
if {[llength $gone_registers] || [llength $new_registers] != 4} {
  error "the patched synthesis differs from the plan in its registers"
}

# -- Nets and pins of the released layout --------------------------------------

proc inst {name} {
  set found [$::block findInst $name]
  if {$found eq "NULL"} {
    error "no instance $name in the released layout"
  }
  return $found
}

proc pin {name terminal} {
  set iterm [[inst $name] findITerm $terminal]
  if {$iterm eq "NULL"} {
    error "no pin $terminal on $name"
  }
  return $iterm
}

# The net on a pin, checked against the cell that must drive it
proc net_of {name terminal driver} {
  set net [[pin $name $terminal] getNet]
  set output [$net getFirstOutput]
  if {$net eq "NULL" || $output eq "NULL" || [[$output getInst] getName] ne $driver} {
    error "the net on $name/$terminal is not driven by $driver"
  }
  return $net
}

proc output_of {net} {
  return [$net getFirstOutput]
}

# Address decodes, write flag and data of the ring node. The STATUS
# decode's two buffers have fanout to spare for the new select gates, one
# and three. On the decode's own nor2_1 they left 0.037 ns of the 5 ns
# crossing from clk_ring into read_data[10] in a first layout.
set read20         {u_ring_node.read_data\[20\]$_SDFF_PP0_}
set status_select  [net_of place9564 A place9565]
set status_spread  [net_of _11434_ B2 place9564]
set id_select      [net_of $read20 D _09415_]
set read20_q       [net_of _09879_ B $read20]
set write_buffered [net_of _09903_ S place10165]
set write_and_21   [net_of _09900_ A _09899_]
set response21_and [net_of {u_ring_node.response\[21\]$_DFF_PN0_} D _09900_]
set write_and_23   [net_of {u_ring_node.response\[23\]$_DFF_PN0_} D _09896_]
set data_21        [net_of _09899_ B {u_ring_node.access_data\[21\]$_DFF_PN0_}]
set scan_enable    [[pin $read20 SCE] getNet]
set tie_high       [net_of $read20 RESET_B {u_ring_node.read_data\[20\]$_SDFF_PP0__1160}]
foreach channel {0 1 2 3} {
  set stop_req($channel) [$block findNet "stop_req\\\[$channel\\\]"]
  if {$stop_req($channel) eq "NULL"} {
    error "no net stop_req\[$channel\]"
  }
  set driver [[output_of $stop_req($channel)] getInst]
  if {[$driver getName] ne "stop_req\\\[$channel\\\]\$_DFFE_PN0P_"} {
    error "stop_req\[$channel\] is driven by [$driver getName]"
  }
}
foreach name {_09902_ _09898_} {
  if {[[pin $name B1] getNet] ne [[pin _09879_ Y] getNet]} {
    error "$name does not take the released read-data NAND"
  }
}

# The chain runs from read_data[20] to the one register whose scan input it drives
set chain_next {}
foreach iterm [$read20_q getITerms] {
  if {[[$iterm getMTerm] getName] eq "SCD"} {
    lappend chain_next $iterm
  }
}
if {[llength $chain_next] != 1} {
  error "read_data\[20\] feeds [llength $chain_next] scan inputs"
}

# Leaf buffers of the read-data clock gate
set leaf_buffers {}
foreach index {0 1 2 3} {
  lappend leaf_buffers [inst clkbuf_2_${index}__f__17694__leaf0_0_net]
}

# Pins of every signal net
proc net_pins {} {
  set pins [dict create]
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set entries {}
    foreach iterm [$net getITerms] {
      lappend entries "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    dict set pins [$net getName] [lsort $entries]
  }
  return $pins
}

set pins_before [net_pins]

# -- Spare gates ------------------------------------------------------------------

# A function takes the nearest spare group, by its tie cell, that still has
# every kind of gate that it needs, measured from the mean of its pins.
set used_spares {}

proc location {object} {
  if {[string match *dbITerm* $object]} {
    lassign [$object getAvgXY] found x y
    if {$found} {
      return [list [expr {round($x)}] [expr {round($y)}]]
    }
    set object [$object getInst]
  }
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc centre {objects} {
  set sum_x 0
  set sum_y 0
  foreach object $objects {
    lassign [location $object] x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr {$sum_x / [llength $objects]}] [expr {$sum_y / [llength $objects]}]]
}

proc take_spares {function kinds objects} {
  lassign [centre $objects] x y
  set best {}
  set best_distance 0
  foreach spare $::spares {
    if {![regexp {^(spare_\d+)_inv_2$} [$spare getName] -> group]} continue
    set members {}
    foreach kind $kinds {
      set member [$::block findInst ${group}_$kind]
      if {$member eq "NULL" || [$member getName] in $::used_spares} {
        set members {}
        break
      }
      lappend members $member
    }
    if {![llength $members]} continue
    lassign [location [lindex $members 0]] group_x group_y
    set distance [expr {abs($group_x - $x) + abs($group_y - $y)}]
    if {![llength $best] || $distance < $best_distance} {
      set best $members
      set best_distance $distance
    }
  }
  if {![llength $best]} {
    error "no spare group left with [join $kinds {, }] for $function"
  }
  foreach member $best {
    lappend ::used_spares [$member getName]
    note [format "  %-26s %-18s %7s um from the mean of its pins" $function [$member getName] [um $best_distance]]
  }
  return $best
}

# A spare's input leaves its tie net for a signal
proc rewire {iterm net} {
  $iterm disconnect
  $iterm connect $net
}

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  if {$net eq "NULL"} {
    error "net $name exists"
  }
  return $net
}

# Output of a spare onto a new net
proc drive {spare terminal name} {
  set net [new_net $name]
  [$spare findITerm $terminal] connect $net
  return $net
}

# -- New registers ----------------------------------------------------------------

# Runs of fill cells in a row, with no Metal1 wire or via over them, take
# the new registers. No run near the ring node matches the register's width
# exactly, so the rest of each run gets new fill.
set register_master [[ord::get_db] findMaster sg13g2_sdfrbpq_1]
set register_width  [$register_master getWidth]

proc metal1_boxes {x0 y0 x1 y1} {
  set boxes {}
  set itr   [odb::dbWirePathItr]
  set path  [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  foreach net [$::block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $itr begin $wire
    while {[$itr getNextPath $path]} {
      while {[$itr getNextShape $shape]} {
        set box [$shape cget -shape]
        set layer [[$shape cget -layer] getName]
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL" || [[$via getBottomLayer] getName] ne "Metal1"} continue
        } elseif {$layer ne "Metal1"} {
          continue
        }
        if {[$box xMax] < $x0 || [$box xMin] > $x1 || [$box yMax] < $y0 || [$box yMin] > $y1} continue
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $boxes
}

proc fill_runs {x0 y0 x1 y1} {
  set cells {}
  foreach inst [$::block getInsts] {
    if {![string match sg13g2_fill_* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    if {$x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} continue
    lappend cells [list $y $x $inst]
  }
  set cells [lsort -index 0 -integer [lsort -index 1 -integer $cells]]
  set runs {}
  set count [llength $cells]
  for {set first 0} {$first < $count} {incr first} {
    lassign [lindex $cells $first] y x inst
    set end $x
    set members {}
    for {set at $first} {$at < $count} {incr at} {
      lassign [lindex $cells $at] next_y next_x next
      if {$next_y != $y || $next_x != $end} break
      lappend members $next
      set end [expr {$next_x + [[$next getMaster] getWidth]}]
      if {$end - $x >= $::register_width} break
    }
    if {$end - $x >= $::register_width} {
      lappend runs [list $x $y $members]
    }
  }
  return $runs
}

proc place_register {name iterms} {
  lassign [centre $iterms] x y
  set reach [ord::microns_to_dbu 60]
  set blocked [metal1_boxes [expr {$x - $reach}] [expr {$y - $reach}] [expr {$x + $reach}] [expr {$y + $reach}]]
  set best {}
  set best_distance 0
  foreach run [fill_runs [expr {$x - $reach}] [expr {$y - $reach}] [expr {$x + $reach}] [expr {$y + $reach}]] {
    lassign $run run_x run_y members
    if {[lsearch -exact $::removed_fill [[lindex $members 0] getName]] >= 0} continue
    set top [expr {$run_y + [[[lindex $members 0] getMaster] getHeight]}]
    set clear 1
    foreach box $blocked {
      lassign $box bx0 by0 bx1 by1
      if {$bx1 > $run_x && $bx0 < $run_x + $::register_width && $by1 > $run_y && $by0 < $top} {
        set clear 0
        break
      }
    }
    if {!$clear} continue
    set distance [expr {abs($run_x - $x) + abs($run_y - $y)}]
    if {![llength $best] || $distance < $best_distance} {
      set best $run
      set best_distance $distance
    }
  }
  if {![llength $best]} {
    error "no clear run of fill within 60 um of the pins of $name"
  }
  lassign $best run_x run_y members
  set orient [[lindex $members 0] getOrient]
  foreach member $members {
    lappend ::removed_fill [$member getName]
    odb::dbInst_destroy $member
  }
  set register [odb::dbInst_create $::block $::register_master $name]
  $register setOrient $orient
  $register setLocation $run_x $run_y
  $register setPlacementStatus PLACED
  lappend ::eco_cells $name
  note [format "  %-40s at (%s, %s) %s, %s um from the mean of its pins, on %d fill cells" \
    $name [um $run_x] [um $run_y] $orient [um $best_distance] [llength $members]]
  return $register
}

# -- The change ---------------------------------------------------------------------

note "spare gates:"

# response[21] and [23] take read_data[21] and [23] in a read; the
# released AND of write flag and data stays for a write
set response21 [pin {u_ring_node.response\[21\]$_DFF_PN0_} D]
set mux21 [lindex [take_spares "response\[21\] select" {mux2_1} [list $response21 [pin _09899_ Y]]] 0]
set response23 [pin {u_ring_node.response\[23\]$_DFF_PN0_} D]
lassign [take_spares "response\[23\] select" {a21oi_1 inv_2} [list $response23 [pin _09896_ Y]]] aoi23 inv23

# response[20] and [22] get NANDs of their own read data, since the
# released one now serves the identity bits alone
set nand20 [lindex [take_spares "response\[20\] read data" {nand2_2} [list [pin _09902_ B1] [pin _09900_ Y]]] 0]
set nand22 [lindex [take_spares "response\[22\] read data" {nand2_2} [list [pin _09898_ B1] [pin _09900_ Y]]] 0]

note "spare gates:"

# read_data[20] and [22]: the identity bit, or the stop request in a
# STATUS read (the two decodes never meet). The select gates are taken
# between their inputs and the read-data registers.
set clock_pin [pin $read20 CLK]
lassign [take_spares "read_data\[20\] select" {a21oi_1 inv_2} \
  [list $clock_pin [output_of $id_select] [output_of $stop_req(0)] [output_of $status_select]]] aoi20 inv20
lassign [take_spares "read_data\[22\] select" {a21oi_1 inv_2} \
  [list $clock_pin [output_of $id_select] [output_of $stop_req(2)] [output_of $status_spread]]] aoi22 inv22

# read_data[21] and [23]: the stop request in a STATUS read, from a
# multiplexer whose other input stays on its tie
set mux_read21 [lindex [take_spares "read_data\[21\] select" {mux2_1} \
  [list $clock_pin [output_of $stop_req(1)] [output_of $status_spread]]] 0]
set mux_read23 [lindex [take_spares "read_data\[23\] select" {mux2_1} \
  [list $clock_pin [output_of $stop_req(3)] [output_of $status_spread]]] 0]

# The new registers stand between their select gate, the clock leaves and
# their loads
note "new registers:"
set read21 [place_register {u_ring_node.read_data\[21\]$_SDFF_PP0_} [list $clock_pin $mux_read21 $response21]]
set read22 [place_register {u_ring_node.read_data\[22\]$_SDFF_PP0_} [list $clock_pin $inv22 [pin _09898_ B1]]]
set read23 [place_register {u_ring_node.read_data\[23\]$_SDFF_PP0_} [list $clock_pin $mux_read23 $response23]]
set read26 [place_register {u_ring_node.read_data\[26\]$_SDFF_PP0_} [list $clock_pin [output_of $id_select] [pin _09879_ B]]]

# Register pins: clock from the nearest free leaf, tie, scan enable
set free_leaves $leaf_buffers
foreach register [list $read21 $read22 $read23 $read26] {
  set nearest {}
  foreach leaf $free_leaves {
    lassign [location $leaf] leaf_x leaf_y
    lassign [location $register] x y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {![llength $nearest] || $distance < [lindex $nearest 1]} {
      set nearest [list $leaf $distance]
    }
  }
  set leaf [lindex $nearest 0]
  set free_leaves [lsearch -all -inline -not -exact $free_leaves $leaf]
  [$register findITerm CLK] connect [[$leaf findITerm X] getNet]
  [$register findITerm RESET_B] connect $tie_high
  [$register findITerm SCE] connect $scan_enable
  note [format "  %-40s clock from %s, %s um" [$register getName] [$leaf getName] [um [lindex $nearest 1]]]
}

# Register outputs
foreach {register bit} [list $read21 21 $read22 22 $read23 23 $read26 26] {
  set q($bit) [new_net "u_ring_node.read_data\\\[$bit\\\]"]
  [$register findITerm Q] connect $q($bit)
}

# Register inputs
set select20 [drive $aoi20 Y eco1_read_data_20_select_n]
rewire [$aoi20 findITerm A1] $status_select
rewire [$aoi20 findITerm A2] $stop_req(0)
rewire [$aoi20 findITerm B1] $id_select
rewire [$inv20 findITerm A] $select20
[pin $read20 D] disconnect
[$inv20 findITerm Y] connect [new_net eco1_read_data_20_select]
[pin $read20 D] connect [[$inv20 findITerm Y] getNet]

set select22 [drive $aoi22 Y eco1_read_data_22_select_n]
rewire [$aoi22 findITerm A1] $status_spread
rewire [$aoi22 findITerm A2] $stop_req(2)
rewire [$aoi22 findITerm B1] $id_select
rewire [$inv22 findITerm A] $select22
[$read22 findITerm D] connect [drive $inv22 Y eco1_read_data_22_select]

rewire [$mux_read21 findITerm A1] $stop_req(1)
rewire [$mux_read21 findITerm S] $status_spread
[$read21 findITerm D] connect [drive $mux_read21 X eco1_read_data_21_select]

rewire [$mux_read23 findITerm A1] $stop_req(3)
rewire [$mux_read23 findITerm S] $status_spread
[$read23 findITerm D] connect [drive $mux_read23 X eco1_read_data_23_select]

[$read26 findITerm D] connect $id_select

# Response side. The write flag comes through place10165, whose buffer has
# fanout to spare. The released inverter of bit 21's write-data AND is free
# once bit 21 takes a multiplexer, and it inverts the write flag for the
# three new gates that need it, so that the released inverter keeps its
# fanout.
rewire [$mux21 findITerm A0] $q(21)
rewire [$mux21 findITerm A1] $data_21
rewire [$mux21 findITerm S] $write_buffered
$response21 disconnect
$response21 connect [drive $mux21 X eco1_response_21]

set write_n $response21_and
rewire [pin _09900_ A] $write_buffered
if {[llength [$write_and_21 getITerms]] == 1} {
  [lindex [$write_and_21 getITerms] 0] disconnect
  odb::dbNet_destroy $write_and_21
}

rewire [$aoi23 findITerm A1] $write_n
rewire [$aoi23 findITerm A2] $q(23)
rewire [$aoi23 findITerm B1] $write_and_23
rewire [$inv23 findITerm A] [drive $aoi23 Y eco1_response_23_n]
$response23 disconnect
$response23 connect [drive $inv23 Y eco1_response_23]

rewire [$nand20 findITerm A] $write_n
rewire [$nand20 findITerm B] $read20_q
rewire [pin _09902_ B1] [drive $nand20 Y eco1_response_20_read]
rewire [$nand22 findITerm A] $write_n
rewire [$nand22 findITerm B] $q(22)
rewire [pin _09898_ B1] [drive $nand22 Y eco1_response_22_read]
rewire [pin _09879_ B] $q(26)

# Scan: read_data[20], then the new registers, then the released next
[$read21 findITerm SCD] connect $read20_q
[$read22 findITerm SCD] connect $q(21)
[$read23 findITerm SCD] connect $q(22)
[$read26 findITerm SCD] connect $q(23)
rewire [lindex $chain_next 0] $q(26)

# The rest of each run of fill
filler_placement -prefix eco1_fill_ $fill_cells
set new_fill {}
foreach inst [$block getInsts] {
  if {[string match eco1_fill_* [$inst getName]]} {
    lappend new_fill [$inst getName]
  }
}
note "fill cells added: [llength $new_fill] ([join $new_fill {, }])"

# -- Nets changed --------------------------------------------------------------------

set pins_after [net_pins]
set changed {}
dict for {name pins} $pins_after {
  if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $pins} continue
  lappend changed $name
}
dict for {name pins} $pins_before {
  if {![dict exists $pins_after $name]} {
    note "net removed: $name"
  }
}
note "fill cells removed: [llength $removed_fill] ([join $removed_fill {, }])"
note "nets changed: [llength $changed]"
set longest {}
foreach name $changed {
  set net [$block findNet $name]
  set x0 {}
  foreach iterm [$net getITerms] {
    lassign [location $iterm] x y
    if {$x0 eq ""} {
      lassign [list $x $y $x $y] x0 y0 x1 y1
    }
    set x0 [expr {min($x0, $x)}]
    set y0 [expr {min($y0, $y)}]
    set x1 [expr {max($x1, $x)}]
    set y1 [expr {max($y1, $y)}]
  }
  set span [expr {$x1 - $x0 + $y1 - $y0}]
  note [format "  %-44s %3d pins, half-perimeter %7s um" $name [llength [$net getITerms]] [um $span]]
  if {![llength $longest] || $span > [lindex $longest 1]} {
    set longest [list $name $span]
  }
}
note "longest changed net: [lindex $longest 0], [um [lindex $longest 1]] um half-perimeter"

# -- Chains and spares ------------------------------------------------------------

# The new registers lengthen the chain of read_data[20], found by walking
# its scan inputs back through buffers and delay cells to the chain's first
# register
proc chain_first {register} {
  set first $register
  set inst $register
  while {1} {
    set terminal [expr {[string match *df* [[$inst getMaster] getName]] ? "SCD" : "A"}]
    set net [[$inst findITerm $terminal] getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return $first
    }
    set inst [$driver getInst]
    if {[string match *df* [[$inst getMaster] getName]]} {
      set first $inst
    } elseif {![regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
      error "the chain of [$register getName] passes [$inst getName]"
    }
  }
}

set first [[chain_first [inst $read20]] getName]
set file [open $released/scan_chains.txt]
set lines [split [string trimright [read $file]] \n]
close $file
set chains [open $out/scan_chains.txt w]
set found 0
foreach line $lines {
  if {[regexp {^(\d+)(\s+\S+\s+)(\d+)(\s+)(\S+)( / .*)$} $line -> chain clock length gap head tail] && $head eq $first} {
    set line [format "%s%s%*d%s%s%s" $chain $clock [string length $length] [expr {$length + 4}] $gap $head $tail]
    incr found
    note "scan chain $chain: $length registers, now [expr {$length + 4}]"
  }
  puts $chains $line
}
close $chains
if {$found != 1} {
  error "no chain of $released/scan_chains.txt starts at $first"
}

set file [open $out/spares.txt w]
foreach spare $spares {
  if {[$spare getName] ni $used_spares} {
    puts $file [$spare getName]
  }
}
close $file
note "spare gates used: [llength $used_spares] of [llength $spares]"

# -- Plan only -------------------------------------------------------------------

if {$plan_only} {
  close $plan
  exit
}

# -- Unrouted database ------------------------------------------------------------

# The route runs in a session of its own, read from this DEF (eco1_route.tcl)
foreach name $changed {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_connect
write_def $out/eco_unrouted.def
set file [open $out/eco_changed_nets.txt w]
puts $file [join $changed \n]
close $file
close $plan
