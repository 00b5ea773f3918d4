# ---------------------------------------------------------------------------
# lpm_channel.mk
# Synthesis settings for the channel partition
# ---------------------------------------------------------------------------

export DESIGN_NAME        = lpm_channel
export PLATFORM           = ihp-sg13g2
export VERILOG_FILES      = $(FLOW_RTL)
export SDC_FILE           = $(PROJECT_ROOT)/constraints/lpm_channel.func.sdc

export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT       = $(PROJECT_ROOT)/flow/synth.tcl
export ABC_AREA           = 1

# The controller command registers take no inferred clock gate
# (flow/synth.tcl): behind their gates they stood 0.6 ns after the mean
# mclk arrival, against the port skew limit of 0.5 ns (run 12)
export SYNTH_UNGATED_REGISTERS = mc_cmd_wdata mc_cmd_addr mc_cmd_tag

SRAM_VIEWS                = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export ADDITIONAL_LEFS    = $(SRAM_VIEWS)/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
export ADDITIONAL_TYP_LIBS = $(SRAM_VIEWS)/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib
export ADDITIONAL_LIBS    = $(ADDITIONAL_TYP_LIBS)

# Streaming
export ADDITIONAL_GDS     = $(SRAM_VIEWS)/gds/RM_IHPSG13_2P_256x32_c2_bm_bist.gds
