# ---------------------------------------------------------------------------
# settings.tcl
# Channel partition flow settings by stage
# ---------------------------------------------------------------------------

# -- Views ------------------------------------------------------------------

set sram_macros {RM_IHPSG13_2P_256x32_c2_bm_bist}
set hard_blocks {}
set partition_constants {}

# -- Floorplan --------------------------------------------------------------

set die_area       {0 0 830 1345}
set core_area      {4.8 3.78 825.12 1341.06}
set row_height     3.78
set macro_halo     10.0
set west_corridor  40.0
set port_strip     90.72

set pin_layer_horizontal Metal3
set pin_layer_vertical   Metal4
set pin_spacing          2.0
set top_pin_spacing      1.44
set top_pin_field        280.0

# Registers of the command queue, whose logic the port strip holds
set queue_registers_named {u_mc_if.skid_* u_mc_if.head_* mc_cmd_addr* mc_cmd_tag* mc_cmd_valid* mc_cmd_write*}

# -- Scan -------------------------------------------------------------------

# Chain index, clock pin that the chain's registers trace back to
set scan_chains {
  0 mclk
  1 mclk
  2 mclk
  3 clk_core
}

# -- Power grid -------------------------------------------------------------

set rail_width       0.44
set metal5_width     1.8
set metal5_pitch     40.32
set metal5_offset    10.08
set topmetal1_width  2.2
set topmetal1_pitch  50.4
set topmetal1_offset 12.6

# -- Clock trees -------------------------------------------------------------

set cts_buffers          {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4}
set cts_cluster_size     8
set cts_cluster_diameter 60
set cts_buffer_distance  200
set hold_margin          0.03

# The channel's last setup miss (-0.099 ns, run 12) passed every stage at
# zero margin and fell short once routed, so repair aims 0.1 ns beyond zero
set setup_margin         0.1

# Inputs whose hold delay goes behind the port buffer as one chain, and
# the delay cell with its delay at the fast corner
set port_hold_inputs      {mc_cmd_ready}
set port_hold_cell        sg13g2_dlygate4sd3_1
set port_hold_step        0.35

# SRAM read clocks taken ahead of the tree's balancing delay
set early_clock_pins     {u_ctx_*.u_macro/B_CLK}

# The tree builder balanced the ungated mclk branch against the gated tree
# with 27 size-16 buffers in the port strip's east end, and the strip
# overflowed. With its insertion delay off it leaves registers behind the
# inferred gates up to 0.8 ns after the others (run 12), so the controller
# command registers take no gate (flow/lpm_channel.mk). The tree builder
# runs with its insertion delay off, and the registers that hang straight on
# a root's net are off it while it runs. Delay cells then bring their trees
# to within 0.25 ns of the rest of their clock, taken at their nominal
# slow-corner delays. clk_scan reaches the mclk multiplexer through a run of
# buffers (cts_root_feeds).
set cts_no_insertion_delay     1
set cts_detach_direct_clocks   {clk_core mclk}
set cts_balance_clocks         {mclk clk_core}
set cts_balance_window         0.25
set cts_balance_cells          {sg13g2_dlygate4sd3_1 0.65 sg13g2_buf_2 0.15}
set cts_root_feeds             1

# In shift, clk_scan reached the mclk side 1.0 ns after mclk does in func,
# and the mean arrival over all registers followed it: the clk_core port
# registers stood 1.785 ns before it, against 1.5 ns (sign-off of run 14).
# The run of clk_scan buffers starts at the port and spaces them 600 um
# apart, where six at 250 um took 0.93 ns (see flow/cts.tcl).
set cts_root_feed_spacing      600

# The inferred mclk gates are hoisted up the tree until their registers
# arrive within 0.1 ns of the mean of the others (see flow/cts.tcl): the
# mclk registers behind them arrived 1.4 ns after the rest in the layout
# of run 13, against the specification's 0.6 ns. In a trial at the
# clock-tree stage of run 17 the spread of the mclk registers fell from
# 1.06 to 0.30 ns, and setup and hold kept their slack.
# cts_hoist_buffer_delay allows for the buffer and wire that feed a
# hoisted gate. Gates that shared a tree of buffers from one net arrived
# up to 0.73 ns late in a second trial.
set cts_hoist_gates            {mclk}
set cts_hoist_window           0.10
set cts_hoist_buffer_delay     0.20
# A hoisted gate whose furthest load lies beyond this many microns drives
# it through a strong buffer beside the gate (see flow/cts.tcl)
set cts_hoist_drive_length     60

# u_ctx_next's read port clock is taken 0.5 ns ahead (see flow/cts.tcl):
# its read data missed setup by 0.187 ns with the gates hoisted (run 17),
# and its read enable had 1.06 ns to spare
set cts_clock_lead             {u_ctx_next.u_macro/B_CLK 0.5}

# Shift-mode hold of the ports, measured after the tree at each corner. In
# release 1.2 the shift SDC counted every port from the mean over both
# sides, which the mclk side's deeper tree and 1.3 mm clk_scan feed set, and
# 166 delay cells and buffers on the outputs to the top made up the hold
# (1.60 ns of res_valid's func path). The SDC now times the clk_core pin as
# a clock of its own, each side's ports count from their own side's mean,
# and a port gets cells only where it still misses.
set shift_hold_clocks    {clk_core mclk}
set shift_hold_ports {
  clk_core {dsp_ready res_valid res_data[*] stop_ack scan_out[3] dsp_valid dsp_data[*] res_ready stop_req scan_in[3]}
  mclk     {scan_in[0] scan_in[1] scan_in[2] scan_out[0] scan_out[1] scan_out[2]}
}
set shift_hold_cell      sg13g2_dlygate4sd3_1
set shift_hold_step      {slow 0.65 fast 0.35}
set shift_hold_fine      {sg13g2_buf_2 {slow 0.12 fast 0.04}}
set shift_hold_margin    0.0
set shift_hold_measured  1
set shift_hold_insert    1

# -- Views for the top --------------------------------------------------------

# The stage whose database the top's views of the channel are written from
set abstract_source final

# -- Placement and routing --------------------------------------------------

# Registers within three cells of logic of the top's pins, and the cells
# on the way, stand within 40 um of them. The input FIFO's 736 storage
# registers stay in their bank about 200 um from the pin field, and the
# result FIFO's read register, which synthesis names res_data after the
# port it drives, stays beside its read multiplexer. A synchronizer's
# stages move together.
set port_register_ports   {dsp_* res_* stop_req stop_ack}
set port_register_depth   3
set port_register_reach   40
set port_register_exclude {u_dsp_fifo.storage* res_data*}

# Spare gates, 0.5 % of the placed cells, in groups with a tie cell each,
# and four scan registers in each group
set spare_group     {sg13g2_inv_2 sg13g2_nand2_2 sg13g2_nor2_2 sg13g2_a21oi_1 sg13g2_mux2_1}
set spare_fraction  0.005
set spare_register  sg13g2_sdfrbpq_1
set spare_registers 4

# SRAM outputs whose furthest load lies beyond this many microns get a
# buffer at the pin
set sram_output_buffer        sg13g2_buf_4
set sram_output_buffer_length 120

set min_routing_layer Metal2
set max_routing_layer Metal5
set place_density     0.58

# Metal2 carries about 73 % of its capacity at 0.30. At the 0.65 that
# speeds detailed routing elsewhere, its demand would exceed its capacity.
# The corridor beside u_ctx_next is the only way north, on Metal2 and Metal4
# alone, and needs nearly all their tracks. Metal4 reaches no cell pin. At
# 0.15 on Metal2 a column of the strip below the read data pins overflowed
# by one or two tracks once the read inputs took 16 more hold cells.
set layer_adjustment {
  Metal2 0.10
  Metal3 0.30
  Metal4 0.05
  Metal5 0.15
}
