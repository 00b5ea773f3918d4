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
# because its read register is the command register in that strip.
set ctx_next [find_macro u_ctx_next*]
set next_y   [expr {$core_y + ceil(($port_strip + $macro_halo) / $row_height) * $row_height}]
place_inst -name [$ctx_next getName] -location [list $core_x $next_y] -orientation R0 -status FIRM

# u_ctx_key (R90, pins east) and u_ctx_walk (R270, pins west) face each
# other across the return channel, which holds their read registers.
set next_top [expr {$next_y + [ord::dbu_to_microns [[$ctx_next getMaster] getHeight]]}]
set turned_y [expr {$core_y + ceil(($next_top + $macro_halo - $core_y) / $row_height) * $row_height}]
set ctx_key  [find_macro u_ctx_key*]
set ctx_walk [find_macro u_ctx_walk*]
set key_width [ord::dbu_to_microns [[$ctx_key getMaster] getHeight]]
set walk_x   [expr {0.48 * ceil(($core_x + $key_width + $return_channel) / 0.48)}]

place_inst -name [$ctx_key getName]  -location [list $core_x $turned_y] -orientation R90  -status FIRM
place_inst -name [$ctx_walk getName] -location [list $walk_x $turned_y] -orientation R270 -status FIRM

foreach sram [macro_instances] {
  cut_rows_around $sram $macro_halo
}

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
dict for {name inst} $strip_cells {
  $strip_group addInst $inst
}
puts "port strip holds [dict size $strip_cells] cells"

# -- Pins -------------------------------------------------------------------

# Command outputs leave below u_ctx_next. Read data and mclk enter at the
# east end of the strip, next to the corridor that carries them north.
set core_width [ord::dbu_to_microns [$core dx]]
set split_x    [expr {round(0.68 * $core_width)}]
set die_width  [lindex $die_area 2]

set command_pins [get_ports {mc_cmd_valid mc_cmd_ready mc_cmd_write mc_cmd_addr[*] mc_cmd_tag[*] mc_cmd_wdata[*]}]
set read_pins    [get_ports {mclk mc_rd_valid mc_rd_tag[*] mc_rd_data[*]}]
set top_pins     [get_ports {clk_core clk_scan rst_n test_mode scan_en scan_in[*] scan_out[*]
                             dsp_valid dsp_ready dsp_data[*] res_valid res_ready res_data[*] stop_req stop_ack}]

set_io_pin_constraint -pin_names $command_pins -region bottom:0-$split_x
set_io_pin_constraint -pin_names $read_pins    -region bottom:$split_x-$die_width
set_io_pin_constraint -pin_names $top_pins     -region top:*

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 2.0

write_db $build/floorplan.odb
