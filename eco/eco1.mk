# ---------------------------------------------------------------------------
# eco1.mk
# ECO 1 on the released top: sources, stage, GDS, sign-off
# ---------------------------------------------------------------------------

# The patched sources, the patched synthesis and the ECO'd top stand under
# ECO1. ECO1/lpm_channel links to the released channel, so that the checks
# of both levels read ECO1 as they read build.
ECO1     = $(FLOW_BUILD)/intrados_lpm_eco1
ECO1_TOP = $(ECO1)/intrados_lpm
ECO1_SRC = $(ECO1)/src
ECO1_OPENROAD = QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit -threads $(FLOW_THREADS_intrados_lpm)

ECO1_SOURCES  = $(sort $(wildcard rtl/*/*.sv) $(wildcard tb/*.sv))
ECO1_RTL      = $(addprefix $(ECO1_SRC)/,$(TOP_RTL))

.PHONY: eco1-src eco1-synth eco1 eco1-gds eco1-signoff eco1-bench

# -- Patched sources ----------------------------------------------------------

$(eval $(call stamp,$(ECO1)/src.sha,$(ECO1_SOURCES) eco/eco1.patch))

$(ECO1_SRC)/.applied: $(ECO1)/src.sha
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp -r rtl tb $(ECO1_SRC)/
	patch -d $(ECO1_SRC) -p1 --no-backup-if-mismatch -s < eco/eco1.patch
	touch $@

eco1-src: $(ECO1_SRC)/.applied
	ln -sfn ../lpm_channel $(ECO1)/lpm_channel

# -- Patched synthesis ----------------------------------------------------------

# On the patched RTL's content alone, so that a change of the bench leaves
# the synthesis and the layout as they are
$(ECO1_RTL): $(ECO1_SRC)/.applied ;

$(eval $(call stamp,$(ECO1)/synth.sha,$(ECO1_RTL) flow/intrados_lpm.mk flow/synth.tcl constraints/intrados_lpm.func.sdc))

$(ECO1_TOP)/synth.v: $(ECO1)/synth.sha
	rm -rf $(ECO1)/orfs $@
	mkdir -p $(ECO1_TOP)
	$(ORFS_MAKE) DESIGN_CONFIG=$(abspath flow/intrados_lpm.mk) WORK_HOME=$(abspath $(ECO1)/orfs) \
	  FLOW_RTL="$(abspath $(ECO1_RTL))" do-yosys-canonicalize do-yosys
	cp $(ECO1)/orfs/reports/ihp-sg13g2/intrados_lpm/base/synth_stat.txt $(ECO1_TOP)/synth_stat.txt
	cp $(ECO1)/orfs/results/ihp-sg13g2/intrados_lpm/base/1_2_yosys.v $@

eco1-synth: $(ECO1_TOP)/synth.v

# -- ECO stage ------------------------------------------------------------------

# The released top's final database, its synthesis, spares and chains, and
# the patched synthesis
$(eval $(call stamp,$(ECO1)/eco.sha,$(TOP)/final.odb $(TOP)/synth.v $(TOP)/spares.txt $(TOP)/scan_chains.txt \
  $(ECO1_TOP)/synth.v eco/eco1.tcl eco/eco1_route.tcl eco/eco1_splice.py eco/eco1_check.tcl eco/eco1_final.tcl flow/load.tcl flow/intrados_lpm/settings.tcl constraints/intrados_lpm.func.sdc \
  $(CHANNEL_VIEWS)))

$(ECO1_TOP)/final.odb: $(ECO1)/eco.sha
	rm -f $@ $(ECO1_TOP)/eco_drc_round*.rpt $(ECO1_TOP)/eco_check_round*.rpt
	mkdir -p $(ECO1_TOP)
	: > $(ECO1_TOP)/eco_released_nets.txt
	FLOW_LEVEL=intrados_lpm FLOW_BUILD=$(FLOW_BUILD) ECO_OUT=$(ECO1_TOP) ECO_SYNTH=$(ECO1_TOP)/synth.v \
	  $(ECO1_OPENROAD) -log $(ECO1_TOP)/eco.log eco/eco1.tcl
	for round in 1 2 3 4 5 6 7 8 9 10 11 12; do \
	  FLOW_LEVEL=intrados_lpm FLOW_BUILD=$(FLOW_BUILD) ECO_OUT=$(ECO1_TOP) \
	    $(ECO1_OPENROAD) -log $(ECO1_TOP)/eco_route_round$$round.log eco/eco1_route.tcl; \
	  status=$$?; [ $$status -eq 3 ] && continue; [ $$status -eq 0 ] || break; \
	  python3 -B eco/eco1_splice.py --patched $(ECO1_TOP)/eco_unrouted.def --routed $(ECO1_TOP)/eco_routed.def \
	    --nets $(ECO1_TOP)/eco_changed_nets.txt $(ECO1_TOP)/eco_released_nets.txt \
	    --out $(ECO1_TOP)/eco_spliced.def || { status=1; break; }; \
	  FLOW_LEVEL=intrados_lpm FLOW_BUILD=$(FLOW_BUILD) ECO_OUT=$(ECO1_TOP) \
	    $(ECO1_OPENROAD) -log $(ECO1_TOP)/eco_check_round$$round.log eco/eco1_check.tcl; \
	  status=$$?; [ $$status -eq 3 ] || break; \
	done; [ $$status -eq 0 ]
	FLOW_LEVEL=intrados_lpm FLOW_BUILD=$(FLOW_BUILD) ECO_OUT=$(ECO1_TOP) \
	  $(ECO1_OPENROAD) -log $(ECO1_TOP)/eco_final.log eco/eco1_final.tcl

eco1: $(ECO1_TOP)/final.gds eco1-src

# -- GDS --------------------------------------------------------------------------

$(eval $(call stamp,$(ECO1)/gds.sha,$(ECO1_TOP)/final.odb flow/intrados_lpm.mk))

$(ECO1_TOP)/final.gds: $(ECO1)/gds.sha $(CHANNEL)/final.gds
	rm -f $@
	mkdir -p $(ECO1)/orfs/results/ihp-sg13g2/intrados_lpm/base
	cp $(ECO1_TOP)/final.def $(ECO1)/orfs/results/ihp-sg13g2/intrados_lpm/base/6_final.def
	$(ORFS_MAKE) DESIGN_CONFIG=$(abspath flow/intrados_lpm.mk) WORK_HOME=$(abspath $(ECO1)/orfs) \
	  FLOW_RTL="$(abspath $(ECO1_RTL))" CHANNEL_BUILD=$(abspath $(CHANNEL)) do-gds
	cp $(ECO1)/orfs/results/ihp-sg13g2/intrados_lpm/base/6_final.gds $@

eco1-gds: $(ECO1_TOP)/final.gds

# -- Bench and sign-off ----------------------------------------------------------

# The patched bench, as CI runs it beside the released ones
eco1-bench: eco1-src
	$(SIGNOFF) run signoff/intrados_lpm_eco1.toml --only design,bench --out $(FLOW_BUILD)/signoff/bench_eco1

eco1-signoff: eco1
	$(SIGNOFF) run signoff/intrados_lpm_eco1.toml -j $(SIGNOFF_JOBS)

# Picture of the change around the ring node
.PHONY: eco1-picture
eco1-picture:
	FLOW_LEVEL=intrados_lpm FLOW_BUILD=$(ECO1) ECO_OUT=$(ECO1_TOP) $(ECO1_OPENROAD) \
	  -log $(ECO1_TOP)/eco1_picture.log eco/eco1_picture.tcl
