# ---------------------------------------------------------------------------
# lpm_channel.func.sdc
# Channel boundary constraints for the top, functional mode
# ---------------------------------------------------------------------------

# -- Clocks -----------------------------------------------------------------

create_clock -name clk_core -period 7.143 [get_ports clk_core]
create_clock -name mclk     -period 7.143 [get_ports mclk]

set_clock_uncertainty -setup 0.20 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# Every delay below counts from the clock's edge at the pin, and the
# partition's own trees are timed as built
set_propagated_clock [all_clocks]

# -- Insertion --------------------------------------------------------------

# Mean arrival of each clock at the partition's registers after its pin
# (ns), at the slow corner, where setup is judged, and at the fast corner,
# where hold is judged. Final layout of run 21 (the channel's sign-off).
set insertion {
  clk_core {slow 1.06 fast 0.45}
  mclk     {slow 1.77 fast 0.79}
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

# The root multiplexer passes mclk and every scan flop takes its D input
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# The test pin holds clk_scan low outside scan
set_case_analysis 0 [get_ports clk_scan]

# -- Environment ------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# The budgets hold with 5 % OCV on cells and nets
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# -- Top interface, clk_core ------------------------------------------------

set_mean_budget input  clk_core 1.5 0.0 [get_ports {dsp_valid dsp_data[*] stop_req}]
# The response merge forms res_ready at the top from its count and the reset
# controller's state, far from most channels (the channel's own SDC gives the
# reason)
set_mean_budget input  clk_core 2.4 0.0 [get_ports {res_ready}]
set_mean_budget output clk_core 1.5 0.0 [get_ports {dsp_ready res_valid res_data[*] stop_ack}]

# -- Controller interface, mclk ---------------------------------------------

# The controller sends mclk with its data, so these delays count from the
# mclk pin
set mc_inputs  [get_ports {mc_cmd_ready mc_rd_valid mc_rd_tag[*] mc_rd_data[*]}]
set mc_outputs [get_ports {mc_cmd_valid mc_cmd_write mc_cmd_addr[*] mc_cmd_tag[*] mc_cmd_wdata[*]}]

set_input_delay  -clock mclk -max 3.1 $mc_inputs
set_input_delay  -clock mclk -min 0.0 $mc_inputs
set_output_delay -clock mclk -max 2.9 $mc_outputs
set_output_delay -clock mclk -min 0.0 $mc_outputs

# -- Scan chain ends --------------------------------------------------------

# Chains 0 to 2 shift on mclk and chain 3 on the clk_core side
set_mean_budget input  mclk     0.72 0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2]}]
set_mean_budget output mclk     0.72 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2]}]
set_mean_budget input  clk_core 0.72 0.0 [get_ports {scan_in[3]}]
set_mean_budget output clk_core 0.72 0.0 [get_ports {scan_out[3]}]

# -- Asynchronous reset -----------------------------------------------------

# rst_n asserts at any time and only the reset synchronizers time its
# release, so its paths are bounded instead of held to a clock edge.
set_input_delay -clock clk_core 0.0 [get_ports rst_n]
set_max_delay 5.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# -- Crossings between clk_core and mclk ------------------------------------

# Every crossing goes through a two-stage synchronizer, a Gray pointer or a
# FIFO word read only after its pointer has crossed. The 5 ns bound keeps
# the bits of one pointer or word within one destination cycle.
set_max_delay 5.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks mclk]
set_max_delay 5.0 -ignore_clock_latency -from [get_clocks mclk] -to [get_clocks clk_core]

# Hold has no meaning between asynchronous clocks
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks mclk]
set_false_path -hold -from [get_clocks mclk] -to [get_clocks clk_core]
