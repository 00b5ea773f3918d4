# ---------------------------------------------------------------------------
# antenna.mk
# Antenna check of each level's GDS, with the gates and metal inside macros
# ---------------------------------------------------------------------------

ANTENNA_WORK    ?= $(FLOW_BUILD)/antenna
ANTENNA_THREADS ?= 4
ANTENNA          = python3 scripts/antenna/antenna.py --threads $(ANTENNA_THREADS)
ANTENNA_PYTHON  ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)

.PHONY: lpm_channel-antenna intrados_lpm-antenna antenna-fails

# The top's GDS holds the four channels' GDS, so its run covers the nets
# across each partition's edge
lpm_channel-antenna intrados_lpm-antenna: %-antenna: $(FLOW_BUILD)/%/final.gds
	$(ANTENNA) --gds $< --top $* --work $(ANTENNA_WORK)/$*

# The check must fail on a gate with 300 um2 of Metal3 and no diode, and on
# the same gate with a diode that only Metal4 joins, which the kit's deck
# passes. It must pass the gate with a diode joined by Metal1, and let a
# ratio of 211 stand.
antenna-fails:
	rm -rf $(ANTENNA_WORK)/cases
	$(ANTENNA_PYTHON) scripts/antenna/test_layout.py $(ANTENNA_WORK)/cases
	for case in bad high; do \
	  status=0; $(ANTENNA) --gds $(ANTENNA_WORK)/cases/$$case.gds --top TOP --work $(ANTENNA_WORK)/cases/$$case \
	    > /dev/null || status=$$?; \
	  if [ $$status -ne 1 ]; then echo "antenna check gave status $$status on the $$case layout"; exit 1; fi; \
	  grep -q "^ANTENNA FAIL: 1 failing, 0 standing" $(ANTENNA_WORK)/cases/$$case/antenna.txt || exit 1; \
	  grep -q "cumulative ratio 301.0, over 200 from Metal3" $(ANTENNA_WORK)/cases/$$case/antenna.txt || exit 1; \
	done
	$(ANTENNA) --gds $(ANTENNA_WORK)/cases/good.gds --top TOP --work $(ANTENNA_WORK)/cases/good > /dev/null
	grep -q "^ANTENNA PASS: 0 failing, 0 standing" $(ANTENNA_WORK)/cases/good/antenna.txt
	$(ANTENNA) --gds $(ANTENNA_WORK)/cases/stand.gds --top TOP --work $(ANTENNA_WORK)/cases/stand > /dev/null
	grep -q "^ANTENNA PASS: 0 failing, 1 standing" $(ANTENNA_WORK)/cases/stand/antenna.txt
	tail -n 1 $(ANTENNA_WORK)/cases/*/antenna.txt
