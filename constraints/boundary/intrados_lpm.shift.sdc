# ---------------------------------------------------------------------------
# intrados_lpm.shift.sdc
# Top-level boundary constraints for the chip, scan shift
# ---------------------------------------------------------------------------

# -- Clocks -----------------------------------------------------------------

# Every root multiplexer passes clk_scan, including those inside the channels
create_clock -name clk_scan -period 50.0 [get_ports clk_scan]

set_clock_uncertainty -setup 0.20 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# Every delay below counts from the clock's edge at the pin, and the
# block's own trees are timed as built
set_propagated_clock [all_clocks]

# -- Insertion --------------------------------------------------------------

# Mean arrival of clk_scan at the top's registers after its pin (ns), at the
# slow corner, where setup is judged, and at the fast corner, where hold is
# judged. Final layout of run 21 (the top's sign-off).
set insertion {
  clk_scan {slow 2.70 fast 1.17}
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

# Every reset is held inactive and every scan flop takes its scan input
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# The controllers hold mclk low while the chains shift
set_case_analysis 0 [get_ports {mclk0 mclk1 mclk2 mclk3}]

# Each channel ties bit 7 of its command tag low, and the views have no arc
# for it
set_case_analysis 0 [get_ports {mc0_cmd_tag[7] mc1_cmd_tag[7] mc2_cmd_tag[7] mc3_cmd_tag[7]}]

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
set data_inputs [get_ports {clk_core clk_ring req_valid req_data[*] rsp_ready
                            mc*_cmd_ready mc*_rd_* ring_in_* scan_in[*]}]

set_mean_budget input  clk_scan 15.0 0.0 $data_inputs
set_mean_budget output clk_scan 15.0 0.0 [all_outputs]

# -- Asynchronous reset -----------------------------------------------------

# rst_n asserts at any time and only the reset synchronizers time its
# release, so its paths are bounded instead of held to a clock edge.
set_input_delay -clock clk_scan 0.0 [get_ports rst_n]
set_max_delay 5.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
