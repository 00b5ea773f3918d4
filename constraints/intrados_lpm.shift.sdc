# ---------------------------------------------------------------------------
# intrados_lpm.shift.sdc
# Top-level constraints, scan shift
# ---------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# -- Clocks -----------------------------------------------------------------

# Every root multiplexer passes clk_scan, including those inside the channels
create_clock -name clk_scan -period 50.0 [get_ports clk_scan]

set_clock_uncertainty -setup 0.20 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# -- Mode -------------------------------------------------------------------

# Every reset is held inactive and every scan flop takes its scan input
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# The controllers hold mclk low while the chains shift. Inside each
# partition the root multiplexer then passes clk_scan, which the partition's
# timing view, written in functional mode, does not show.
set_case_analysis 0 [get_ports {mclk0 mclk1 mclk2 mclk3}]

# -- Environment ------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# -- Ports, clk_scan --------------------------------------------------------

set scan_arrival [at_mean_arrival clk_scan]
set data_inputs  [get_ports {clk_core clk_ring req_valid req_data[*] rsp_ready
                             mc*_cmd_ready mc*_rd_* ring_in_* scan_in[*]}]

set_input_delay  {*}$scan_arrival -max 15.0 $data_inputs
set_input_delay  {*}$scan_arrival -min 0.0  $data_inputs
set_output_delay {*}$scan_arrival -max 15.0 [all_outputs]
set_output_delay {*}$scan_arrival -min 0.0  [all_outputs]

# -- Asynchronous reset -----------------------------------------------------

# rst_n asserts at any time and only the reset synchronizers time its
# release, so its paths are bounded instead of held to a clock edge.
set_input_delay -clock clk_scan 0.0 [get_ports rst_n]
set_max_delay 5.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
