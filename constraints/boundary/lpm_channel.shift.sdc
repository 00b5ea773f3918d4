# ---------------------------------------------------------------------------
# lpm_channel.shift.sdc
# Channel boundary constraints for the top, scan shift
# ---------------------------------------------------------------------------

# -- Clocks -----------------------------------------------------------------

# In shift the top feeds clk_scan through its gated clk_core tree, so the
# clk_core pin carries the same clock as the clk_scan pin
create_clock -name clk_scan -period 50.0 [get_ports {clk_scan clk_core}]

set_clock_uncertainty -setup 0.20 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# The top brings clk_scan to the clk_core pin through its clk_core tree and
# to the clk_scan pin by a shorter feed, so the clk_core pin sees each edge
# later by the lag below (ns). Flat timing measures it at every channel and
# fails a channel more than 0.25 ns off. The session's corner comes from
# sign-off's role or from the flow's corner variables.
set core_pin_lag {slow 1.10 typ 0.65 fast 0.45}
set lag_corner ""
foreach variable {SIGNOFF_ROLE VIEWS_CORNER VIEW_CORNER} {
  if {[info exists ::env($variable)] && [dict exists $core_pin_lag $::env($variable)]} {
    set lag_corner $::env($variable)
    break
  }
}
if {$lag_corner eq ""} {
  error "lpm_channel shift constraints: no corner is named for the clk_core pin's lag"
}
set_clock_latency -source [dict get $core_pin_lag $lag_corner] [get_ports clk_core]

# Every delay below counts from the clock's edge at the pin, and the
# partition's own trees are timed as built
set_propagated_clock [all_clocks]

# -- Insertion --------------------------------------------------------------

# Mean arrival of clk_scan at the partition's registers after its pins
# (ns), at the slow corner, where setup is judged, and at the fast corner,
# where hold is judged. Final layout of run 18 (the channel's sign-off).
set insertion {
  clk_scan {slow 2.01 fast 0.88}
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

# -- Ports, clk_scan --------------------------------------------------------

# 30 % of the clk_scan period each way
set data_inputs [get_ports {mclk dsp_valid dsp_data[*] res_ready stop_req scan_in[*]
                            mc_cmd_ready mc_rd_valid mc_rd_tag[*] mc_rd_data[*]}]

set_mean_budget input  clk_scan 15.0 0.0 $data_inputs
set_mean_budget output clk_scan 15.0 0.0 [all_outputs]

# -- Asynchronous reset -----------------------------------------------------

# rst_n asserts at any time and only the reset synchronizers time its
# release, so its paths are bounded instead of held to a clock edge.
set_input_delay -clock clk_scan 0.0 [get_ports rst_n]
set_max_delay 5.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
