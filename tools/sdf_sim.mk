# Back-annotated simulation of the codec block

include tools/tools.mk

SDF_SIM_VIEWS ?= build/handoff/fmx_fec
SDF_SIM_OUT ?= build/sdf_sim
SDF_SIM_BAD := $(SDF_SIM_OUT)/bad

# One simulation thread a run. Every timing-check violation goes to the run's table
# rather than the log, and the log's count of SDF entries that found no place in the
# netlist is read with the pattern below
export SDF_SIMULATE := $(SIMULATE_ONE) -tchk_report {checks}
export SDF_UNAPPLIED := ([0-9]+) entries were not applied

# Every corner, then broken copies of the slow corner's SDF and SPEF, each of which must
# fail for its own reason
.PHONY: sdf-sim
sdf-sim:
	python3 tests/gatesim/sdf_sim.py $(SDF_SIM_VIEWS) --out $(SDF_SIM_OUT)
	python3 tests/cases/make_sdf_bad.py slow-driver --sdf $(SDF_SIM_OUT)/slow/fmx_fec_slow.sdf \
	    --pin dec_out_valid --output $(SDF_SIM_BAD)/output_driver.sdf
	python3 tests/gatesim/sdf_sim.py $(SDF_SIM_VIEWS) --out $(SDF_SIM_BAD)/output_driver --corner slow \
	    --run workload --sdf $(SDF_SIM_BAD)/output_driver.sdf --expect-fail bench
	python3 tests/cases/make_sdf_bad.py slow-driver --sdf $(SDF_SIM_OUT)/slow/fmx_fec_slow.sdf \
	    --pin dec_out_valid --delay 5.0 --output $(SDF_SIM_BAD)/output_late.sdf
	python3 tests/gatesim/sdf_sim.py $(SDF_SIM_VIEWS) --out $(SDF_SIM_BAD)/output_late --corner slow \
	    --run framing --sdf $(SDF_SIM_BAD)/output_late.sdf --expect-fail output-delay
	python3 tests/cases/make_sdf_bad.py setup-limit --sdf $(SDF_SIM_OUT)/slow/fmx_fec_slow.sdf \
	    --pin 'u_rsenc.parity[18]$$_DFFE_PN0P_/D' --output $(SDF_SIM_BAD)/parity_setup.sdf
	python3 tests/gatesim/sdf_sim.py $(SDF_SIM_VIEWS) --out $(SDF_SIM_BAD)/parity_setup --corner slow \
	    --run encoder --sdf $(SDF_SIM_BAD)/parity_setup.sdf --expect-fail timing
	python3 tests/cases/make_sdf_bad.py missing-instance --sdf $(SDF_SIM_OUT)/slow/fmx_fec_slow.sdf \
	    --pin dec_out_valid --output $(SDF_SIM_BAD)/missing_instance.sdf
	python3 tests/gatesim/sdf_sim.py $(SDF_SIM_VIEWS) --out $(SDF_SIM_BAD)/missing_instance --corner slow \
	    --run framing --sdf $(SDF_SIM_BAD)/missing_instance.sdf --expect-fail annotation
	python3 tests/cases/make_sdf_bad.py spef-net --views $(SDF_SIM_VIEWS) --output $(SDF_SIM_BAD)/views
	python3 tests/gatesim/sdf_sim.py $(SDF_SIM_BAD)/views --out $(SDF_SIM_BAD)/spef_net --corner slow \
	    --run framing --expect-fail sta

# Back-annotated simulation of the chip

SDF_CHIP_VIEWS ?= build/handoff
SDF_CHIP_OUT ?= build/sdf_chip
SDF_CHIP_BAD := $(SDF_CHIP_OUT)/bad

# The transmit and receive runs at each corner, then two broken copies of the fast corner's
# transmit SDF, which the transmit run must fail: the driver of fiber_data[3] delayed to 25 ns,
# and one encoder flop's D and SCD given the same 8 ns setup limit, so that only the wrapper's
# watch can tell their rows apart. Last, the slow corner's transmit SDF without the pads' pulse
# limits, where the forwarded clocks never leave the chip
PARITY_FLOP := u_core.u_fec/u_rsenc.parity[18]$$_DFFE_PN0P_

.PHONY: sdf-sim-chip
sdf-sim-chip:
	python3 tests/gatesim/sdf_sim_chip.py $(SDF_CHIP_VIEWS) --out $(SDF_CHIP_OUT)
	python3 tests/cases/make_sdf_bad.py slow-driver --sdf $(SDF_CHIP_OUT)/fast/fmx_chip_tx_fast.sdf \
	    --pin 'fiber_data[3]' --output $(SDF_CHIP_BAD)/fiber_data_driver.sdf
	python3 tests/gatesim/sdf_sim_chip.py $(SDF_CHIP_VIEWS) --out $(SDF_CHIP_BAD)/fiber_data_driver --corner fast \
	    --run transmit --sdf $(SDF_CHIP_BAD)/fiber_data_driver.sdf --expect-fail bench
	python3 tests/cases/make_sdf_bad.py setup-limit --sdf $(SDF_CHIP_OUT)/fast/fmx_chip_tx_fast.sdf \
	    --pin '$(PARITY_FLOP)/D' --output $(SDF_CHIP_BAD)/shared_limit_data.sdf
	python3 tests/cases/make_sdf_bad.py setup-limit --sdf $(SDF_CHIP_BAD)/shared_limit_data.sdf \
	    --pin '$(PARITY_FLOP)/SCD' --output $(SDF_CHIP_BAD)/shared_limit.sdf
	python3 tests/gatesim/sdf_sim_chip.py $(SDF_CHIP_VIEWS) --out $(SDF_CHIP_BAD)/shared_limit --corner fast \
	    --run transmit --sdf $(SDF_CHIP_BAD)/shared_limit.sdf --expect-fail timing
	python3 tests/cases/make_sdf_bad.py no-pulse-limits --sdf $(SDF_CHIP_OUT)/slow/fmx_chip_tx_slow.sdf \
	    --output $(SDF_CHIP_BAD)/no_pulse_limits.sdf
	python3 tests/gatesim/sdf_sim_chip.py $(SDF_CHIP_VIEWS) --out $(SDF_CHIP_BAD)/no_pulse_limits --corner slow \
	    --run transmit --sdf $(SDF_CHIP_BAD)/no_pulse_limits.sdf --expect-fail bench
