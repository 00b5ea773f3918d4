# ---------------------------------------------------------------------------
# eco.tcl
# Timing and limit repair on the routed database
# ---------------------------------------------------------------------------

source flow/load.tcl
source flow/repair.tcl
source flow/diodes.tcl
source flow/pin_antenna.tcl
if {[file exists flow/$level/eco_settings.tcl]} {
  source flow/$level/eco_settings.tcl
}

# -- Extraction session -----------------------------------------------------

# extract_parasitics rewrites the wires that it reads and drops the router's
# patches (36,898 on the routed channel). A database is therefore extracted
# in a session of its own, which this script becomes when ECO_EXTRACT_DB is
# set.
if {[info exists ::env(ECO_EXTRACT_DB)]} {
  read_db $::env(ECO_EXTRACT_DB)
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $::env(ECO_EXTRACT_SPEF)
  exit
}

# -- Shared steps -----------------------------------------------------------

# Extraction and corner parasitics
proc load_extraction {odb stem} {
  if {[catch {
    exec env ECO_EXTRACT_DB=$odb ECO_EXTRACT_SPEF=$stem.spef [info nameofexecutable] -no_init -exit \
      -threads [ord::thread_count] -log ${stem}_extract.log flow/eco.tcl >/dev/null 2>@1
  } message]} {
    error "extraction of $odb failed ($message), see ${stem}_extract.log"
  }
  write_corner_spefs $stem.spef $stem
  foreach corner $::corners {
    read_spef -corner $corner ${stem}_$corner.spef
  }
}

# Worst slacks and limit violators
proc report_figures {stage} {
  set setup [get_property [lindex [find_timing_paths -path_delay max -corner slow -sort_by_slack] 0] slack]
  set hold  [get_property [lindex [find_timing_paths -path_delay min -corner fast -sort_by_slack] 0] slack]
  puts [format "%s: setup %.3f ns at slow, hold %.3f ns at fast" $stage $setup $hold]
  puts [format "%s: %d slew and %d capacitance violators" $stage \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

# Violations left by the router
proc check_router_report {report} {
  if {![file exists $report]} {
    error "the detailed router wrote no $report"
  }
  set file [open $report]
  set violations [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
  if {$violations > 0} {
    error "detailed route ends with $violations violations, listed in $report"
  }
}

# Detailed route and its check
proc route_detailed {} {
  set report $::build/eco_drc.rpt
  file delete $report
  detailed_route -output_drc $report -droute_end_iter 64 -verbose 1
  check_router_report $report
}

# Master, place and orientation of a cell
proc cell_state {inst} {
  return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Pins of every signal net
proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set entries {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend entries [list [$inst getName] [[$iterm getMTerm] getName] {*}[cell_state $inst]]
    }
    dict set pins [$net getName] [lsort $entries]
  }
  return $pins
}

# Next drive strength up
proc larger_master {master} {
  if {![regexp {^(.*)_(\d+)$} [$master getName] -> family size]} {
    return ""
  }
  set found ""
  set found_size 0
  foreach library [[ord::get_db] getLibs] {
    foreach candidate [$library getMasters] {
      set name [$candidate getName]
      if {![regexp "^${family}_(\\d+)\$" $name -> candidate_size] || $name in $::dont_use_cells} continue
      if {$candidate_size > $size && ($found eq "" || $candidate_size < $found_size)} {
        set found      $candidate
        set found_size $candidate_size
      }
    }
  }
  return $found
}

# Driver sizing for limit violators
proc size_up_violators {} {
  set block [ord::get_db_block]
  for {set pass 1} {$pass <= 4} {incr pass} {
    utl::teeStringBegin
    report_check_types -max_slew -max_capacitance -violators
    set text [utl::teeStringEnd]

    set drivers {}
    foreach {line pin} [regexp -all -inline -line {^(\S+/\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)$} $text] {
      regexp {^(.*)/([^/]+)$} $pin -> inst_name terminal
      set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
      if {$inst eq "NULL"} {
        error "no instance for the violating pin $pin"
      }
      set driver [[[$inst findITerm $terminal] getNet] getFirstOutput]
      if {$driver ne "NULL" && [[$driver getInst] getName] ni $drivers} {
        lappend drivers [[$driver getInst] getName]
      }
    }

    set resized 0
    foreach name $drivers {
      set inst   [$block findInst $name]
      set master [larger_master [$inst getMaster]]
      if {$master eq ""} continue
      if {![$inst swapMaster $master]} {
        error "$name cannot take [$master getName]"
      }
      incr resized
    }
    puts "size-up pass $pass: [llength $drivers] drivers over a limit, $resized resized"
    if {$resized == 0} break
  }
}

# -- Routed database --------------------------------------------------------

read_db $build/route.odb
set ::clock_tree_built 1
read_constraints

# Repair on the routed wires takes no size-1 buffer. One that repair_design
# put on a long wire from an SRAM output (0.66 ns on 0.09 pF) cost the
# channel's command address path 0.5 ns (run 13).
set block [ord::get_db_block]
set_dont_use $dont_use_cells
set_dont_use sg13g2_buf_1
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
foreach {layer adjustment} $layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Parasitics of the routed database
load_extraction $build/route.odb $build/eco_route
report_figures "routed"

# -- Repair -----------------------------------------------------------------

remove_fillers
global_route -start_incremental

# Cells and pins before repair
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [cell_state $inst]
}
set pins_before [net_pins]

# Repair runs on the extracted parasitics alone, and the resizer warns of
# that (EST-0027). Placement estimates of the nets that it touched ignore
# the detour around u_ctx_next and read 0.7 ns better than the routed
# result, and the global router keeps no routes for nets that already have
# wires (RSZ-0074). Setup repair is therefore held to sizing, which leaves
# every extracted net valid.
# The test pins are held by case analysis in functional mode, which would
# leave their long nets to the partitions unbuffered
set test_ports [get_ports {scan_en test_mode clk_scan}]
unset_case_analysis $test_ports

# The resizer's buffering misses the same detour and leaves the SRAM inputs
# over their slew limit, so their drivers are sized up first.
# An SRAM output can't be sized. The buffer that placement put at a far-
# loaded SRAM output can end up legalized well away from the pin, and the
# wire to it then breaks the pin's capacitance limit (136 fF against 64 fF on
# u_ctx_next's B_DOUT[16], run 13). Such a buffer moves back next to its pin.
set moved 0
foreach macro [macro_instances] {
  if {[[$macro getMaster] getName] ni $sram_macros} continue
  foreach iterm [$macro getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set loads [lmap load [[$iterm getNet] getITerms] {expr {[$load isInputSignal] ? $load : [continue]}}]
    if {[llength $loads] != 1} continue
    set buffer [[lindex $loads 0] getInst]
    if {![string match *_buffer [$buffer getName]]} continue
    lassign [$iterm getAvgXY] found pin_x pin_y
    lassign [$buffer getLocation] x y
    if {abs($x - $pin_x) + abs($y - $pin_y) <= 30000} continue
    set box [$macro getBBox]
    set row [expr {$pin_y < ([$box yMin] + [$box yMax]) / 2 ? [$box yMin] - 15000 : [$box yMax] + 11000}]
    $buffer setLocation [expr {round($pin_x)}] [expr {round($row)}]
    incr moved
  }
}
puts "SRAM output buffers moved back to their pins: $moved"

# Repair at global route can remove such a buffer, and the SRAM then drives
# the whole net (136 fF on u_ctx_next's B_DOUT[16], run 13). An SRAM output
# whose furthest load lies beyond sram_output_buffer_length gets a buffer
# next to its pin again.
set inserted 0
if {[info exists sram_output_buffer_length]} {
  set length [ord::microns_to_dbu $sram_output_buffer_length]
  foreach macro [macro_instances] {
    if {[[$macro getMaster] getName] ni $sram_macros} continue
    set box [$macro getBBox]
    foreach iterm [$macro getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      set net [$iterm getNet]
      set loads [lmap load [$net getITerms] {expr {[$load isInputSignal] ? $load : [continue]}}]
      if {[llength $loads] == 1 && [string match *_buffer* [[[lindex $loads 0] getInst] getName]]} continue
      lassign [$iterm getAvgXY] found pin_x pin_y
      set far 0
      foreach load $loads {
        lassign [[$load getInst] getLocation] x y
        set far [expr {max($far, abs($x - $pin_x) + abs($y - $pin_y))}]
      }
      if {$far <= $length} continue
      set name   [regsub -all {[].[]} "[$macro getName]_[[$iterm getMTerm] getName]" _]eco_buffer
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $sram_output_buffer] $name]
      set driven [odb::dbNet_create $block ${name}_net]
      $iterm disconnect
      $iterm connect $driven
      [$buffer findITerm A] connect $driven
      [$buffer findITerm X] connect $net
      set row [expr {$pin_y < ([$box yMin] + [$box yMax]) / 2 ? [$box yMin] - 15000 : [$box yMax] + 11000}]
      $buffer setLocation [expr {round($pin_x)}] [expr {round($row)}]
      $buffer setPlacementStatus PLACED
      incr inserted
    }
  }
}
puts "SRAM outputs buffered again at their pins: $inserted"
global_connect

size_up_violators
repair_recovery {}

# Diodes count as loads in the resizer's fanout check, though sign-off
# leaves them out, so their nets are kept from repair_design, unless they
# break a slew or capacitance limit that only repair_design mends
utl::teeStringBegin
report_check_types -max_slew -max_capacitance -violators
set text [utl::teeStringEnd]
set violating_nets {}
foreach {line pin} [regexp -all -inline -line {^(\S+/\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)$} $text] {
  regexp {^(.*)/([^/]+)$} $pin -> inst_name terminal
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} continue
  set iterm [$inst findITerm $terminal]
  if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
    dict set violating_nets [[$iterm getNet] getName] 1
  }
}

set diode_nets {}
set freed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_ANTENNACELL"} continue
  set net [[$inst findITerm A] getNet]
  if {$net eq "NULL" || [$net isDoNotTouch]} continue
  if {[dict exists $violating_nets [$net getName]]} {
    incr freed
    continue
  }
  $net setDoNotTouch 1
  lappend diode_nets $net
}
puts "diode nets kept from repair_design: [llength $diode_nets], left to it for a limit: $freed"
repair_design
foreach net $diode_nets {
  $net setDoNotTouch 0
}

# Setup and hold
if {![info exists eco_setup_margin]} {
  set eco_setup_margin 0.0
}
repair_timing -setup -skip_last_gasp -skip_pin_swap -skip_gate_cloning -skip_buffering \
  -skip_buffer_removal -setup_margin $eco_setup_margin -repair_tns 100
# Scan inputs are timed here in func, against the func clocks, while shift
# mode reads them against the mean clk_scan arrival. On the channel of run
# 18 scan_in[0] missed shift-mode hold at the fast corner by 0.014 ns after
# this repair. A level may ask for more hold on such ports here:
# eco_port_hold_extra {CLOCK PORTS EXTRA ...} takes EXTRA ns off their -min
# input delay, which each SDC gives as 0 ns, for the repair alone.
if {[info exists eco_port_hold_extra]} {
  foreach {clock names extra} $eco_port_hold_extra {
    set_input_delay {*}[at_mean_arrival $clock] -min [expr {-$extra}] [get_ports $names]
  }
}
repair_timing -hold -hold_margin $hold_margin -repair_tns 100
if {[info exists eco_port_hold_extra]} {
  foreach {clock names extra} $eco_port_hold_extra {
    set_input_delay {*}[at_mean_arrival $clock] -min 0.0 [get_ports $names]
  }
}

# Register clock pins over eco_clock_slew at either corner: the buffer that
# drives them gets a twin on its input net, beside those pins, which takes
# them. u_mc_if.write_busy's clock pin reached 152.9 ps at the typical
# corner in the channel's sign-off of run 18 (at most 150 ps): its leaf
# buffer drives 0.22 pF over a long wire.
if {[info exists eco_clock_slew]} {
  set slow_sinks [dict create]
  foreach inst [$block getInsts] {
    if {![string match sg13g2_*df* [[$inst getMaster] getName]]} continue
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set slew [get_property [sta::find_pin [$inst getName]/CLK] slew_max]
    if {$slew > $eco_clock_slew} {
      dict lappend slow_sinks [[$iterm getNet] getName] $iterm
    }
  }
  set twins 0
  dict for {net_name sinks} $slow_sinks {
    set driver [[$block findNet $net_name] getFirstOutput]
    if {$driver eq "NULL"} continue
    set buffer [$driver getInst]
    if {![string match sg13g2_buf_* [[$buffer getMaster] getName]]} {
      error "clock pins over $eco_clock_slew ns on $net_name, which no buffer drives"
    }
    set input_net [[$buffer findITerm A] getNet]
    set loads 0
    foreach other [$input_net getITerms] {
      if {[$other isInputSignal]} {
        incr loads
      }
    }
    if {$loads >= 8} {
      error "clock pins over $eco_clock_slew ns on $net_name, whose driver's input net has no load to spare"
    }
    set sum_x 0
    set sum_y 0
    foreach sink $sinks {
      lassign [[$sink getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set twin [odb::dbInst_create $block [$buffer getMaster] [$buffer getName]_twin]
    set twin_net [odb::dbNet_create $block [$buffer getName]_twin_net]
    $twin_net setSigType CLOCK
    [$twin findITerm A] connect $input_net
    [$twin findITerm X] connect $twin_net
    foreach sink $sinks {
      $sink disconnect
      $sink connect $twin_net
    }
    $twin setLocation [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]
    $twin setPlacementStatus PLACED
    incr twins
    puts "clock buffer [$buffer getName] twinned for [llength $sinks] pins over $eco_clock_slew ns"
  }
  puts "clock buffers twinned: $twins"
}
set_case_analysis 0 $test_ports

# -- Legalization of moved cells --------------------------------------------

# Cells left as they were
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  set name [$inst getName]
  if {![dict exists $cells_before $name]} continue
  if {[dict get $cells_before $name] ne [cell_state $inst]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
puts "cells locked for legalization: [llength $locked] of [llength [$block getInsts]]"

# New and resized cells get a site of room on each side. Cells of the routed
# layout stand closer than that, so the check runs without the padding.
set_placement_padding -global -left 1 -right 1
join_regions
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set_placement_padding -global -left 0 -right 0
check_placement -verbose

# -- Incremental route ------------------------------------------------------

# The global router's incremental update has already taken the wires off
# most nets that repair touched. Any that it left are removed here.
set pins_after [net_pins]
set changed 0
set removed 0
dict for {name pins} $pins_after {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] eq $pins} continue
  incr changed
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr removed
  }
}
puts "nets changed by repair: $changed, wires removed here: $removed"

global_route -end_incremental -verbose

# Fill and detailed route
filler_placement $fill_cells
check_placement -verbose
route_detailed

# -- Antennas ---------------------------------------------------------------

# Diodes need free sites, so each round takes the fill out and places it
# again before routing.
# An SRAM input whose net still breaks the rule after a round of diodes
# gets a buffer beside the pin, which leaves the pin only a short wire:
# u_ctx_next's A_ADDR[7] kept a ratio of 325 on Metal3 (at most 200) after
# three rounds in the channel of run 18. The SRAM's inputs have time to
# spare (its read address 2.25 ns, run 17).
proc buffer_sram_antenna_pins {round} {
  set report $::build/eco_antenna_round$round.rpt
  check_antennas -report_file $report
  set file [open $report]
  set text [read $file]
  close $file
  set block [ord::get_db_block]
  set pins {}
  foreach entry [lrange [split [string map [list "Net: " \x01] $text] \x01] 1 end] {
    if {![string match *VIOLATED* $entry]} continue
    foreach {line inst_name pin_name} [regexp -all -inline -line {^\s*Pin:\s+(\S+)/(\S+) } $entry] {
      set inst [$block findInst $inst_name]
      if {$inst ne "NULL" && [[$inst getMaster] getName] in $::sram_macros} {
        lappend pins [$inst findITerm $pin_name]
      }
    }
  }
  if {![llength $pins]} {
    return 0
  }
  global_route -start_incremental
  foreach iterm $pins {
    buffer_macro_input $iterm $::antenna_input_buffer
  }
  global_connect
  join_regions
  detailed_placement
  global_route -end_incremental -verbose
  return [llength $pins]
}

for {set round 1} {$round <= 3} {incr round} {
  set violations [check_antennas]
  puts "antenna round $round: $violations nets over the ratio"
  if {$violations == 0} break
  remove_fillers
  if {$round > 1 && [info exists antenna_input_buffer]} {
    buffer_sram_antenna_pins $round
  }
  repair_antennas_fixed -iterations 1 -ratio_margin 30
  filler_placement $fill_cells
  check_placement -verbose
  route_detailed
}

# check_antennas sees neither an SRAM's own wire nor, beyond its abstract, a
# partition's, and it counts a diode that only a higher metal joins to the
# pin. flow/pin_antenna.py estimates the kit's rule at each macro and
# partition input from the routed wires, and an input whose estimate is
# above pin_antenna_limit gets a buffer beside its pin. The channel of run
# 23 passed check_antennas, while the check of its GDS read 251.1 on
# u_ctx_key's A_BIST_ADDR[1] (estimate 252.5): the router had joined the
# pin's diode by Metal4 and left 36 um2 of Metal3 on the pin's side.
if {[info exists pin_antenna_limit]} {
  for {set round 1} {$round <= 3} {incr round} {
    write_db $build/eco_pin_antenna.odb
    set pins [pin_antenna_over $build/eco_pin_antenna.odb $build/eco_pin_antenna_round$round.rpt $pin_antenna_limit]
    file delete $build/eco_pin_antenna.odb
    puts "pin antenna round $round: [llength $pins] inputs over $pin_antenna_limit"
    # An input that already has its buffer is listed and left as it is: its
    # net is a few microns long, and the rest of its estimate is the
    # partition's or macro's own wire. On the top of run 24 the router joined
    # u_channel1/dsp_data[78] to its buffer by Metal5, and the estimate
    # stayed at 179.9, of which the channel's own wire gave 178.8.
    set pins [lmap pin $pins {
      set driver [[$pin getNet] getFirstOutput]
      if {$driver ne "NULL" && [string match *_antenna_buffer [[$driver getInst] getName]]} {
        puts "pin antenna: [[$pin getInst] getName]/[[$pin getMTerm] getName] stays over\
              $pin_antenna_limit behind its buffer"
        continue
      }
      set pin
    }]
    if {![llength $pins]} break
    if {$round == 3} {
      puts "pin antenna: inputs still over $pin_antenna_limit after the rounds:\
            [lmap pin $pins {string cat [[$pin getInst] getName] / [[$pin getMTerm] getName]}]"
      break
    }
    remove_fillers
    global_route -start_incremental
    foreach iterm $pins {
      buffer_macro_input $iterm $antenna_input_buffer
    }
    global_connect
    join_regions
    detailed_placement
    global_route -end_incremental -verbose
    filler_placement $fill_cells
    check_placement -verbose
    route_detailed
  }
}

# The net behind a new antenna buffer can miss its guide when the repair's
# own global route runs after the buffer is placed, and the detailed route
# then leaves it open (channel of run 19). Such nets are made dirty by
# connecting one pin again, and routed once more.
set unrouted {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    lappend unrouted $net
  }
}
if {[llength $unrouted]} {
  puts "nets without a route after the antenna rounds: [lmap net $unrouted {$net getName}]"
  global_route -start_incremental
  foreach net $unrouted {
    set iterm [lindex [$net getITerms] 0]
    $iterm disconnect
    $iterm connect $net
  }
  global_route -end_incremental -verbose
  route_detailed
}

# Routed checks
puts "antenna: [check_antennas] nets over the ratio after the rounds"
check_antennas -report_file $build/eco_antenna.rpt
if {![design_is_routed -verbose]} {
  error "nets are left without a route"
}
global_connect

write_db $build/eco.odb

# -- Extracted timing -------------------------------------------------------

load_extraction $build/eco.odb $build/eco
report_figures "after repair"

# Reports
report_checks -path_delay max -sort_by_slack -group_path_count 20 -endpoint_path_count 1 -corner slow -fields {fanout cap slew} > $build/eco_setup.rpt
report_checks -path_delay min -sort_by_slack -group_path_count 20 -endpoint_path_count 1 -corner fast > $build/eco_hold.rpt
report_tns -digits 3
report_wns -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/eco_electrical.rpt
report_design_area
