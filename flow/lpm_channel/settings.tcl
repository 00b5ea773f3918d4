# ---------------------------------------------------------------------------
# settings.tcl
# Channel partition flow settings by stage
# ---------------------------------------------------------------------------

# -- Views ------------------------------------------------------------------

set sram_macros {RM_IHPSG13_2P_256x32_c2_bm_bist}
set hard_blocks {}

# -- Floorplan --------------------------------------------------------------

set die_area       {0 0 830 1345}
set core_area      {4.8 3.78 825.12 1341.06}
set row_height     3.78
set macro_halo     10.0
set port_strip     60.48
set return_channel 80.0

set pin_layer_horizontal Metal3
set pin_layer_vertical   Metal4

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

# -- Placement and routing --------------------------------------------------

set min_routing_layer Metal2
set max_routing_layer Metal5
set place_density     0.58

# Metal2 carries about 73 % of its capacity at 0.30. At the 0.65 that
# speeds detailed routing elsewhere, its demand would exceed its capacity.
set layer_adjustment {
  Metal2 0.30
  Metal3 0.30
  Metal4 0.15
  Metal5 0.15
}
