# ---------------------------------------------------------------------------
# intrados_lpm_eco1.toml
# Sign-off configuration of the top after ECO 1
# ---------------------------------------------------------------------------

include = "signoff/intrados_lpm_eco1.limits.toml"
design  = "designs/intrados_lpm_eco1.json"

# Modes

[[mode]]
name = "func"
sdc  = ["constraints/intrados_lpm.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/intrados_lpm.shift.sdc"]

# The patched RTL's own synthesis, so that equivalence proves the ECO'd
# netlist against the new function

[files]
synth = "build/intrados_lpm_eco1/intrados_lpm/synth.v"
odb   = "build/intrados_lpm_eco1/intrados_lpm/final.odb"
gds   = "build/intrados_lpm_eco1/intrados_lpm/final.gds"

# Macros (the channel is release 1.1's)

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

# Layout held from release 1.1
#
# The ECO adds four registers on runs of fill cells (Intrados-LPM ECO 1
# Plan, section 2) and routes 63 nets again on Metal1 to Metal5 and Via1 to
# Via4, so the base layers change where the registers stand. Every other
# cell keeps its master and place, and the layers above Metal5 are held.

[frozen]
start  = "build/intrados_lpm/final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
except = [
  "u_ring_node.read_data[21]$_SDFF_PP0_", "u_ring_node.read_data[22]$_SDFF_PP0_",
  "u_ring_node.read_data[23]$_SDFF_PP0_", "u_ring_node.read_data[26]$_SDFF_PP0_",
]
reason = "STATUS[23:20] needs four read-data registers and the spare groups hold none: they are new sinks of the read-data clock gate's leaves, on runs of fill cells"

[[goal]]
figure = "cells_added"
max    = 4

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

# 37 nets that the change connects, 26 released nets that the route rounds
# let go, and the output net of bit 21's released NAND, removed

[[goal]]
figure = "nets_rerouted"
max    = 64

# Faults
#
# Two channels' stop request bits swapped in a copy of the patch must fail
# the patched bench

[[fault]]
patch = "tests/faults/eco1_swapped_stop_request.patch"
build = "make eco1-src"
fails = "bench"
