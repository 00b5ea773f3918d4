# ---------------------------------------------------------------------------
# intrados_lpm.toml
# Sign-off configuration of the top level
# ---------------------------------------------------------------------------

include = "signoff/intrados_lpm.limits.toml"
design  = "designs/intrados_lpm.json"

# Modes

[[mode]]
name = "func"
sdc  = ["constraints/intrados_lpm.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/intrados_lpm.shift.sdc"]

[files]
synth = "build/intrados_lpm/synth.v"
odb   = "build/intrados_lpm/final.odb"
gds   = "build/intrados_lpm/final.gds"

# Macros

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "lpm_channel"
lef  = "build/lpm_channel/lpm_channel.lef"
gds  = "build/lpm_channel/final.gds"
lib  = { slow = "build/lpm_channel/lpm_channel_slow.lib", typical = "build/lpm_channel/lpm_channel_typ.lib", fast = "build/lpm_channel/lpm_channel_fast.lib" }

# Netlist exceptions

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the flow swaps in scan flops and stitches the chains after synthesis"

# Crossings
#
# A channel is seen here through its timing view, so only its pins take
# part. Its inner crossings are listed in its own configuration.

[[crossing]]
scheme = "other"
from   = ["rst_n", "in_reset"]
to     = ["u_channel*.rst_n"]
reason = "channel reset, rst_n AND NOT the reset bit, which inside the channel reaches only its reset synchronizers (Intrados-LPM Specification, section 8.1)"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
reason = "asserts at once and is released by the reset synchronizer of each domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_node.request_toggle", "u_ring_node.acknowledge"]
reason = "toggle handshake between the ring node and the register file"

[[crossing]]
scheme = "synchroniser"
from   = ["ring_pending"]
reason = "level that opens the clk_core gate while a ring access waits"

[[crossing]]
scheme   = "qualified"
from     = ["u_ring_node.access_address", "u_ring_node.access_write", "u_ring_node.access_data"]
gated_by = ["u_ring_node.u_request_sync.q"]
reason   = "ring access held stable until its toggle has crossed"

[[crossing]]
scheme   = "qualified"
from     = ["u_ring_node.read_data"]
gated_by = ["u_ring_node.u_ack_sync.q"]
reason   = "read word held stable until the acknowledge has crossed back"

[[crossing]]
scheme = "static"
from   = ["u_channel*.mc_cmd_tag[7]"]
reason = "tied 0, because the channel has 128 threads (Intrados-LPM Specification, section 1)"

# Faults
#
# Four findings of the stop-protocol model (R27, R28, R30 and R31) are planted
# back into the RTL, and a stop taken without stop_ack besides. R29 has no
# entry, because in simulation the result FIFO's write pointer always crosses
# two mclk cycles ahead of stop_ack, so no run can reach it.

[[fault]]
patch = "tests/faults/withdrawn_stop.patch"
fails = "bench:run/test=model_cases"

[[fault]]
patch = "tests/faults/replay_in_flight.patch"
fails = "bench:run/test=model_cases"

[[fault]]
patch = "tests/faults/done_order.patch"
fails = "bench:run/test=write_order"

[[fault]]
patch = "tests/faults/slot_reuse.patch"
fails = "bench:run/test=model_cases"

[[fault]]
patch = "tests/faults/stop_without_ack.patch"
fails = "bench:run/test=model_cases"

# Stop request bits of channels 1 and 2 swapped in STATUS
[[fault]]
patch = "tests/faults/swapped_stop_request.patch"
fails = "bench:run/test=stop_storm"

# The four-state simulation must see an output register without its reset
[[fault]]
name    = "write_flag_reset"
patch   = "tests/faults/write_flag_reset.patch"
command = "scripts/four_state/run.sh"
says    = "FOUR-STATE FAIL"
