# ---------------------------------------------------------------------------
# park_drain.mk
# Parked result drain testbench and its failing cases
# ---------------------------------------------------------------------------

PARK_DRAIN         = tests/park_drain/park_drain.sh
PARK_DRAIN_WORK   ?= $(FLOW_BUILD)/checks/park_drain

# Bounds of this load, in cycles with rsp_ready high. The host's 8-bit tags
# leave at most 256 lookups outstanding, and each walks five levels, so the
# backlog is answered within a few hundred such cycles. The bounds leave a
# wide margin and still show a result that starves. No run is long enough
# to show one against the specification's bound for any load (136,000
# cycles).
PARK_DRAIN_BOUNDS  = --answer-bound 4000 --write-bound 4000

.PHONY: park-drain park-drain-fails
park-drain:
	$(PARK_DRAIN) --rtl rtl --work $(PARK_DRAIN_WORK)/rtl $(PARK_DRAIN_BOUNDS)

# -- Failing cases ----------------------------------------------------------

# drain_last: reads are issued while a parked result waits, so parked results
# drain only in mclk cycles without a read return, a new result can pass
# them, and several drains are in flight. Every run ends with lookups
# unanswered and the write not done.
PARK_DRAIN_LAST_FAIL  = PARK DRAIN FAIL: 4 of 4 runs, first: equal clocks, \
                        [0-9]+ lookups unanswered past the bound, write not done

# drain_retry: several drains are in flight, and a drained result that finds
# res_fifo full parks again behind the round-robin picker. Only the periodic
# run fails, because its trickle of space passes the same results over on
# every sweep until rsp_ready stays high.
PARK_DRAIN_RETRY_FAIL = PARK DRAIN FAIL: 1 of 4 runs, first: periodic rsp_ready, \
                        [0-9]+ lookups answered past the bound, write done after [0-9]+ cycles

# The bench on a patched copy must give exactly the expected last line
define park_drain_case
	rm -rf $(PARK_DRAIN_WORK)/$(1)
	mkdir -p $(PARK_DRAIN_WORK)/$(1)
	cp -r rtl $(PARK_DRAIN_WORK)/$(1)/
	patch -d $(PARK_DRAIN_WORK)/$(1) -p1 --no-backup-if-mismatch -s < tests/park_drain/$(1).patch
	if $(PARK_DRAIN) --rtl $(PARK_DRAIN_WORK)/$(1)/rtl --work $(PARK_DRAIN_WORK)/$(1)/work \
	  $(PARK_DRAIN_BOUNDS) > $(PARK_DRAIN_WORK)/$(1).log; then \
	  echo "the bench passed the failing case $(1)"; exit 1; fi
	tail -n 1 $(PARK_DRAIN_WORK)/$(1).log | grep -Eq "^$(2)$$"
	tail -n 1 $(PARK_DRAIN_WORK)/$(1).log
endef

park-drain-fails:
	$(call park_drain_case,drain_last,$(PARK_DRAIN_LAST_FAIL))
	$(call park_drain_case,drain_retry,$(PARK_DRAIN_RETRY_FAIL))
