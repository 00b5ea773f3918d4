# ---------------------------------------------------------------------------
# eco_settings.tcl
# Top settings of the ECO stage alone (flow/eco.tcl)
# ---------------------------------------------------------------------------

# Setup repair aims beyond zero by what the new route of the resized nets
# takes back. On the top laid out with the clock tree's sg13g2_buf_8 leaves,
# rounds that the repair left at -0.064, +0.001 and +0.015 ns read -0.123,
# -0.066 and -0.028 ns once routed again.
set eco_setup_margin 0.08

# Macro and partition inputs whose antenna estimate is above pin_antenna_limit
# get this buffer beside the pin (flow/eco.tcl). The limit is the rule's 200
# less a margin for what the estimate leaves out.
set antenna_input_buffer      sg13g2_buf_2
set pin_antenna_limit         160
