# ---------------------------------------------------------------------------
# views.mk
# Hand-off views of both levels for chip integration
# ---------------------------------------------------------------------------

# Included after flow/flow.mk, whose stamp and FORCE it uses. VIEWS_SOURCE
# holds a folder for each level with its final database, netlist, SPEF and
# GDS. VIEWS_RUN_<level> names the run that made them. VIEWS_STAMPS_<level>
# names the folder of their stage stamps where it is not the level's own.
VIEWS_SOURCE  ?= $(FLOW_BUILD)
VIEWS_OUT     ?= $(FLOW_BUILD)/views
VIEWS_THREADS ?= 2
VIEWS_RUN_lpm_channel  ?= 24
VIEWS_RUN_intrados_lpm ?= 24

VIEWS_STA      = sta -no_init -no_splash -exit -threads $(VIEWS_THREADS)
VIEWS_OPENROAD = $(OPENROAD) -no_init -exit -threads $(VIEWS_THREADS)
VIEWS_SCRIPTS  = flow/views/session.tcl flow/views/liberty.tcl flow/gating_arcs.tcl flow/views/physical.tcl flow/load.tcl

VIEWS_CORNERS = slow typ fast
VIEWS_MODES   = func shift

# $(call view_files,LEVEL)
view_files = $(addprefix $(VIEWS_OUT)/$(1)/,$(1).gds $(1).lef $(1).v $(1).pg.v \
               $(foreach corner,$(VIEWS_CORNERS),$(1)_$(corner).spef) \
               $(foreach mode,$(VIEWS_MODES),$(1).$(mode).sdc $(foreach corner,$(VIEWS_CORNERS),$(1)_$(mode)_$(corner).lib)))

# -- Views of one level -------------------------------------------------------

# Copies of the final GDS, netlist and SPEF, the abstract and power-pin
# netlist from the database, and a timing view for each mode and corner,
# each written by a session of its own. A hard block's views come first.
# $(call level_views,LEVEL,INPUTS)
define level_views
$(call stamp,$(VIEWS_OUT)/$(1).sha,$(addprefix $(VIEWS_SOURCE)/$(1)/,final.odb final.v final.gds \
  $(foreach corner,$(VIEWS_CORNERS),final_$(corner).spef)) $(VIEWS_SCRIPTS) flow/$(1)/settings.tcl \
  $(foreach mode,$(VIEWS_MODES),constraints/$(1).$(mode).sdc constraints/boundary/$(1).$(mode).sdc) $(2))

$(call view_files,$(1)) &: $(VIEWS_OUT)/$(1).sha
	rm -rf $(VIEWS_OUT)/$(1)
	mkdir -p $(VIEWS_OUT)/$(1)/logs
	cp $(VIEWS_SOURCE)/$(1)/final.gds $(VIEWS_OUT)/$(1)/$(1).gds
	cp $(VIEWS_SOURCE)/$(1)/final.v $(VIEWS_OUT)/$(1)/$(1).v
	for corner in $(VIEWS_CORNERS); do \
	  cp $(VIEWS_SOURCE)/$(1)/final_$$$$corner.spef $(VIEWS_OUT)/$(1)/$(1)_$$$$corner.spef || exit 1; \
	done
	for mode in $(VIEWS_MODES); do \
	  cp constraints/boundary/$(1).$$$$mode.sdc $(VIEWS_OUT)/$(1)/$(1).$$$$mode.sdc || exit 1; \
	done
	FLOW_LEVEL=$(1) FLOW_BUILD=$(VIEWS_SOURCE) VIEW_CORNER=slow VIEWS_OUT=$(VIEWS_OUT) \
	  $(VIEWS_OPENROAD) -log $(VIEWS_OUT)/$(1)/logs/physical.log flow/views/physical.tcl > /dev/null
	grep -q "^PHYSICAL VIEWS $(1) PASS" $(VIEWS_OUT)/$(1)/logs/physical.log
	for mode in $(VIEWS_MODES); do \
	  for corner in $(VIEWS_CORNERS); do \
	    log=$(VIEWS_OUT)/$(1)/logs/liberty_$$$${mode}_$$$$corner.log; \
	    VIEWS_LEVEL=$(1) VIEWS_MODE=$$$$mode VIEWS_CORNER=$$$$corner VIEWS_OUT=$(VIEWS_OUT) \
	      $(VIEWS_STA) flow/views/liberty.tcl > $$$$log 2>&1; \
	    grep "^LIBERTY VIEW $(1) $$$$mode $$$$corner \(PASS\|FAIL\)" $$$$log || { tail -n 5 $$$$log; exit 1; }; \
	    grep -q "^LIBERTY VIEW $(1) $$$$mode $$$$corner PASS" $$$$log || exit 1; \
	  done; \
	done

.PHONY: $(1)-views
$(1)-views: $(call view_files,$(1))
	flow/views/manifest.sh --level $(1) --views $(VIEWS_OUT) --source $(VIEWS_SOURCE) --run $(VIEWS_RUN_$(1))$(if $(VIEWS_STAMPS_$(1)), --stamps $(VIEWS_STAMPS_$(1)))
endef

$(eval $(call level_views,lpm_channel,))
$(eval $(call level_views,intrados_lpm,$(filter %.lib,$(call view_files,lpm_channel))))

.PHONY: views
views: lpm_channel-views intrados_lpm-views

# -- Read-back check ------------------------------------------------------------

.PHONY: views-check
views-check: views
	flow/views/check.sh --views $(VIEWS_OUT) --out $(VIEWS_OUT)/check --threads $(VIEWS_THREADS)

# The check must reject a boundary SDC that names a port the channel does
# not have, one whose insertion is 0.5 ns off, one whose input budget is
# 0.3 ns short, one whose output budget is 0.02 ns long, and a timing view
# whose mclk pin is no clock.
VIEWS_FAILS = $(VIEWS_OUT)/check_fails
VIEWS_BAD   = --levels lpm_channel --modes func --corners slow --threads $(VIEWS_THREADS)

.PHONY: views-check-fails
views-check-fails: views
	rm -rf $(VIEWS_FAILS)
	mkdir -p $(VIEWS_FAILS)/views/lpm_channel
	sed 's/dsp_data\[\*\] stop_req}/dsp_data[*] stop_request}/' constraints/boundary/lpm_channel.func.sdc \
	  > $(VIEWS_FAILS)/unmatched.sdc
	sed 's/clk_core {slow 1\.[0-9]*/clk_core {slow 9.99/' constraints/boundary/lpm_channel.func.sdc \
	  > $(VIEWS_FAILS)/insertion.sdc
	sed 's/input  clk_core 1\.5 0\.0/input  clk_core 1.2 0.0/' constraints/boundary/lpm_channel.func.sdc \
	  > $(VIEWS_FAILS)/budget.sdc
	sed 's/output clk_core 1\.5 0\.0/output clk_core 1.52 0.0/' constraints/boundary/lpm_channel.func.sdc \
	  > $(VIEWS_FAILS)/small.sdc
	for bad in unmatched insertion budget small; do \
	  ! cmp -s $(VIEWS_FAILS)/$$bad.sdc constraints/boundary/lpm_channel.func.sdc || exit 1; \
	  if flow/views/check.sh --views $(VIEWS_OUT) --out $(VIEWS_FAILS)/$$bad $(VIEWS_BAD) \
	    --sdc lpm_channel.func=$(VIEWS_FAILS)/$$bad.sdc > $(VIEWS_FAILS)/$$bad.log; then \
	    echo "the views check passed the $$bad SDC"; exit 1; fi; \
	done
	grep -q "^FAIL  SDC .*stop_request.* not found" $(VIEWS_FAILS)/unmatched/lpm_channel_func_slow/check.log
	grep -q "^FAIL  clk_core insertion is .* the SDC states 9.99 ns" $(VIEWS_FAILS)/insertion/lpm_channel_func_slow/check.log
	grep -q "^FAIL  setup slack of .* ports differs .*(first: dsp_data\[0\] " $(VIEWS_FAILS)/budget/lpm_channel_func_slow/check.log
	grep -q "^FAIL  setup slack of .* ports differs .*(first: dsp_ready " $(VIEWS_FAILS)/small/lpm_channel_func_slow/check.log
	ln -s $(abspath $(VIEWS_OUT))/lpm_channel/* $(VIEWS_FAILS)/views/lpm_channel/
	rm $(VIEWS_FAILS)/views/lpm_channel/lpm_channel_func_slow.lib
	sed '/pin("mclk")/,/clock : true/ s/clock : true/clock : false/' $(VIEWS_OUT)/lpm_channel/lpm_channel_func_slow.lib \
	  > $(VIEWS_FAILS)/views/lpm_channel/lpm_channel_func_slow.lib
	if flow/views/check.sh --views $(VIEWS_FAILS)/views --out $(VIEWS_FAILS)/view $(VIEWS_BAD) \
	  > $(VIEWS_FAILS)/view.log; then \
	  echo "the views check passed a view whose mclk is no clock"; exit 1; fi
	grep -q "^FAIL  view: mclk is no clock pin" $(VIEWS_FAILS)/view/lpm_channel_func_slow/check.log
	tail -n 1 $(VIEWS_FAILS)/unmatched.log $(VIEWS_FAILS)/insertion.log $(VIEWS_FAILS)/budget.log \
	  $(VIEWS_FAILS)/small.log $(VIEWS_FAILS)/view.log
