# ---------------------------------------------------------------------------
# settings.tcl
# Top-level flow settings by stage
# ---------------------------------------------------------------------------

# -- Views ------------------------------------------------------------------

set sram_macros {RM_IHPSG13_1P_256x64_c2_bm_bist}
set hard_blocks {lpm_channel}

# Thread numbers stay below 128, so the channel ties its command tag's top
# bit low
set partition_constants {u_channel*/mc_cmd_tag[7] 0}

# Clocks that cross into the partitions from clk_core, timed flat only
set partition_clocks     {mclk0 mclk1 mclk2 mclk3}
set partition_core_clock clk_core

# -- Floorplan --------------------------------------------------------------

# The band above the channels holds the top's cells at 54 % and its two
# SRAMs, each between a pair of the channels' pin fields. At 235 um with
# the SRAMs over the pin fields of u_channel1 and u_channel2 the global
# route overflowed by 23,000 (run 3); 296 um routed.
set die_area        {0 0 3426.24 1617.84}
set core_area       {4.8 3.78 3421.44 1614.06}
set row_height      3.78
set macro_halo      10.0
set channel_halo    2.0
set south_strip     25.2
# With u_channel0 at 7.2 um, 2.4 um from the core's edge, the grid check
# found every VSS rail of the band unconnected; from 10.08 um it passes
set channel_x0      10.08
set channel_pitch   859.68
set channel_orients {R0 MY R0 MY}
set host_window     480.0

set pin_layer_horizontal Metal3
set pin_layer_vertical   Metal4

# Nets that case analysis holds in func mode, buffered by hand
set test_nets         {test_mode clk_scan}
set test_root_cell    sg13g2_buf_16
set test_channel_cell sg13g2_buf_8

# Ports with a hold delay for shift mode
set ring_delay_ports {ring_in_valid ring_in_data[*] ring_out_valid ring_out_data[*]}
set ring_delay_cell  sg13g2_dlygate4sd3_1

# -- Scan -------------------------------------------------------------------

# Chain index, clock pin that the chain's registers trace back to
set scan_chains {
  0 clk_core
  1 clk_core
  2 clk_core
  3 clk_ring
}

# -- Power grid -------------------------------------------------------------

set rail_width       0.44
set metal5_width     1.8
set metal5_pitch     40.32
set metal5_offset    10.08
set topmetal1_width  2.2
set topmetal1_pitch  50.4
set topmetal1_offset 12.6
set topmetal2_width  2.2
set topmetal2_pitch  75.6
set topmetal2_offset 13.6

# -- Clock trees -------------------------------------------------------------

set cts_buffers          {sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2}
set cts_cluster_size     8
set cts_cluster_diameter 60
set cts_buffer_distance  200
set hold_margin          0.03

# Setup repair aims 0.1 ns beyond zero, as in the channel
set setup_margin         0.1

# Repair built fanout trees of size-1 buffers, 0.4 ns a stage at 50 fF, on
# the write path to the channels' dsp_data registers (-0.68 ns at global
# route, run 13 trial)
set repair_dont_use      {sg13g2_buf_1}

# Inputs whose hold delay goes behind the port buffer as one chain, and
# the delay cell with its delay at the fast corner
set port_hold_inputs      {}
set port_hold_cell        sg13g2_dlygate4sd3_1
set port_hold_step        0.35

# SRAM read clocks taken ahead of the tree's balancing delay
set early_clock_pins     {}

# Ports held to the shift-mode mean arrival of both clocks, by the clock
# whose mean they count from in func. The margin covers the channels'
# registers, which flat timing counts into the mean and this level's views
# do not: ring_out_valid missed output hold there by 0.162 ns (run 11).
set shift_hold_clocks    {clk_core clk_ring}
set shift_hold_ports {
  clk_core {req_ready rsp_valid rsp_data[*] req_valid req_data[*] rsp_ready scan_in[0] scan_in[1] scan_in[2]}
  clk_ring {ring_out_valid ring_out_data[*] ring_in_valid ring_in_data[*] scan_in[3] scan_out[3]}
}
set shift_hold_cell      sg13g2_dlygate4sd3_1
set shift_hold_step      {slow 0.65 fast 0.35}
set shift_hold_margin    0.25

# clk_core gets column trees of inverters at most 430 um apart over eight
# columns, and every leaf is brought to within 0.25 ns of the latest by
# delay cells, taken at their nominal slow-corner delays
set cts_column_clock     clk_core
set cts_columns          8
set cts_column_cell      sg13g2_inv_16
set cts_column_spacing   430
set cts_balance_window   0.25
set cts_balance_cells    {sg13g2_dlygate4sd3_1 0.65 sg13g2_buf_2 0.15}

# Each clock gate's enable is driven from beside the gate, by its driver
# where that loads nothing else and by this buffer otherwise, wherever its
# driver lies beyond the length (um)
set cts_enable_buffer    sg13g2_buf_4
set cts_enable_length    60

# -- Placement and routing --------------------------------------------------

# Spare gates, 0.5 % of the placed cells, in groups with a tie cell each,
# and four scan registers in each group
set spare_group     {sg13g2_inv_2 sg13g2_nand2_2 sg13g2_nor2_2 sg13g2_a21oi_1 sg13g2_mux2_1}
set spare_fraction  0.005
set spare_register  sg13g2_sdfrbpq_1
set spare_registers 4

# SRAM outputs whose furthest load lies beyond this many microns get a
# buffer at the pin, as in the channel. u_tbm_table's A_DOUT[12] drove a
# strong buffer 204 um away and broke its pin's 64 fF limit (66.84 fF,
# sign-off of run 17).
set sram_output_buffer        sg13g2_buf_4
set sram_output_buffer_length 120

# Buffers that stand beside the partition pin that they drive. Global
# placement put test_mode's buffer for u_channel3 1,007 um from the pin,
# whose slew reached 0.83 ns against the view's 0.25 ns (sign-off of run
# 17); repair passes a net that case analysis holds.
set pin_buffers {test_mode_channel*}

# The south strip holds the controller ports' buffers only (see
# flow/place.tcl)
set place_port_strip $south_strip

set min_routing_layer Metal2
set max_routing_layer TopMetal1
set place_density     0.60

# The band's long east-west nets need the tracks more than pin access
# does. At 0.30 on Metal2 and Metal3 the band below the SRAMs filled after
# repair and the router sent nets down the gaps between channels; at 0.10
# no net ran more than three times its pins' box after repair (run 9).
# Metal5 keeps all of its tracks: on the channel views of run 13 the first
# route overflowed by one track on Metal5 beside the TBM table, and the
# router asked for the 5 % there to be taken back (GRT-0704).
set layer_adjustment {
  Metal2    0.10
  Metal3    0.10
  Metal4    0.05
  Metal5    0.00
  TopMetal1 0.05
}
