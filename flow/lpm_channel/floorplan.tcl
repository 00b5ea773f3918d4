# ---------------------------------------------------------------------------
# floorplan.tcl
# Channel partition outline, macros and pins
# ---------------------------------------------------------------------------

source flow/load.tcl

read_verilog $build/synth.v
link_design lpm_channel
read_constraints

# -- Outline ----------------------------------------------------------------

initialize_floorplan -site CoreSite -die_area $die_area -core_area $core_area
source flow/tracks.tcl

set core   [[ord::get_db_block] getCoreArea]
set core_x [ord::dbu_to_microns [$core xMin]]
set core_y [ord::dbu_to_microns [$core yMin]]

# -- Netlist clean-up -------------------------------------------------------

# Buffers from ABC are removed and repair_design sizes the nets after
# placement. Each tie output then gets a cell of its own.
remove_buffers
repair_tie_fanout -separation 5.0 [get_lib_pins */sg13g2_tielo/L_LO]
repair_tie_fanout -separation 5.0 [get_lib_pins */sg13g2_tiehi/L_HI]
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4

# -- Context SRAMs ----------------------------------------------------------

# u_ctx_next stands upright on the port strip with its pins facing south,
# because its read register is the command register in that strip. It
# leaves a corridor on each side, the west one for the command side and the
# east one for the read data, which enter at the strip's east end.
set ctx_next [find_macro u_ctx_next*]
set next_x   [expr {0.48 * round(($core_x + $west_corridor) / 0.48)}]
set next_y   [expr {$core_y + ceil(($port_strip + $macro_halo) / $row_height) * $row_height}]
place_inst -name [$ctx_next getName] -location [list $next_x $next_y] -orientation R0 -status FIRM

# u_ctx_key (R90, pins east) and u_ctx_walk (R270, pins west) stand
# against the west and east edges at the north end and face each other
# across the logic column, which holds their read registers. Standing side
# by side, the pins of one faced the back of the other, and about 980 nets
# had to cross an SRAM on Metal5 alone. The band between them and
# u_ctx_next leaves the corridor beside u_ctx_next open to the north.
set ctx_key   [find_macro u_ctx_key*]
set ctx_walk  [find_macro u_ctx_walk*]
set core_top  [ord::dbu_to_microns [$core yMax]]
set core_east [ord::dbu_to_microns [$core xMax]]
set key_width [ord::dbu_to_microns [[$ctx_key getMaster] getHeight]]
set key_tall  [ord::dbu_to_microns [[$ctx_key getMaster] getWidth]]
set turned_y  [expr {$core_y + floor(($core_top - $key_tall - $core_y) / $row_height) * $row_height}]
set walk_x    [expr {0.48 * floor(($core_east - $key_width) / 0.48)}]

place_inst -name [$ctx_key getName]  -location [list $core_x $turned_y] -orientation R90  -status FIRM
place_inst -name [$ctx_walk getName] -location [list $walk_x $turned_y] -orientation R270 -status FIRM

foreach sram [macro_instances] {
  cut_rows_around $sram $macro_halo
}

# The corridors beside u_ctx_next are the only ways north on Metal2 and
# Metal4, and about 250 nets must pass them, so they hold wires and no cells.
lassign [corridor_box $ctx_next $macro_halo] east_x0 corridor_y0 east_x1 corridor_y1
cut_rows_box $east_x0 $corridor_y0 $east_x1 $corridor_y1
cut_rows_box $core_x $corridor_y0 [expr {$next_x - $macro_halo}] $corridor_y1

# -- Port strip -------------------------------------------------------------

# The registers of mc_if, the controller port registers and the tie cells
# of u_ctx_next's south-facing pins are held in the strip below u_ctx_next.
# With the skid entries of mc_if north of u_ctx_next, each command bit
# crossed the corridor beside it twice, and that corridor is the only way
# north on Metal2 and Metal4. The region is inclusive, so that the logic
# of mc_if, which loses its name in synthesis, can follow its registers.
set block [ord::get_db_block]
set strip [odb::dbRegion_create $block port_strip]
$strip setRegionType INCLUSIVE
odb::dbBox_create $strip [$core xMin] [$core yMin] [$core xMax] \
  [ord::microns_to_dbu [expr {$core_y + $port_strip}]]
set strip_group [odb::dbGroup_create $strip port_strip]

set strip_cells {}
foreach inst [$block getInsts] {
  if {[string match u_mc_if.* [$inst getName]]} {
    dict set strip_cells [$inst getName] $inst
  }
}
foreach port [$block getBTerms] {
  if {![string match mc_* [$port getName]]} continue
  foreach iterm [[$port getNet] getITerms] {
    set buffer [$iterm getInst]
    if {![string match sg13g2_buf_* [[$buffer getMaster] getName]]} continue
    dict set strip_cells [$buffer getName] $buffer
    set inner [expr {[$iterm isInputSignal] ? [$buffer findITerm X] : [$buffer findITerm A]}]
    foreach load [[$inner getNet] getITerms] {
      set pin [[$load getMTerm] getName]
      if {[string match sg13g2_*df* [[[$load getInst] getMaster] getName]] && $pin in {D Q}} {
        dict set strip_cells [[$load getInst] getName] [$load getInst]
      }
    }
  }
}
foreach iterm [$ctx_next getITerms] {
  set net [$iterm getNet]
  if {$net eq "NULL"} continue
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
    dict set strip_cells [[$driver getInst] getName] [$driver getInst]
  }
}
# Combinational cells up to a depth after a set of nets, stopping at
# registers, clock gates and macros
proc logic_after {nets depth} {
  set found {}
  set front $nets
  for {set level 0} {$level < $depth && [llength $front]} {incr level} {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set cell   [$iterm getInst]
        set master [[$cell getMaster] getName]
        if {[[$cell getMaster] isBlock] || [string match sg13g2_*df* $master] || [string match sg13g2_*lgcp* $master]} continue
        if {[dict exists $found [$cell getName]]} continue
        dict set found [$cell getName] $cell
        foreach output [$cell getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set front $next
  }
  return $found
}

# Combinational cells up to a depth ahead of a set of cells, stopping at
# registers, clock gates and macros
proc logic_before {cells depth} {
  set found {}
  set front $cells
  for {set level 0} {$level < $depth && [llength $front]} {incr level} {
    set next {}
    foreach inst $front {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL"} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set cell   [$driver getInst]
        set master [[$cell getMaster] getName]
        if {[[$cell getMaster] isBlock] || [string match sg13g2_*df* $master] || [string match sg13g2_*lgcp* $master]} continue
        if {[dict exists $found [$cell getName]]} continue
        dict set found [$cell getName] $cell
        lappend next $cell
      }
    }
    set front $next
  }
  return $found
}

# The command queue's logic goes with its registers, and with it the
# multiplexers after u_ctx_next's read data. Left free, the placer put them
# north of u_ctx_next, and about 100 of their nets then crossed the SRAM
# row, whose corridor has room for about 360. The write path's registers
# are left out, because their logic reaches back into dsp_fifo.
set queue_registers {}
dict for {name inst} $strip_cells {
  if {![string match sg13g2_*df* [[$inst getMaster] getName]]} continue
  foreach pattern $queue_registers_named {
    if {[string match $pattern $name]} {
      lappend queue_registers $inst
      break
    }
  }
}
set queue_logic [logic_before $queue_registers 8]
puts "queue logic: [dict size $queue_logic] cells ahead of [llength $queue_registers] registers"
set strip_cells [dict merge $strip_cells $queue_logic]

# A register in the strip whose enable synthesis left as a multiplexer
# (there are no clock gates on the gated mclk) keeps that multiplexer next
# to it, found as the cells within two levels ahead of its D pin that read
# its own output. Left free, the placer put them north with the new data,
# and each bit crossed u_ctx_next twice (overflow 1,769 over the SRAM, run 13
# trial).
proc feedback_cells {register} {
  set q [[$register findITerm Q] getNet]
  set d [[$register findITerm D] getNet]
  if {$q eq "NULL" || $d eq "NULL" || [$d getFirstOutput] eq "NULL"} {
    return {}
  }
  set first [[$d getFirstOutput] getInst]
  set found {}
  foreach iterm [$first getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    if {[$iterm getNet] eq $q} {
      return [list $first]
    }
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} continue
    foreach input [[$driver getInst] getITerms] {
      if {[$input isInputSignal] && [$input getNet] eq $q} {
        lappend found $first [$driver getInst]
      }
    }
  }
  return $found
}

set feedback 0
dict for {name inst} $strip_cells {
  if {![string match sg13g2_*df* [[$inst getMaster] getName]]} continue
  foreach cell [feedback_cells $inst] {
    if {![dict exists $strip_cells [$cell getName]]} {
      dict set strip_cells [$cell getName] $cell
      incr feedback
    }
  }
}
puts "enable logic kept by its strip registers: $feedback cells"

set read_nets {}
foreach iterm [$ctx_next getITerms] {
  if {[string match B_DOUT* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
    lappend read_nets [$iterm getNet]
  }
}
set strip_cells [dict merge $strip_cells [logic_after $read_nets 3]]

# Tie cells follow their loads. The flops without a reset each have one on
# their reset pin, and those left out were pushed north of u_ctx_next.
dict for {name inst} $strip_cells {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
      dict set strip_cells [[$driver getInst] getName] [$driver getInst]
    }
  }
}

set strip_area 0.0
dict for {name inst} $strip_cells {
  $strip_group addInst $inst
  set strip_area [expr {$strip_area + [ord::dbu_to_microns [[$inst getMaster] getWidth]] * [ord::dbu_to_microns [[$inst getMaster] getHeight]]}]
}
puts [format "port strip holds %d cells, %.0f um2, %.0f%% of its area" [dict size $strip_cells] $strip_area \
  [expr {100.0 * $strip_area / ([ord::dbu_to_microns [$core dx]] * $port_strip)}]]

# -- Pins -------------------------------------------------------------------

# Command outputs leave below u_ctx_next. Read data and mclk enter at the
# east end of the strip, next to the corridor that carries them north.
set core_width [ord::dbu_to_microns [$core dx]]
set split_x    [expr {round(0.68 * $core_width)}]
set die_width  [lindex $die_area 2]

set command_pins [get_ports {mc_cmd_valid mc_cmd_ready mc_cmd_write mc_cmd_tag[*] mc_cmd_wdata[*]}]
set read_pins    [get_ports {mclk mc_rd_valid mc_rd_tag[*] mc_rd_data[*]}]
set top_pins     [get_ports {clk_core clk_scan rst_n test_mode scan_en scan_in[*] scan_out[*]
                             dsp_valid dsp_ready dsp_data[*] res_valid res_ready res_data[*] stop_req stop_ack}]

# Pins to the top enter the logic column between the turned SRAMs, in a
# field at its west end. The top mirrors every other channel, which brings
# two fields together and leaves room between the pairs for its SRAMs.
set column_west [expr {round($core_x + $key_width + $macro_halo)}]
set column_east [expr {round($column_west + $top_pin_field)}]
if {$column_east > $walk_x - $macro_halo} {
  error "the top pin field runs past the logic column"
}

set_io_pin_constraint -pin_names $command_pins -region bottom:0-$split_x
set_io_pin_constraint -pin_names $read_pins    -region bottom:$split_x-$die_width
set_io_pin_constraint -pin_names $top_pins     -region top:$column_west-$column_east

# Each command address pin lies under the u_ctx_next read data pin that
# feeds its register, so that the register sits on a short wire from both.
foreach iterm [$ctx_next getITerms] {
  set pin [[$iterm getMTerm] getName]
  if {![regexp {^B_DOUT\[([0-9]+)\]$} $pin -> bit] || $bit >= 20} continue
  set box [$iterm getBBox]
  set x   [expr {0.48 * round(([ord::dbu_to_microns [$box xMin]] + [ord::dbu_to_microns [$box xMax]]) / 2 / 0.48)}]
  place_pin -pin_name "mc_cmd_addr\[$bit\]" -layer $pin_layer_vertical -location [list $x 0] \
    -pin_size {0.3 0.9} -force_to_die_boundary
}

# The top pins need a closer spacing to fit their field than the controller
# pins can take: at 1.44 um the read pins crowded the strip's east end and
# overflowed the global route there. Pins are placed twice, and the second
# pass keeps the top pins where the first put them.
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance $top_pin_spacing

set top_names [lmap port $top_pins {get_name $port}]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[string match mc_cmd_addr* $name] || [$bterm getSigType] in {POWER GROUND}} continue
  if {$name in $top_names} {
    set bpin  [lindex [$bterm getBPins] 0]
    set box   [lindex [$bpin getBoxes] 0]
    set x     [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y     [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set size  [list [ord::dbu_to_microns [$box getDX]] [ord::dbu_to_microns [$box getDY]]]
    place_pin -pin_name $name -layer [[$box getTechLayer] getName] -location [list $x $y] -pin_size $size
  } else {
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
  }
}
clear_io_pin_constraints
set_io_pin_constraint -pin_names $command_pins -region bottom:0-$split_x
set_io_pin_constraint -pin_names $read_pins    -region bottom:$split_x-$die_width
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance $pin_spacing

# -- Clock roots --------------------------------------------------------------

place_clock_roots

write_db $build/floorplan.odb
