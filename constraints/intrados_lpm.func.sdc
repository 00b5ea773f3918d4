# ---------------------------------------------------------------------------
# intrados_lpm.func.sdc
# Top-level constraints, functional mode
# ---------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# -- Clocks -----------------------------------------------------------------

create_clock -name clk_core -period 7.143 [get_ports clk_core]
create_clock -name clk_ring -period 40.0  [get_ports clk_ring]

foreach channel {0 1 2 3} {
  create_clock -name mclk$channel -period 7.143 [get_ports mclk$channel]
}

set_clock_uncertainty -setup 0.20 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# mclk0 to mclk3 have no tree at this level: each passes its port buffer to
# its partition's mclk pin and nothing else, so its latency is known from
# placement on. Propagated, each carries its partition's own latency from
# the partition's timing view, which the controller budgets, counted from the
# mclk pin, take into account. Held ideal, the placed top read every
# controller input 1.74 ns short, the partition's mclk latency (run 10).
set_propagated_clock [get_clocks {mclk0 mclk1 mclk2 mclk3}]

# -- Mode -------------------------------------------------------------------

# The root multiplexers pass the functional clocks and every scan flop takes
# its D input
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# The test pin holds clk_scan low outside scan
set_case_analysis 0 [get_ports clk_scan]

# Each channel ties the top bit of its command tag low, and its timing view
# has no arc for that output
set_case_analysis 0 [get_pins {u_channel*/mc_cmd_tag[7]}]

# -- Environment ------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# -- Host interface, clk_core -----------------------------------------------

set core_arrival [at_mean_arrival clk_core]
set host_inputs  [get_ports {req_valid req_data[*] rsp_ready}]
set host_outputs [get_ports {req_ready rsp_valid rsp_data[*]}]

set_input_delay  {*}$core_arrival -max 3.6 $host_inputs
set_input_delay  {*}$core_arrival -min 0.0 $host_inputs
set_output_delay {*}$core_arrival -max 3.6 $host_outputs
set_output_delay {*}$core_arrival -min 0.0 $host_outputs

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

set ring_arrival [at_mean_arrival clk_ring]
set ring_inputs  [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]

set_input_delay  {*}$ring_arrival -max 16.0 $ring_inputs
set_input_delay  {*}$ring_arrival -min 0.0  $ring_inputs
set_output_delay {*}$ring_arrival -max 16.0 $ring_outputs
set_output_delay {*}$ring_arrival -min 0.0  $ring_outputs

# -- Scan chain ends --------------------------------------------------------

# Chains 0 to 2 shift on clk_core and chain 3 on clk_ring. Channel N owns
# chains 4N+4 to 4N+6 on its mclk and chain 4N+7 on its clk_core side.
set chain_clock {0 clk_core 1 clk_core 2 clk_core 3 clk_ring}
foreach channel {0 1 2 3} {
  set first [expr {4 * $channel + 4}]
  lappend chain_clock $first mclk$channel [expr {$first + 1}] mclk$channel
  lappend chain_clock [expr {$first + 2}] mclk$channel [expr {$first + 3}] clk_core
}

foreach {chain clock} $chain_clock {
  set limit [expr {0.1 * [get_property [get_clocks $clock] period] + 0.01}]
  set arrival [at_mean_arrival $clock]

  set_input_delay  {*}$arrival -max $limit [get_ports "scan_in\[$chain\]"]
  set_input_delay  {*}$arrival -min 0.0    [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$arrival -max $limit [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$arrival -min 0.0    [get_ports "scan_out\[$chain\]"]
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

# stop_req and the channel resets cross from clk_core to each channel's
# mclk through two-stage synchronizers inside the channel
foreach channel {0 1 2 3} {
  set_max_delay 5.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks mclk$channel]

  # Hold has no meaning between asynchronous clocks
  set_false_path -hold -from [get_clocks clk_core] -to [get_clocks mclk$channel]

  # Every channel output that the top samples leaves from a clk_core
  # register, so with the channels read by their timing views no path runs
  # from mclkN to clk_core. Flat timing reads the channels' netlists and
  # sets flat_channels: the channels' own crossings from mclk to clk_core
  # (the FIFO pointers, the read word and the stop acknowledge) then take
  # the same bound, with no hold check.
  if {[info exists ::flat_channels]} {
    set_max_delay 5.0 -ignore_clock_latency -from [get_clocks mclk$channel] -to [get_clocks clk_core]
    set_false_path -hold -from [get_clocks mclk$channel] -to [get_clocks clk_core]
  }
}
