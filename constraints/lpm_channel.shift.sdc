# ---------------------------------------------------------------------------
# lpm_channel.shift.sdc
# Channel partition constraints, scan shift
# ---------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# -- Clocks -----------------------------------------------------------------

# In shift the top brings clk_scan to the clk_core pin through its gated
# clk_core tree and to the clk_scan pin by a feed of its own, so the two
# pins see the same clock at different times. The clk_core pin's copy is a
# clock of its own with the same waveform, and the ports of the clk_core
# side count from the mean of that side's registers.
create_clock -name clk_scan      -period 50.0 [get_ports clk_scan]
create_clock -name clk_scan_core -period 50.0 [get_ports clk_core]

set_clock_uncertainty -setup 0.20 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# -- Mode -------------------------------------------------------------------

# The root multiplexer passes clk_scan, every reset is held inactive and
# every scan flop takes its scan input
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# -- Environment ------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# -- Ports, clk_scan_core ---------------------------------------------------

# 30 % of the clk_scan period each way
set core_arrival [at_mean_arrival clk_scan_core]
set core_inputs  [get_ports {dsp_valid dsp_data[*] res_ready stop_req scan_in[3]}]
set core_outputs [get_ports {dsp_ready res_valid res_data[*] stop_ack scan_out[3]}]

set_input_delay  {*}$core_arrival -max 15.0 $core_inputs
set_input_delay  {*}$core_arrival -min 0.0  $core_inputs
set_output_delay {*}$core_arrival -max 15.0 $core_outputs
set_output_delay {*}$core_arrival -min 0.0  $core_outputs

# -- Ports, clk_scan --------------------------------------------------------

set scan_arrival [at_mean_arrival clk_scan]
set scan_inputs  [get_ports {mclk scan_in[0] scan_in[1] scan_in[2] mc_cmd_ready mc_rd_valid mc_rd_tag[*]
                             mc_rd_data[*]}]
set scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] mc_cmd_valid mc_cmd_write mc_cmd_addr[*]
                             mc_cmd_tag[*] mc_cmd_wdata[*]}]

set_input_delay  {*}$scan_arrival -max 15.0 $scan_inputs
set_input_delay  {*}$scan_arrival -min 0.0  $scan_inputs
set_output_delay {*}$scan_arrival -max 15.0 $scan_outputs
set_output_delay {*}$scan_arrival -min 0.0  $scan_outputs

# -- Asynchronous reset -----------------------------------------------------

# rst_n asserts at any time and only the reset synchronizers time its
# release, so its paths are bounded instead of held to a clock edge.
set_input_delay -clock clk_scan 0.0 [get_ports rst_n]
set_max_delay 5.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# -- Paths between roots ----------------------------------------------------

# Clock pins of the registers that a root reaches through buffers,
# inverters and clock gates. Any other load ends the search there, such as
# a partition read without its timing view, so that its registers keep
# their hold checks.
proc root_registers {root} {
  set registers {}
  set drivers [list $root]
  while {[llength $drivers]} {
    set next {}
    foreach driver $drivers {
      set loads [$driver connected_pin_iterator]
      while {[$loads has_next]} {
        set load [$loads next]
        if {![$load is_load] || ![$load is_leaf]} {
          continue
        }
        set cell [$load instance]
        if {[get_property $load is_register_clock]} {
          lappend registers $load
        } elseif {[get_property $cell is_buffer] || [get_property $cell is_inverter]
                  || [get_property $cell is_clock_gate]} {
          lappend next {*}[get_pins -of_objects $cell -filter "direction == output"]
        }
      }
      $loads finish
    }
    set drivers $next
  }
  return $registers
}

# Functional D pins of the scan flops among those registers
proc scan_data_pins {registers} {
  set pins {}
  foreach clock_pin $registers {
    set cell [$clock_pin instance]
    if {[llength [get_pins -quiet -of_objects $cell -filter "lib_pin_name == SCD"]]} {
      lappend pins {*}[get_pins -of_objects $cell -filter "lib_pin_name == D"]
    }
  }
  return $pins
}

# The clk_core pin feeds its side directly, and mclk passes the test
# multiplexer. In shift both carry clk_scan, up to 2.7 ns apart at the
# slow corner.
set roots [list [sta::get_port_pin [get_ports clk_core]] [get_pins u_chan_ctrl.u_mclk_mux.u_mux/X]]
foreach root $roots {
  set on_root($root) [root_registers $root]
}

foreach root $roots {
  set others {}
  foreach other $roots {
    if {$other ne $root} {
      lappend others {*}$on_root($other)
    }
  }
  set data_pins [scan_data_pins $on_root($root)]
  if {![llength $others] || ![llength $data_pins]} {
    continue
  }

  # Hold is not checked from another root into the functional D pins of
  # this one. These are the crossings of func mode, now all on clk_scan.
  # scan_en holds SCE at 1 on every scan flop (scripts/scan_enable checks
  # the netlist), and sg13g2_sdfrbpq then loads SCD, because its
  # next_state is "(SCE*SCD)+(SCE'*D)". No chain crosses a root.
  set_false_path -hold -from $others -to $data_pins
}
