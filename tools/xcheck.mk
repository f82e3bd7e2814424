# Four-state check after reset

include tools/tools.mk

XCHECK_SEEDS ?= 1 2 3

# Run the bench from unknown state, the kit's models without their specify blocks
.PHONY: xcheck
xcheck:
	@mkdir -p build/xcheck
	@for seed in $(XCHECK_SEEDS); do \
	    echo "xcheck: seed $$seed"; \
	    $(SIMULATE) -f tests/top/xcheck.f --top xcheck_tb --seed $$seed -nospecify > build/xcheck/seed$$seed.log 2>&1 \
	        || { tail -n 20 build/xcheck/seed$$seed.log; exit 1; }; \
	    tail -n 1 build/xcheck/seed$$seed.log; \
	done
