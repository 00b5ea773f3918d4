# ---------------------------------------------------------------------------
# drain_order.mk
# Drain order unit testbench and its failing case
# ---------------------------------------------------------------------------

FLOW_BUILD       ?= build
DRAIN_ORDER       = tests/drain_order/drain_order.sh
DRAIN_ORDER_WORK  = $(FLOW_BUILD)/checks/drain_order

# retry_advances: the picker advances on a retry launch as well, so the
# directed case drains thread 2 before thread 1
DRAIN_ORDER_RETRY_FAIL = DRAIN ORDER FAIL: [0-9]+ of [0-9]+ cases, first: 128 threads, \
                         directed, threads 0 to 3, thread 0 parks again, drain 3 offered thread 2, expected 1

.PHONY: drain-order drain-order-fails
drain-order:
	$(DRAIN_ORDER) --rtl rtl --work $(DRAIN_ORDER_WORK)/rtl

drain-order-fails:
	rm -rf $(DRAIN_ORDER_WORK)/retry_advances
	mkdir -p $(DRAIN_ORDER_WORK)/retry_advances
	cp -r rtl $(DRAIN_ORDER_WORK)/retry_advances/
	patch -d $(DRAIN_ORDER_WORK)/retry_advances -p1 --no-backup-if-mismatch -s < tests/drain_order/retry_advances.patch
	if $(DRAIN_ORDER) --rtl $(DRAIN_ORDER_WORK)/retry_advances/rtl --work $(DRAIN_ORDER_WORK)/retry_advances/work \
	  > $(DRAIN_ORDER_WORK)/retry_advances.log; then \
	  echo "the bench passed a picker that advances on a retry launch"; exit 1; fi
	tail -n 1 $(DRAIN_ORDER_WORK)/retry_advances.log | grep -Eq "^$(DRAIN_ORDER_RETRY_FAIL)$$"
	tail -n 1 $(DRAIN_ORDER_WORK)/retry_advances.log
