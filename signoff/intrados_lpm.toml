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
