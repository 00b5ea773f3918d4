# ---------------------------------------------------------------------------
# intrados_lpm.func.sdc
# Top-level boundary constraints for the chip, functional mode
# ---------------------------------------------------------------------------

# -- Clocks -----------------------------------------------------------------

create_clock -name clk_core -period 7.143 [get_ports clk_core]
create_clock -name clk_ring -period 40.0  [get_ports clk_ring]

foreach channel {0 1 2 3} {
  create_clock -name mclk$channel -period 7.143 [get_ports mclk$channel]
}

set_clock_uncertainty -setup 0.20 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# Every delay below counts from the clock's edge at the pin, and the
# block's own trees are timed as built
set_propagated_clock [all_clocks]

# -- Insertion --------------------------------------------------------------

# Mean arrival of each clock at the top's registers after its pin (ns), at
# the slow corner, where setup is judged, and at the fast corner, where hold
# is judged. Final layout of run 21 (the top's sign-off). The mclk clocks
# have no register at this level, and their budgets count from the pin.
set insertion {
  clk_core {slow 2.29 fast 1.00}
  clk_ring {slow 1.19 fast 0.49}
}

# Port delays for a budget that counts from the registers' mean arrival.
# -max delays take the slow corner's insertion and -min delays the fast
# corner's.
proc set_mean_budget {direction clock max min ports} {
  set late  0.0
  set early 0.0
  if {[dict exists $::insertion $clock]} {
    set late  [dict get $::insertion $clock slow]
    set early [dict get $::insertion $clock fast]
  }
  if {$direction eq "input"} {
    set_input_delay  -clock $clock -max [expr {$max + $late}]  $ports
    set_input_delay  -clock $clock -min [expr {$min + $early}] $ports
  } else {
    set_output_delay -clock $clock -max [expr {$max - $late}]  $ports
    set_output_delay -clock $clock -min [expr {$min - $early}] $ports
  }
}

# -- Mode -------------------------------------------------------------------

# The root multiplexers pass the functional clocks and every scan flop takes
# its D input
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# The test pin holds clk_scan low outside scan
set_case_analysis 0 [get_ports clk_scan]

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

# -- Host interface, clk_core -----------------------------------------------

set_mean_budget input  clk_core 3.6 0.0 [get_ports {req_valid req_data[*] rsp_ready}]
set_mean_budget output clk_core 3.6 0.0 [get_ports {req_ready rsp_valid rsp_data[*]}]

# -- Controller interfaces, mclk0 to mclk3 ----------------------------------

# Each controller sends its own mclk, and the registers it meets sit inside
# the partitions, so these delays count from the mclk pin.
foreach channel {0 1 2 3} {
  set mc_inputs  [get_ports "mc${channel}_cmd_ready mc${channel}_rd_*"]
  set mc_outputs [get_ports "mc${channel}_cmd_valid mc${channel}_cmd_write mc${channel}_cmd_addr[*]
                             mc${channel}_cmd_tag[*] mc${channel}_cmd_wdata[*]"]

  set_input_delay  -clock mclk$channel -max 2.9 $mc_inputs
  set_input_delay  -clock mclk$channel -min 0.0 $mc_inputs
  set_output_delay -clock mclk$channel -max 2.5 $mc_outputs
  set_output_delay -clock mclk$channel -min 0.0 $mc_outputs
}

# -- Ring interface, clk_ring -----------------------------------------------

set_mean_budget input  clk_ring 16.0 0.0 [get_ports {ring_in_valid ring_in_data[*]}]
set_mean_budget output clk_ring 16.0 0.0 [get_ports {ring_out_valid ring_out_data[*]}]

# -- Scan chain ends --------------------------------------------------------

# Chains 0 to 2 shift on clk_core and chain 3 on clk_ring. Channel N owns
# chains 4N+4 to 4N+6 on its mclk and chain 4N+7 on its clk_core side. Each
# end has 10 % of its clock's period.
set chain_clock {0 clk_core 1 clk_core 2 clk_core 3 clk_ring}
foreach channel {0 1 2 3} {
  set first [expr {4 * $channel + 4}]
  lappend chain_clock $first mclk$channel [expr {$first + 1}] mclk$channel
  lappend chain_clock [expr {$first + 2}] mclk$channel [expr {$first + 3}] clk_core
}

foreach {chain clock} $chain_clock {
  set limit [expr {0.1 * [get_property [get_clocks $clock] period] + 0.01}]
  set_mean_budget input  $clock $limit 0.0 [get_ports "scan_in\[$chain\]"]
  set_mean_budget output $clock $limit 0.0 [get_ports "scan_out\[$chain\]"]
}

# -- Asynchronous reset -----------------------------------------------------

# rst_n asserts at any time and only the reset synchronizers time its
# release, so its paths are bounded instead of held to a clock edge.
set_input_delay -clock clk_core 0.0 [get_ports rst_n]
set_max_delay 5.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# -- Crossings --------------------------------------------------------------

# The ring node reaches the registers on clk_core by a toggle handshake
# whose address and data are held stable. The bound keeps the held word
# within one clk_core cycle of its toggle.
set_max_delay 5.0 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core]
set_max_delay 5.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring]

# Hold has no meaning between asynchronous clocks
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]

# stop_req, stop_ack, the result words and the channel resets cross between
# clk_core and each channel's mclk through two-stage synchronizers or words
# read only after their pointer has crossed
foreach channel {0 1 2 3} {
  set_max_delay 5.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks mclk$channel]
  set_max_delay 5.0 -ignore_clock_latency -from [get_clocks mclk$channel] -to [get_clocks clk_core]

  # Hold has no meaning between asynchronous clocks
  set_false_path -hold -from [get_clocks clk_core] -to [get_clocks mclk$channel]
  set_false_path -hold -from [get_clocks mclk$channel] -to [get_clocks clk_core]
}
