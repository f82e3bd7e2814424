# Four-state check after reset

include tools/tools.mk

XCHECK_SEEDS ?= 1 2 3
XCHECK_LIST ?= tests/top/xcheck.f
XCHECK_OUT ?= build/xcheck

# Run the bench from unknown state, the kit's models without their specify blocks
.PHONY: xcheck
xcheck:
	@mkdir -p $(XCHECK_OUT)
	@for seed in $(XCHECK_SEEDS); do \
	    echo "xcheck: seed $$seed"; \
	    $(SIMULATE) -f $(XCHECK_LIST) --top xcheck_tb --seed $$seed -nospecify > $(XCHECK_OUT)/seed$$seed.log 2>&1 \
	        || { tail -n 20 $(XCHECK_OUT)/seed$$seed.log; exit 1; }; \
	    tail -n 1 $(XCHECK_OUT)/seed$$seed.log; \
	done

XCHECK_RTL ?= rtl
XCHECK_FAULT ?= tests/cases/xcheck_lock_lost_no_reset.patch
XCHECK_FAULT_OUT ?= build/xcheck_fault

# Copy the RTL and break it with the fault's patch
# Every seed must then fail, and with the message of the patch's expect line, so that a crash or a
# patch that no longer applies is never taken for a catch.
.PHONY: xcheck-fault
xcheck-fault:
	rm -rf $(XCHECK_FAULT_OUT)
	mkdir -p $(XCHECK_FAULT_OUT)
	cp -r $(XCHECK_RTL) $(XCHECK_FAULT_OUT)/rtl
	patch -p1 -s -d $(XCHECK_FAULT_OUT) < $(XCHECK_FAULT)
	sed 's#^-y rtl$$#-y $(XCHECK_FAULT_OUT)/rtl#' $(XCHECK_LIST) > $(XCHECK_FAULT_OUT)/xcheck.f
	grep -qx -- '-y $(XCHECK_FAULT_OUT)/rtl' $(XCHECK_FAULT_OUT)/xcheck.f
	@expect=$$(sed -n 's/^# expect: //p' $(XCHECK_FAULT)); \
	test -n "$$expect" || { echo "xcheck-fault: no expect line in $(XCHECK_FAULT)"; exit 1; }; \
	for seed in $(XCHECK_SEEDS); do \
	    echo "xcheck-fault: seed $$seed on $(XCHECK_FAULT)"; \
	    log=$(XCHECK_FAULT_OUT)/seed$$seed.log; \
	    if $(SIMULATE) -f $(XCHECK_FAULT_OUT)/xcheck.f --top xcheck_tb --seed $$seed -nospecify > $$log 2>&1; then \
	        tail -n 20 $$log; echo "xcheck-fault: seed $$seed passed on the broken copy"; exit 1; \
	    fi; \
	    grep -q -e "$$expect" $$log || { tail -n 20 $$log; echo "xcheck-fault: seed $$seed failed without '$$expect'"; exit 1; }; \
	    grep -m 1 -e "$$expect" $$log; \
	    tail -n 1 $$log; \
	done; \
	echo "xcheck-fault: caught on every seed"
