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
