# Scan shift simulation

include tools/tools.mk

SCAN_SEED ?= 1

# Run a netlist bench in four states, the PDK's models without their specify blocks
.PHONY: scan-sim
scan-sim:
	$(SIMULATE) -f $(SCAN_FILES) --top $(SCAN_TOP) --seed $(SCAN_SEED) --threads $(THREADS) \
	    --timescale 1ns/1ps -nospecify > $(SCAN_LOG) 2>&1
