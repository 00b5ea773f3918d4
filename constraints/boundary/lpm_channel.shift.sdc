# ---------------------------------------------------------------------------
# lpm_channel.shift.sdc
# Channel boundary constraints for the top, scan shift
# ---------------------------------------------------------------------------

# -- Clocks -----------------------------------------------------------------

# In shift the top brings clk_scan to the clk_core pin through its gated
# clk_core tree and to the clk_scan pin by a feed of its own. The clk_core
# pin's copy is a clock of its own with the same waveform.
create_clock -name clk_scan      -period 50.0 [get_ports clk_scan]
create_clock -name clk_scan_core -period 50.0 [get_ports clk_core]

set_clock_uncertainty -setup 0.20 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# Every delay below counts from the clock's edge at its pin, and the
# partition's own trees are timed as built
set_propagated_clock [all_clocks]

# -- Insertion --------------------------------------------------------------

# Mean arrival of each clock at its registers after its pin (ns), at the
# slow corner, where setup is judged, and at the fast corner, where hold is
# judged. Final layout of run 21 (the channel's sign-off).
set insertion {
  clk_scan      {slow 2.31 fast 1.04}
  clk_scan_core {slow 1.06 fast 0.45}
}

# Port delays for a budget that counts from the registers' mean arrival.
# -max delays take the slow corner's insertion and -min delays the fast
# corner's.
proc set_mean_budget {direction clock max min ports} {
  set late  [dict get $::insertion $clock slow]
  set early [dict get $::insertion $clock fast]
  if {$direction eq "input"} {
    set_input_delay  -clock $clock -max [expr {$max + $late}]  $ports
    set_input_delay  -clock $clock -min [expr {$min + $early}] $ports
  } else {
    set_output_delay -clock $clock -max [expr {$max - $late}]  $ports
    set_output_delay -clock $clock -min [expr {$min - $early}] $ports
  }
}

# -- Mode -------------------------------------------------------------------

# The root multiplexer passes clk_scan, every reset is held inactive and
# every scan flop takes its scan input
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# -- Environment ------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# The budgets hold with 5 % OCV on cells and nets
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# -- Ports ------------------------------------------------------------------

# 30 % of the clk_scan period each way
set core_inputs  [get_ports {dsp_valid dsp_data[*] res_ready stop_req scan_in[3]}]
set core_outputs [get_ports {dsp_ready res_valid res_data[*] stop_ack scan_out[3]}]
set scan_inputs  [get_ports {mclk scan_in[0] scan_in[1] scan_in[2] mc_cmd_ready mc_rd_valid mc_rd_tag[*]
                             mc_rd_data[*]}]
set scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] mc_cmd_valid mc_cmd_write mc_cmd_addr[*]
                             mc_cmd_tag[*] mc_cmd_wdata[*]}]

set_mean_budget input  clk_scan_core 15.0 0.0 $core_inputs
set_mean_budget output clk_scan_core 15.0 0.0 $core_outputs
set_mean_budget input  clk_scan      15.0 0.0 $scan_inputs
set_mean_budget output clk_scan      15.0 0.0 $scan_outputs

# -- Asynchronous reset -----------------------------------------------------

# rst_n asserts at any time and only the reset synchronizers time its
# release, so its paths are bounded instead of held to a clock edge.
set_input_delay -clock clk_scan 0.0 [get_ports rst_n]
set_max_delay 5.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
