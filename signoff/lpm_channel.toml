# ---------------------------------------------------------------------------
# lpm_channel.toml
# Sign-off configuration of the channel partition
# ---------------------------------------------------------------------------

include = "signoff/lpm_channel.limits.toml"
design  = "designs/lpm_channel.json"

# Both shift clocks come from the top's clk_scan
related_clocks = [["clk_scan", "clk_scan_core"]]

[files]
synth = "build/lpm_channel/synth.v"
odb   = "build/lpm_channel/final.odb"
gds   = "build/lpm_channel/final.gds"

# Macros

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# Modes

[[mode]]
name = "func"
sdc  = ["constraints/lpm_channel.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/lpm_channel.shift.sdc"]

# In shift the clk_core pin carries clk_scan through the top's clk_core
# tree, named clk_scan_core in the shift SDC, with clk_scan's period and
# uncertainty.
[[timing.clock]]
name = ["clk_scan_core"]
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.2]

# Port budgets, from the top's floorplan
#
# The top's dispatch and rsp_merge registers sit in the top band above each
# partition, within about 0.5 mm of wire of its north pins. Clock-to-output
# (0.45 ns), two buf_4 stages (0.4 ns), the wire (0.2 ns) and 0.3 ns of skew
# between the two levels' clk_core arrivals give 1.35 ns, taken as 1.5 ns
# each way. Each controller net passes one buf_4 in the 25 um south strip
# (0.2 ns at the slow corner) and mclkN one more on its way to the mclk pin,
# so the partition gets 2.9 + 0.2 = 3.1 ns on inputs and 2.5 + 0.2 + 0.2 =
# 2.9 ns on outputs, both counted from its mclk pin.

[[timing.port]]
name      = ["dsp_*", "res_*", "stop_req", "stop_ack"]
modes     = ["func"]
input_ns  = [0.0, 1.5]
output_ns = [0.0, 1.5]

[[timing.port]]
name      = ["mc_cmd_*", "mc_rd_*"]
modes     = ["func"]
input_ns  = [0.0, 3.1]
output_ns = [0.0, 2.9]
against   = "pin"

[[timing.port]]
name       = ["scan_*"]            # chain ends, not read in functional mode
modes      = ["func"]
input_pct  = [0.0, 10.0]
output_pct = [0.0, 10.0]

[[timing.port]]
name       = ["*"]                 # every port while the chains shift
modes      = ["shift"]
input_pct  = [0.0, 30.0]
output_pct = [0.0, 30.0]

[[timing.port]]
name    = ["*"]
driver  = "sg13g2_buf_4"
load_ff = 10

# The bench runs at the top, so the top's SRAM needs its entry here too
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# Netlist exceptions

[[allow]]
what   = "constant_output"
names  = ["mc_cmd_tag[7]"]
reason = "thread numbers stay below 128, so the top bit of the command tag is always 0"

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the flow swaps in scan flops and stitches the chains after synthesis"

# Crossings

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
reason = "asserts at once and is released by the reset synchronizer of each domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_dsp_fifo.g_rd_pointer_sync[*].u_sync.d", "u_dsp_fifo.g_wr_pointer_sync[*].u_sync.d",
          "u_res_fifo.g_rd_pointer_sync[*].u_sync.d", "u_res_fifo.g_wr_pointer_sync[*].u_sync.d"]
reason = "Gray pointer bits, one of which changes per push or pop"

[[crossing]]
scheme = "synchroniser"
from   = ["dsp_write_pending"]
reason = "level that opens the mclk gate while dsp_fifo holds an entry"

[[crossing]]
scheme = "synchroniser"
from   = ["u_chan_ctrl.stop_seen"]
reason = "stop_req level, passed on once dsp_fifo is empty"

[[crossing]]
scheme = "synchroniser"
from   = ["u_chan_ctrl.mclk_up"]
reason = "level that rises once the mclk side has left reset"

[[crossing]]
scheme   = "qualified"
from     = ["u_dsp_fifo.storage"]
gated_by = ["u_dsp_fifo.g_wr_pointer_sync[*].u_sync.q"]
reason   = "FIFO words, read only after the write pointer has crossed"

[[crossing]]
scheme   = "qualified"
from     = ["u_res_fifo.storage"]
gated_by = ["u_res_fifo.g_wr_pointer_sync[*].u_sync.q"]
reason   = "FIFO words, read only after the write pointer has crossed"

[[crossing]]
scheme = "synchroniser"
from   = ["u_chan_ctrl.stop_done"]
reason = "stop acknowledge level from the ungated mclk branch, passed to clk_core before it leaves the channel"
