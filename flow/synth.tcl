# ---------------------------------------------------------------------------
# synth.tcl
# Yosys synthesis with inferred clock gates
# ---------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# -- Generic synthesis ------------------------------------------------------

set adder_map [list -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
synth -flatten -top $::env(DESIGN_NAME) -run :fine {*}$adder_map
synth -top $::env(DESIGN_NAME) -run fine: {*}$adder_map

chformal -remove
delete t:\$print
opt -purge

# -- Clock gates ------------------------------------------------------------

# Groups of eight or more registers with one enable get a gate. SCE is tied
# low here and joined to scan_en by the scan stage, so that every gate is
# open while the chains shift.
#
# Registers whose wires a level names in SYNTH_UNGATED_REGISTERS keep their
# enable as a multiplexer. At the top a gate stands at the root of its clock
# tree, about 1.3 ns ahead of its registers, and an enable that arrives late
# (the channels' dsp_ready, -1.417 ns at the dispatch head's gate in run 12)
# misses it. In the channel a gate's registers stand after the others.
if {[env_var_exists_and_non_empty SYNTH_UNGATED_REGISTERS]} {
  foreach wire $::env(SYNTH_UNGATED_REGISTERS) {
    select -assert-any w:$wire %ci1:+\[Q\] w:$wire %d
    dffunmap -ce-only w:$wire %ci1:+\[Q\]
  }
}
clockgate -pos sg13g2_slgcp_1 GATE:CLK:GCLK -tie_lo SCE -min_net_size 8

# -- Register names ---------------------------------------------------------

splitnets
yosys rename -wire t:*DFF*

# -- Mapping ----------------------------------------------------------------

techmap -map $::env(LATCH_MAP_FILE)
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero
abc {*}$abc_args

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# -- Hardened blocks -------------------------------------------------------

# The channel's instances carry its THREADS default as a parameter, which
# the OpenROAD netlist reader rejects. The value is the block's own.
if {[env_var_exists_and_non_empty SYNTH_BLACKBOXES]} {
  foreach block $::env(SYNTH_BLACKBOXES) {
    setparam -unset THREADS t:$block
  }
}

# -- Reports and netlist ----------------------------------------------------

tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
