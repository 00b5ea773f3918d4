# ---------------------------------------------------------------------------
# eco_settings.tcl
# Channel settings of the ECO stage alone (flow/eco.tcl), kept apart from
# settings.tcl, which every stage's stamp holds
# ---------------------------------------------------------------------------

# SRAM inputs whose net still breaks the antenna rule after a round of
# diodes, or whose antenna estimate is above pin_antenna_limit, get this
# buffer beside the pin (flow/eco.tcl). The limit is the rule's 200 less a
# margin for what the estimate leaves out.
set antenna_input_buffer      sg13g2_buf_2
set pin_antenna_limit         160

# The ECO's hold repair asks 0.15 ns more on the scan inputs, which shift
# mode times against the mean clk_scan arrival (flow/eco.tcl)
set eco_port_hold_extra {
  mclk     {scan_in[0] scan_in[1] scan_in[2]} 0.15
  clk_core {scan_in[3]}                       0.15
}

# Register clock pins over this slew (ns) at either corner of the ECO get
# a twin of their leaf buffer. Sign-off holds 150 ps at the typical corner;
# u_mc_if.write_busy's clock pin read 152.9 ps there and 184 ps at the slow
# corner on the channel of run 18, and three pins read over 140 ps at slow.
set eco_clock_slew 0.145
