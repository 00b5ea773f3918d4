# ---------------------------------------------------------------------------
# intrados_lpm.mk
# Synthesis settings for the top level
# ---------------------------------------------------------------------------

export DESIGN_NAME        = intrados_lpm
export PLATFORM           = ihp-sg13g2
export VERILOG_FILES      = $(FLOW_RTL)
export SDC_FILE           = $(PROJECT_ROOT)/constraints/intrados_lpm.func.sdc

export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT       = $(PROJECT_ROOT)/flow/synth.tcl
export SYNTH_BLACKBOXES   = lpm_channel
export ABC_AREA           = 1

# Registers loaded through the channel choice take no inferred clock gate
# (flow/synth.tcl)
export SYNTH_UNGATED_REGISTERS = u_dispatch.head dsp_data

SRAM_VIEWS                = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export ADDITIONAL_LEFS    = $(SRAM_VIEWS)/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
# The context SRAM's view is read only so that the partition's RTL, which
# stays a black box here, elaborates.
export ADDITIONAL_TYP_LIBS = $(SRAM_VIEWS)/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib \
                             $(SRAM_VIEWS)/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib
export ADDITIONAL_LIBS    = $(ADDITIONAL_TYP_LIBS)

# Streaming, with the hardened channel's views
ifneq ($(CHANNEL_BUILD),)
export ADDITIONAL_LEFS   += $(CHANNEL_BUILD)/lpm_channel.lef
export ADDITIONAL_GDS     = $(SRAM_VIEWS)/gds/RM_IHPSG13_1P_256x64_c2_bm_bist.gds $(CHANNEL_BUILD)/final.gds
endif
