# Issoudun-FMX build

LEVEL ?= fmx_fec

# AREA_TRIAL=1 builds the chip's area trial as far as placement in a folder of its own
# (make area-trial)
BUILD := build/$(LEVEL)$(if $(AREA_TRIAL),_area_trial)

include flow/config.mk
include flow/$(LEVEL)/config.mk
include tools/tools.mk

SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.PHONY: synth floorplan globalplace place cts grt route final timing views picture picture-routed picture-final equiv early ring-trial ring-drc ci clean FORCE

# RTL files of the level, from its design description where there is one
DESIGN_JSON := designs/$(LEVEL).json
RTL_FILES := $(shell test -f $(DESIGN_JSON) && python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
ifeq ($(RTL_FILES),)
RTL_FILES := $(sort $(wildcard rtl/*.sv))
endif

# The area trial may read a patched copy of the RTL (make area-trial)
RTL_DIR := rtl
ifneq ($(AREA_TRIAL_RTL),)
RTL_DIR := $(AREA_TRIAL_RTL)
RTL_FILES := $(patsubst rtl/%,$(RTL_DIR)/%,$(RTL_FILES))
endif

# Modes: the first is the one that layout optimises
MODES_fmx_fec := func shift
MODES_fmx_chip := tx rx shift capture
FORWARD_MODES_fmx_chip := tx rx
MODES := $(MODES_$(LEVEL))
# Modes whose hold the tree stage repairs after the first, which it ends with again
HOLD_MODES_fmx_chip := rx shift capture tx
HOLD_MODES := $(HOLD_MODES_$(LEVEL))
SDC_FILES := $(wildcard constraints/$(LEVEL)*.sdc)
FLOW_SDC := constraints/$(LEVEL)_$(firstword $(MODES)).sdc

# Equivalence settings
EQUIV_CLOCK_fmx_fec := clk
SCAN_ENABLE_PORT_fmx_fec := scan_en
SCAN_OUTPUT_PORT_fmx_fec := scan_out

# Hardened blocks that the level reads as macros
BLOCKS_fmx_chip := fmx_fec
BLOCKS := $(BLOCKS_$(LEVEL))
BLOCK_VIEWS := $(foreach block,$(BLOCKS),build/$(block)/views/$(block).lef build/$(block)/views/$(block)_slow.lib)

# Layouts that the chip adds to the kit's: the codec block, bond pads and seal ring.
# Fill keeps off the block, which has its own, and inside the seal ring
LEVEL_GDS_fmx_chip := $(foreach block,$(BLOCKS),build/$(block)/final.gds) build/kit/bondpad_70x70.gds
LEVEL_GDS := $(LEVEL_GDS_$(LEVEL))
SEAL_RING_fmx_chip := build/kit/sealring.gds
SEAL_RING := $(SEAL_RING_$(LEVEL))
FILL_KEEP_OUT_fmx_chip := $(BLOCKS)
FILL_KEEP_OUT := $(FILL_KEEP_OUT_$(LEVEL))
FILL_KEEP_IN_fmx_chip :=
FILL_KEEP_IN := $(FILL_KEEP_IN_$(LEVEL))

export PDK_ROOT STDCELL_LIB_DIR THREADS LEVEL BUILD MODES FLOW_SDC DONT_USE PLACE_DENSITY PNR_HOOK
export MIN_ROUTING_LAYER MAX_ROUTING_LAYER CORE_UTILIZATION CORE_ASPECT CORE_MARGIN MACRO_HALO
export DIE_SIDE BAND CHANNEL SCAN_ENABLE SCAN_CHAINS BUFFER_PORTS
export LAYOUT_DONT_USE CTS_CLUSTER_SIZE CTS_BUFFERS CTS_MAX_SKEW SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN
export ROUTING_ADJUSTMENTS ROUTE_SETUP_LIMIT ANTENNA_DIODE ANTENNA_MARGIN FILL_CELLS RCX_RULES
export PAD_LIST := $(BUILD)/pads.csv
export EXTRA_LEFS := $(if $(filter fmx_chip,$(LEVEL)),build/kit/bondpad_70x70.lef) $(filter %.lef,$(BLOCK_VIEWS))
export EXTRA_LIBS := $(filter %.lib,$(BLOCK_VIEWS))

# Write the checksums of a stage's inputs and settings, and replace the file only
# when they change, so that a stage reruns on new content and never on a new date
define checksum
	@mkdir -p $(@D)
	@{ sha256sum $(1); printf '%s\n' '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "make: $(@F) changed"; fi
endef

# Fail a layout stage whose log shows a constraint that matches nothing
define constraints_matched
	@if grep -E '$(UNMATCHED_CONSTRAINT)' $(1); then echo "make: a constraint in $(FLOW_SDC) matches nothing"; exit 1; fi
endef

synth: $(BUILD)/synth.v
floorplan: $(BUILD)/floorplan.def
globalplace: $(BUILD)/globalplace.def
place: $(BUILD)/place.def

# Kit views made at run time
build/kit/bondpad_70x70.lef: flow/pads.py
	@mkdir -p $(@D)
	python3 flow/pads.py lef $@

build/kit/bondpad_70x70.gds: flow/bondpad.py
	@mkdir -p $(@D)
	$(KLAYOUT) -r flow/bondpad.py -rd size=70 -rd output=$@

build/kit/sealring.gds:
	@mkdir -p $(@D)
	$(KLAYOUT) -r $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts/sealring.py \
	    -rd width=$(RING_DIE_SIDE) -rd height=$(RING_DIE_SIDE) -rd output=$(abspath $@)

KLAYOUT = KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout PDK=ihp-sg13g2 klayout -n sg13g2 -zz

# Synthesis, after the views of any hardened block that the level holds
$(BUILD)/synth.sum: $(BLOCK_VIEWS) FORCE
	$(call checksum,$(RTL_FILES) $(SDC_FILES) tools/synth.tcl $(BLOCK_VIEWS),$(SYNTH_LIBS) $(DONT_USE) $(BLOCKS)$(if $(SYNTH_ARGS), $(SYNTH_ARGS)))

$(BUILD)/synth.v: $(BUILD)/synth.sum
	@mkdir -p $(BUILD)/reports
	SYNTH_TOP=$(LEVEL) SYNTH_ARGS="$(SYNTH_ARGS)" SYNTH_RTL_DIR=$(RTL_DIR) SYNTH_FILES="$(RTL_FILES)" SYNTH_SDC=$(FLOW_SDC) \
	SYNTH_LIBS="$(SYNTH_LIBS) $(EXTRA_LIBS)" SYNTH_LEFS="$(SYNTH_LEFS) $(filter %.lef,$(BLOCK_VIEWS))" \
	SYNTH_BLACKBOXES="$(BLOCKS)" SYNTH_STAGES=$(BUILD)/stages SYNTH_REPORTS=$(BUILD)/reports \
	SYNTH_OUT=$@ $(SYNTHESIZE) 2>&1 | tee $(BUILD)/synth.log

# Floorplan, pad ring, scan flops and power grid
FLOORPLAN_SCRIPTS := flow/common.tcl flow/read_constraints.tcl flow/floorplan.tcl flow/tracks.tcl flow/$(LEVEL)/floorplan.tcl \
                     flow/scan_swap.tcl flow/$(LEVEL)/pdn.tcl flow/check_floorplan.tcl flow/floorplan.py \
                     $(if $(filter fmx_chip,$(LEVEL)),flow/pads.py flow/padring.tcl)

$(BUILD)/floorplan.sum: $(BUILD)/synth.v $(EXTRA_LEFS) FORCE
	$(call checksum,$(BUILD)/synth.v $(FLOORPLAN_SCRIPTS) $(SDC_FILES) $(EXTRA_LEFS),$(CORE_UTILIZATION) $(CORE_ASPECT) $(CORE_MARGIN) $(MACRO_HALO) $(DIE_SIDE) $(BAND) $(CHANNEL) $(SCAN_ENABLE) \
	    $(OUTLINE) $(CORE_MAX_UTILIZATION) $(SPARE_MIX) $(SPARE_PITCH) $(SPARE_CHANNEL) $(SPARE_SRAM) $(SPARE_UNITS) $(SPARE_LOGIC))

$(BUILD)/floorplan.def: $(BUILD)/floorplan.sum
	python3 flow/floorplan.py $(LEVEL) $(BUILD)
	$(PNR) -log $(BUILD)/floorplan.log flow/floorplan.tcl
	$(call constraints_matched,$(BUILD)/floorplan.log)

# Global placement and scan stitching, after each forwarded mode has named the launch
# flops of its forwarded outputs, which the stage fixes in front of their pads
LAUNCH_FLOPS := $(foreach mode,$(FORWARD_MODES_$(LEVEL)),$(BUILD)/reports/launch_flops_$(mode).txt)

$(BUILD)/globalplace.sum: $(BUILD)/floorplan.def FORCE
	$(call checksum,$(BUILD)/floorplan.def flow/common.tcl flow/read_constraints.tcl flow/rc.tcl flow/globalplace.tcl \
	    flow/fix_launch_flops.tcl $(wildcard flow/$(LEVEL)/launch_flops.tcl) $(wildcard flow/$(LEVEL)/usb_pairs.tcl) \
	    flow/spares.tcl flow/scan_stitch.tcl flow/$(LEVEL)/scan.tcl $(SDC_FILES),$(PLACE_DENSITY) $(SCAN_CHAINS) $(SPARE_MIX) $(SPARE_ROWS))

$(BUILD)/globalplace.def: $(BUILD)/globalplace.sum
	for mode in $(FORWARD_MODES_$(LEVEL)); do \
	    MODE=$$mode $(PNR) -log $(BUILD)/launch_flops_$$mode.log flow/$(LEVEL)/launch_flops.tcl; \
	done
	LAUNCH_FLOPS="$(LAUNCH_FLOPS)" $(PNR) -log $(BUILD)/globalplace.log flow/globalplace.tcl
	$(call constraints_matched,$(BUILD)/globalplace.log)

# Legal placement and placed timing
$(BUILD)/place.sum: $(BUILD)/globalplace.def FORCE
	$(call checksum,$(BUILD)/globalplace.def flow/common.tcl flow/read_constraints.tcl flow/place.tcl flow/share_ties.tcl flow/rc.tcl \
	    $(SDC_FILES) $(if $(AREA_TRIAL),flow/scan_enable_tree.tcl),$(DONT_USE) $(BUFFER_PORTS))

$(BUILD)/place.def: $(BUILD)/place.sum
	AREA_TRIAL=$(AREA_TRIAL) $(PNR) -log $(BUILD)/place.log flow/place.tcl
	$(call constraints_matched,$(BUILD)/place.log)

# Clock tree, and repair of setup and hold at the slow and fast corners
cts: $(BUILD)/cts.def

CTS_SCRIPTS := flow/common.tcl flow/read_constraints.tcl flow/rc.tcl flow/cts.tcl $(wildcard flow/$(LEVEL)/cts.tcl) \
               $(if $(HOLD_MODES),flow/repair_mode.tcl flow/write_def.tcl) $(if $(FORWARD_MODES_$(LEVEL)),flow/$(LEVEL)/delay_chains.tcl)

$(BUILD)/cts.sum: $(BUILD)/place.def FORCE
	$(call checksum,$(BUILD)/place.def $(CTS_SCRIPTS) $(PNR_HOOK) $(SDC_FILES),$(LAYOUT_DONT_USE) $(CTS_CLUSTER_SIZE) \
	    $(CTS_BUFFERS) $(CTS_MAX_SKEW) $(REPAIR_CORNERS) $(SETUP_SLACK_MARGIN) $(HOLD_SLACK_MARGIN))

# The tree and the main mode's repair, the delay chains of the forwarded outputs,
# sized at the fast corner and checked at the slow one, then hold in the other modes
# and the main one again
$(BUILD)/cts.def: $(BUILD)/cts.sum
	CORNERS="$(REPAIR_CORNERS)" $(PNR) -log $(BUILD)/cts.log flow/cts.tcl
	$(call constraints_matched,$(BUILD)/cts.log)
	for mode in $(FORWARD_MODES_$(LEVEL)); do \
	    MODE=$$mode CORNER=fast $(PNR) -log $(BUILD)/cts_chains_$$mode.log flow/$(LEVEL)/delay_chains.tcl; \
	    MODE=$$mode CORNER=slow $(PNR) -log $(BUILD)/cts_chains_$${mode}_check.log flow/$(LEVEL)/delay_chains.tcl; \
	done
	for mode in $(HOLD_MODES); do \
	    REPAIR_DB=$(BUILD)/cts.odb MODE=$$mode CORNERS="$(REPAIR_CORNERS)" \
	        $(PNR) -log $(BUILD)/cts_repair_$$mode.log flow/repair_mode.tcl; \
	done
	$(if $(HOLD_MODES),WRITE_DB=$(BUILD)/cts.odb $(PNR) -log $(BUILD)/cts_def.log flow/write_def.tcl)

# Global routing, with antenna and timing repair on its wires
grt: $(BUILD)/grt.def

$(BUILD)/grt.sum: $(BUILD)/cts.def FORCE
	$(call checksum,$(BUILD)/cts.def flow/common.tcl flow/read_constraints.tcl flow/rc.tcl flow/grt.tcl flow/revision_taps.tcl \
	    $(wildcard flow/$(LEVEL)/route.tcl) $(PNR_HOOK) $(SDC_FILES),$(LAYOUT_DONT_USE) $(ROUTING_ADJUSTMENTS) $(ROUTE_SETUP_LIMIT) \
	    $(ANTENNA_DIODE) $(ANTENNA_MARGIN) $(REPAIR_CORNERS) $(SETUP_SLACK_MARGIN) $(HOLD_SLACK_MARGIN))

$(BUILD)/grt.def: $(BUILD)/grt.sum
	CORNERS="$(REPAIR_CORNERS)" $(PNR) -log $(BUILD)/grt.log flow/grt.tcl
	$(call constraints_matched,$(BUILD)/grt.log)

# Detailed routing, and the delay chains lengthened on the extracted wires
route: $(BUILD)/route.def

$(BUILD)/route.sum: $(BUILD)/grt.def FORCE
	$(call checksum,$(BUILD)/grt.def flow/common.tcl flow/read_constraints.tcl flow/rc.tcl flow/route.tcl flow/revision_taps.tcl \
	    $(if $(FORWARD_MODES_$(LEVEL)),flow/$(LEVEL)/route_chains.tcl flow/extract.tcl) $(PNR_HOOK) $(SDC_FILES),$(LAYOUT_DONT_USE) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(RCX_RULES) \
	    $(REPAIR_CORNERS) $(SETUP_SLACK_MARGIN) $(HOLD_SLACK_MARGIN))

$(BUILD)/route.def: $(BUILD)/route.sum
	CORNERS="$(REPAIR_CORNERS)" $(PNR) -log $(BUILD)/route.log flow/route.tcl
	$(call constraints_matched,$(BUILD)/route.log)
	for mode in $(FORWARD_MODES_$(LEVEL)); do \
	    MODE=$$mode CORNER=fast $(PNR) -log $(BUILD)/route_chains_$$mode.log flow/$(LEVEL)/route_chains.tcl; \
	done

# ECO on the routed layout: every mode judged at every corner as sign-off times it,
# one session each, and repaired where it misses, then judged again, for a few rounds
.PHONY: eco
eco: $(BUILD)/eco.def

ECO_CORNERS := slow typ fast
ECO_ROUNDS := 3
ECO_SCRIPTS := flow/common.tcl flow/rc.tcl flow/extract.tcl flow/eco.tcl flow/eco_judge.tcl flow/eco_repair.tcl flow/write_def.tcl

$(BUILD)/eco.sum: $(BUILD)/route.def FORCE
	$(call checksum,$(BUILD)/route.def $(ECO_SCRIPTS) $(PNR_HOOK) $(SDC_FILES),$(MODES) $(ECO_CORNERS) $(ECO_ROUNDS) \
	    $(LAYOUT_DONT_USE) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(RCX_RULES) $(ANTENNA_DIODE) $(SETUP_SLACK_MARGIN) $(HOLD_SLACK_MARGIN))

$(BUILD)/eco.def: $(BUILD)/eco.sum
	PNR="$(PNR)" ECO_CORNERS="$(ECO_CORNERS)" ECO_ROUNDS=$(ECO_ROUNDS) $(PNR) -log $(BUILD)/eco.log flow/eco.tcl

# Fill cells and the final database, then the layout with the cells' own and metal fill
final: $(BUILD)/final.gds

$(BUILD)/final.sum: $(BUILD)/eco.def $(LEVEL_GDS) $(SEAL_RING) FORCE
	$(call checksum,$(BUILD)/eco.def flow/common.tcl flow/final.tcl flow/merge_gds.py flow/fill.py $(PNR_HOOK) \
	    $(LAYOUT_LEFS) $(LAYOUT_GDS) $(LEVEL_GDS),$(FILL_CELLS) $(FILL_KEEP_OUT) $(FILL_KEEP_IN))

$(BUILD)/final.def: $(BUILD)/final.sum $(LEVEL_GDS) $(SEAL_RING)
	$(PNR) -log $(BUILD)/final.log flow/final.tcl
	$(KLAYOUT) -r flow/merge_gds.py -rd design=$@ -rd output=$(BUILD)/final_cells.gds \
	    -rd lefs="$(LAYOUT_LEFS) $(EXTRA_LEFS)" -rd gds="$(LAYOUT_GDS) $(LEVEL_GDS)" \
	    $(if $(SEAL_RING),-rd seal=$(SEAL_RING)) 2>&1 | tee $(BUILD)/final_gds.log
	$(KLAYOUT) -r flow/fill.py -rd input=$(BUILD)/final_cells.gds -rd output=$(BUILD)/final.gds \
	    -rd macro_names="$(SRAMS) $(FILL_KEEP_OUT)" $(if $(FILL_KEEP_IN),-rd keep_in="$(FILL_KEEP_IN)") \
	    2>&1 | tee -a $(BUILD)/final_gds.log

$(BUILD)/final.gds: $(BUILD)/final.def ;

# Revision trial: every revision bit swapped on a copy of the final layout by an edit
# of its jumper, with the DEFs compared net by net, the copy's GDS written with the
# final metal fill kept, and its masks compared with the final GDS, where only Metal1
# and Via1 may differ. A copy whose swaps also move each tap's via, and with it a
# Metal2 shape, must fail that comparison first
.PHONY: revision-trial
TRIAL := $(BUILD)/revision_trial
TRIAL_SWAP = python3 flow/revision_trial.py --def $(BUILD)/final.def --taps $(BUILD)/reports/revision_taps.txt
TRIAL_CELLS = $(KLAYOUT) -r flow/merge_gds.py -rd design=$(TRIAL)/$(1).def -rd output=$(TRIAL)/$(1)_cells.gds \
    -rd lefs="$(LAYOUT_LEFS) $(EXTRA_LEFS)" -rd gds="$(LAYOUT_GDS) $(LEVEL_GDS)" $(if $(SEAL_RING),-rd seal=$(SEAL_RING))
TRIAL_FILL = $(KLAYOUT) -r flow/eco_fill.py -rd released=$(BUILD)/final.gds -rd released_cells=$(BUILD)/final_cells.gds \
    -rd input=$(TRIAL)/$(1)_cells.gds -rd output=$(TRIAL)/$(1).gds
TRIAL_MASKS = $(KLAYOUT) -r flow/mask_diff.py -rd released=$(BUILD)/final.gds -rd changed=$(TRIAL)/$(1).gds \
    -rd allowed="Metal1 Via1" -rd report=$(TRIAL)/$(1)_masks.rst

revision-trial: $(TRIAL)/masks.rst

$(TRIAL)/masks.rst: $(BUILD)/final.gds flow/revision_trial.py flow/merge_gds.py flow/eco_fill.py flow/mask_diff.py
	rm -rf $(TRIAL)
	mkdir -p $(TRIAL)
	$(TRIAL_SWAP) --move-via --out $(TRIAL)/moved.def
	$(call TRIAL_CELLS,moved) > $(TRIAL)/moved_gds.log 2>&1
	$(call TRIAL_FILL,moved) >> $(TRIAL)/moved_gds.log 2>&1
	if $(call TRIAL_MASKS,moved) > $(TRIAL)/moved_masks.log 2>&1; then \
	    echo "revision-trial: a swap that moves Metal2 passed the mask comparison"; exit 1; fi
	grep -E '^Metal2 .*fail, not allowed$$' $(TRIAL)/moved_masks.rst
	rm -f $(TRIAL)/moved.gds $(TRIAL)/moved_cells.gds
	$(TRIAL_SWAP) --out $(TRIAL)/swapped.def
	$(call TRIAL_CELLS,swapped) 2>&1 | tee $(TRIAL)/swapped_gds.log
	$(call TRIAL_FILL,swapped) 2>&1 | tee -a $(TRIAL)/swapped_gds.log
	$(call TRIAL_MASKS,swapped) 2>&1 | tee $(TRIAL)/swapped_masks.log
	cp $(TRIAL)/swapped_masks.rst $@

# Timing of every mode after a stage, the slow corner at placement and both corners
# from the tree on. The outputs of the forwarded clocks are timed at both corners, one
# corner a session, at placement with each clock pad as a tree leaf. On the routed
# layout their check reads the wires as extracted and scaled to the corner, and the
# summary keeps both figures
STAGE ?= place
TIMING_CORNERS := $(if $(filter place,$(STAGE)),slow,slow fast)
FORWARD_SCRIPT := $(if $(filter place,$(STAGE)),flow/forwarded.tcl,flow/$(LEVEL)/forwarded_check.tcl)

timing: $(BUILD)/$(STAGE).def
	for mode in $(MODES); do \
	    for corner in $(TIMING_CORNERS); do \
	        TIMING_DB=$(BUILD)/$(STAGE).odb STAGE=$(STAGE) MODE=$$mode CORNER=$$corner \
	            $(PNR) -log $(BUILD)/timing_$(STAGE)_$${mode}_$$corner.log flow/report_timing.tcl; \
	    done; \
	done
	for mode in $(FORWARD_MODES_$(LEVEL)); do \
	    for corner in slow fast; do \
	        TIMING_DB=$(BUILD)/$(STAGE).odb STAGE=$(STAGE) MODE=$$mode CORNER=$$corner \
	            $(PNR) -log $(BUILD)/forwarded_$(STAGE)_$${mode}_$$corner.log $(FORWARD_SCRIPT); \
	    done; \
	done
	$(if $(FORWARD_MODES_$(LEVEL)),grep -h '^forwarded:' $(foreach mode,$(FORWARD_MODES_$(LEVEL)),\
	    $(BUILD)/forwarded_$(STAGE)_$(mode)_slow.log $(BUILD)/forwarded_$(STAGE)_$(mode)_fast.log) \
	    | tee $(BUILD)/reports/$(STAGE)_forwarded_summary.txt)

# Views of a hardened block for the level above, one corner a session
views: $(BUILD)/views/$(LEVEL).lef

$(BUILD)/views/$(LEVEL).lef: $(BUILD)/final.def flow/views.tcl flow/common.tcl flow/extract.tcl
	for corner in slow typ fast; do \
	    CORNER=$$corner $(PNR) -log $(BUILD)/views_$$corner.log flow/views.tcl; \
	done

build/fmx_fec/views/fmx_fec_slow.lib build/fmx_fec/views/fmx_fec_typ.lib build/fmx_fec/views/fmx_fec_fast.lib: build/fmx_fec/views/fmx_fec.lef ;

# A level above the codec block has its views made by the block's own flow. Settings
# that only the chip has are cleared, or the block's checksums would change with them
ifneq ($(LEVEL),fmx_fec)
build/fmx_fec/views/fmx_fec.lef: FORCE
	$(MAKE) --no-print-directory LEVEL=fmx_fec DIE_SIDE= BAND= CHANNEL= AREA_TRIAL= AREA_TRIAL_RTL= views
endif

# Pictures of the placed and the routed level, and the layout picture of the README
.PHONY: picture-layout
picture: runs/$(LEVEL)_placed.png
picture-routed: runs/$(LEVEL)_routed.png
picture-final: runs/$(LEVEL)_final.png
picture-layout: runs/$(LEVEL)_layout.png

runs/$(LEVEL)_placed.png: $(BUILD)/place.def flow/picture.tcl
	PICTURE_DEF=$< PICTURE=$@ QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -threads $(THREADS) flow/picture.tcl

runs/$(LEVEL)_routed.png: $(BUILD)/route.def flow/picture.tcl
	PICTURE_DEF=$< PICTURE=$@ QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -threads $(THREADS) flow/picture.tcl

runs/$(LEVEL)_final.png: $(BUILD)/final.def flow/picture.tcl
	PICTURE_DEF=$< PICTURE=$@ QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -threads $(THREADS) flow/picture.tcl

# The spare cells are marked in red
runs/$(LEVEL)_layout.png: $(BUILD)/final.def flow/picture.py
	awk '$$1 == "-" && $$2 ~ /^spare_/ { print $$2 }' $< > $(BUILD)/spare_cells.txt
	PICTURE_DEF=$< PICTURE=$@ PICTURE_HIGHLIGHT=$(BUILD)/spare_cells.txt klayout -zz -r flow/picture.py

# Equivalence of the globally placed netlist with the RTL, scan held off
equiv: $(BUILD)/globalplace.def
	python3 tools/equiv.py --top $(LEVEL) --netlist $(BUILD)/globalplace.v --out $(BUILD)/equiv \
	    $(foreach lib,$(SYNTH_LIBS) $(EXTRA_LIBS),--lib $(lib)) --clock $(EQUIV_CLOCK_$(LEVEL)) \
	    --constant $(SCAN_ENABLE_PORT_$(LEVEL))=0 --remove-port $(SCAN_OUTPUT_PORT_$(LEVEL)) \
	    --stages $(BUILD)/stages --threads $(THREADS) $(RTL_FILES)

# Constraints and taps of the placed level
early: $(BUILD)/place.def
	signoff run signoff/$(LEVEL).toml --early $(BUILD)/place.def --out build/flow/early_$(LEVEL)

# Pad ring trial: pads, corners, fillers, bond pads and seal ring, then DRC
RING := build/padring
RING_DIE_SIDE ?= 2560
ring-trial: $(RING)/ring_trial.gds

$(RING)/ring_trial.def: flow/pads.py flow/padring.tcl flow/ring_trial.tcl flow/common.tcl build/kit/bondpad_70x70.lef
	@mkdir -p $(RING)
	python3 flow/pads.py verilog $(RING)/ring_trial.v
	python3 flow/pads.py csv $(RING)/pads.csv --die $(RING_DIE_SIDE)
	BUILD=$(RING) DIE_SIDE=$(RING_DIE_SIDE) PAD_LIST=$(RING)/pads.csv EXTRA_LEFS=build/kit/bondpad_70x70.lef \
	    $(PNR) -log $(RING)/ring_trial.log flow/ring_trial.tcl

$(RING)/ring_trial.gds: $(RING)/ring_trial.def flow/merge_gds.py build/kit/bondpad_70x70.gds build/kit/sealring.gds
	$(KLAYOUT) -r flow/merge_gds.py -rd design=$< -rd output=$@ -rd seal=build/kit/sealring.gds \
	    -rd lefs="$(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef $(KIT)/sg13g2_io/lef/sg13g2_io.lef build/kit/bondpad_70x70.lef" \
	    -rd gds="$(KIT)/sg13g2_io/gds/sg13g2_io.gds build/kit/bondpad_70x70.gds"

ring-drc: $(RING)/ring_trial.gds
	rm -rf $(RING)/drc
	python3 $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py --path=$< \
	    --topcell=fmx_ring_trial --mp=$(THREADS) --density_thr=1 --run_dir=$(RING)/drc 2>&1 | tee $(RING)/drc.log

# Continuous integration in three lanes side by side: the chip's mutants, the rest of
# sign-off's function checks, and every other step, each sign-off run with a share of
# the machine of its own. Each step runs even after one fails, and the summary counts them
CI_MUTANT_STEPS := ci-mutants-chip
CI_FUNCTION_STEPS := ci-signoff-chip ci-signoff-fec
CI_STEPS := ci-model ci-units ci-xcheck ci-flow-fec ci-equiv-fec ci-netlist-patch ci-floorplan-fec ci-floorplan-bad \
            ci-floorplan-spares ci-early-fec ci-early-chip ci-scan-shift ci-kit-drc-case
CI_JOBS ?= 6
.PHONY: ci $(CI_MUTANT_STEPS) $(CI_FUNCTION_STEPS) $(CI_STEPS)

define ci_lane
	passed=0; failed=0; \
	for step in $(1); do \
	    echo "ci: $$step started $$(date -u '+%T')"; \
	    if $(MAKE) --no-print-directory $$step; then \
	        passed=$$((passed + 1)); echo "ci: $$step passed $$(date -u '+%T')"; \
	    else \
	        failed=$$((failed + 1)); echo "ci: $$step FAILED $$(date -u '+%T')"; \
	    fi; \
	done; \
	echo "$$passed $$failed" > $(2)
endef

ci:
	@mkdir -p build/ci; rm -f build/ci/*.count; \
	echo "ci: mutants and function checks run beside the other steps, logs in build/ci/mutants.log and function.log"; \
	( $(call ci_lane,$(CI_MUTANT_STEPS),build/ci/mutants.count) ) > build/ci/mutants.log 2>&1 & mutants=$$!; \
	( $(call ci_lane,$(CI_FUNCTION_STEPS),build/ci/function.count) ) > build/ci/function.log 2>&1 & function=$$!; \
	$(call ci_lane,$(CI_STEPS),build/ci/other.count); \
	wait $$function || true; wait $$mutants || true; \
	cat build/ci/function.log build/ci/mutants.log; \
	passed=0; failed=0; \
	for lane in mutants function other; do \
	    if [ -f build/ci/$$lane.count ]; then \
	        read lane_passed lane_failed < build/ci/$$lane.count; \
	        passed=$$((passed + lane_passed)); failed=$$((failed + lane_failed)); \
	    else \
	        echo "ci: the $$lane lane left no count"; failed=$$((failed + 1)); \
	    fi; \
	done; \
	echo "$$passed passed, $$failed failed" | tee build/ci/summary.txt; \
	test $$failed -eq 0

ci-model:
	python3 tests/test_model.py

ci-signoff-fec:
	signoff run signoff/fmx_fec.toml --only lock,design,bench,coverage,mutants -j $(CI_JOBS) --out build/ci/signoff_fec

ci-signoff-chip:
	signoff run signoff/fmx_chip.toml --only lock,design,bench,coverage -j $(CI_JOBS) --out build/ci/signoff_chip

ci-mutants-chip:
	signoff run signoff/fmx_chip.toml --only mutants -j $(CI_JOBS) --out build/ci/mutants_chip

ci-units:
	bash tests/top/run.sh
	bash tests/link/run.sh
	sh tests/link/wide_rx.sh
	python3 tests/video/run.py
	bash tests/usb/run.sh
	python3 tests/fec/test_solver_cycles.py
	python3 tests/layers/check_signal_layers.py --def tests/cases/signal_layer_bad.def --expect-fail

ci-kit-drc-case:
	$(MAKE) --no-print-directory kit-drc-case

ci-xcheck:
	$(MAKE) --no-print-directory -f tools/xcheck.mk xcheck xcheck-fault

ci-scan-shift:
	$(MAKE) --no-print-directory LEVEL=fmx_fec place
	$(MAKE) --no-print-directory LEVEL=fmx_chip place
	python3 tests/scan/run_scan_shift.py

ci-flow-fec:
	$(MAKE) --no-print-directory LEVEL=fmx_fec globalplace

ci-equiv-fec:
	$(MAKE) --no-print-directory LEVEL=fmx_fec equiv

# The netlist comparison that a functional change starts from: the codec block's
# netlist against itself gives an empty patch, and against a copy with one gate
# changed it must find changed registers
NETLIST_PATCH = python3 flow/eco_patch.py $(foreach lib,$(SYNTH_LIBS),--lib $(lib)) --layout build/fmx_fec/globalplace.v

ci-netlist-patch:
	$(MAKE) --no-print-directory LEVEL=fmx_fec globalplace
	@mkdir -p build/ci/netlist_patch
	$(NETLIST_PATCH) --old build/fmx_fec/synth.v --new build/fmx_fec/synth.v --out build/ci/netlist_patch/same.tcl \
	    | tee build/ci/netlist_patch/same.log
	grep -q "^eco_patch: 0 changed endpoints, 0 new registers, 0 gates to copy" build/ci/netlist_patch/same.log
	sed '0,/sg13g2_nand2_1 /s//sg13g2_nor2_1 /' build/fmx_fec/synth.v > build/ci/netlist_patch/changed.v
	$(NETLIST_PATCH) --old build/fmx_fec/synth.v --new build/ci/netlist_patch/changed.v \
	    --out build/ci/netlist_patch/changed.tcl > build/ci/netlist_patch/changed.log
	grep -q "^eco_patch: changed " build/ci/netlist_patch/changed.log
	@echo "netlist patch: empty for the same netlist, $$(grep -c '^eco_patch: changed ' build/ci/netlist_patch/changed.log) changed endpoints for one changed gate"

ci-floorplan-fec:
	$(MAKE) --no-print-directory LEVEL=fmx_fec place
	python3 tests/check_floorplan.py --level fmx_fec --def build/fmx_fec/place.def

ci-floorplan-bad:
	python3 tests/check_floorplan.py --level fmx_fec --def tests/cases/floorplan_bad.def --expect-fail

# The spare check on the placed codec block, then on a copy with the cluster at the
# SRAM's pin edge taken out, which it must fail
ci-floorplan-spares:
	$(MAKE) --no-print-directory LEVEL=fmx_fec place
	python3 tests/check_spares.py --level fmx_fec --def $(BUILD)/place.def
	python3 tests/check_spares.py --level fmx_fec --def $(BUILD)/place.def --drop sram_0 --expect-fail

ci-early-fec:
	$(MAKE) --no-print-directory LEVEL=fmx_fec place
	signoff run signoff/fmx_fec.toml --early build/fmx_fec/place.def --out build/ci/early_fec

ci-early-chip:
	$(MAKE) --no-print-directory LEVEL=fmx_fec views
	$(MAKE) --no-print-directory LEVEL=fmx_chip place
	signoff run signoff/fmx_chip.toml --early build/fmx_chip/place.def --out build/ci/early_chip

# Every level to GDS, then the sign-off command on each and the project's own checks.
# Each step runs even after one fails, and the summary counts them. Give
# SIGNOFF_FLAGS=--record for a run of record
SIGNOFF_FLAGS ?=
SIGNOFF_STEPS := signoff-fec targets-fec signoff-chip targets-chip spares revision-trial-chip scan-shift xcheck \
                 lock-lost-faults restart-bounds model ret-cross fault-cases
SIGNOFF_LEVELS := fmx_fec fmx_chip
.PHONY: signoff $(SIGNOFF_STEPS)
.PHONY: revision-trial-chip lock-lost-faults restart-bounds ret-cross fault-cases

signoff:
	@passed=0; failed=""; \
	for step in $(SIGNOFF_STEPS); do \
	    echo "signoff: $$step"; \
	    if $(MAKE) --no-print-directory $$step; then \
	        passed=$$((passed + 1)); echo "signoff: $$step passed"; \
	    else \
	        failed="$$failed $$step"; echo "signoff: $$step FAILED"; \
	    fi; \
	done; \
	mkdir -p build/signoff; \
	{ echo "$$passed passed, failed:$${failed:- none}"; \
	  for level in $(SIGNOFF_LEVELS); do \
	      python3 -c 'import json, sys; print(sys.argv[1] + ": SIGNOFF " + json.load(open(sys.argv[2]))["verdict"])' \
	          $$level build/signoff/$$level/report.json || echo "$$level: no sign-off report"; \
	  done; } | tee build/signoff/summary.txt; \
	test -z "$$failed"

signoff-fec:
	$(MAKE) --no-print-directory LEVEL=fmx_fec final views
	signoff run signoff/fmx_fec.toml -j 8 $(SIGNOFF_FLAGS) --out build/signoff/fmx_fec

targets-fec:
	$(MAKE) --no-print-directory LEVEL=fmx_fec targets

signoff-chip:
	$(MAKE) --no-print-directory LEVEL=fmx_chip final
	signoff run signoff/fmx_chip.toml -j 8 $(SIGNOFF_FLAGS) --out build/signoff/fmx_chip

targets-chip:
	$(MAKE) --no-print-directory LEVEL=fmx_chip targets

# Every revision bit of the final chip swapped by its Metal1 jumper alone, on a copy
revision-trial-chip:
	$(MAKE) --no-print-directory LEVEL=fmx_chip final revision-trial

# Area trial, outside make signoff: the chip as far as placement, in its own folder, with
# its logic mapped at high effort and the scan enable's tree built ahead of repair
# (runs/area_trial.rst), then A on that placement. AREA_TRIAL_PATCHES names patches of
# flow/area_trial/ that it applies, in order, to a copy of the RTL. It fails while A
# passes the frozen die's bound
AREA_TRIAL_PATCHES ?=
AREA_TRIAL_COPY := build/area_trial_rtl

.PHONY: area-trial
area-trial:
	rm -rf $(AREA_TRIAL_COPY)
	mkdir -p $(AREA_TRIAL_COPY)
	cp rtl/*.sv $(AREA_TRIAL_COPY)/
	for patch in $(AREA_TRIAL_PATCHES); do patch -s -p2 -d $(AREA_TRIAL_COPY) < $$patch; done
	$(MAKE) --no-print-directory LEVEL=fmx_chip AREA_TRIAL=1 AREA_TRIAL_RTL=$(AREA_TRIAL_COPY) place
	python3 tests/check_spares.py --level fmx_chip --def build/fmx_chip_area_trial/place.def --frozen-die

# Spare clusters of both levels against their plans, placed and final, the chip's A
# against the frozen die, and the check seen to fail without a port band's cluster and
# with one tie cell driving 9 inputs
spares:
	$(MAKE) --no-print-directory LEVEL=fmx_chip final
	python3 tests/check_spares.py --level fmx_fec --def build/fmx_fec/place.def
	python3 tests/check_spares.py --level fmx_fec --def build/fmx_fec/final.def
	python3 tests/check_spares.py --level fmx_chip --def build/fmx_chip/place.def --frozen-die
	python3 tests/check_spares.py --level fmx_chip --def build/fmx_chip/final.def
	python3 tests/check_spares.py --level fmx_chip --def build/fmx_chip/place.def --drop band_0 --expect-fail
	python3 tests/check_spares.py --level fmx_chip --def build/fmx_chip/final.def --fault band_0 --expect-fail

# Link protocol models, outside CI
.PHONY: model xcheck scan-shift targets targets-clock targets-hold targets-current targets-flat targets-layers targets-usb
model:
	bash model/protocol/run_models.sh

# Four-state check after reset, then seen to fail on a copy without the reset of lock_lost
xcheck:
	$(MAKE) --no-print-directory -f tools/xcheck.mk xcheck xcheck-fault

# Restart bounds of every session in all four orders
restart-bounds:
	SIMULATE="$(SIMULATE)" python3 tests/top/restart_bounds.py --out build/restart_bounds

# The return link's crossings swept against a stopped clock and core datapath resets,
# then seen to fail on a copy without the mailbox's once-per-request guard
ret-cross:
	sh tests/link/ret_cross.sh

# The bench's runs of the faults mended after release 3.0, each passing on the project's
# RTL and failing on release 3.0's
fault-cases:
	SIMULATE="$(SIMULATE_ONE)" python3 tests/top/fault_cases.py --out build/fault_cases

# The lock_lost and ID checks, each seen to fail on its broken copy of the register file
lock-lost-faults:
	SIMULATE="$(SIMULATE_ONE)" python3 tests/lock_lost/run_broken.py --jobs 2

# Back-annotated simulation of the codec block's hand-off views at each corner, outside
# make signoff, since it reads the views that make handoff writes
.PHONY: sdf-sim
sdf-sim:
	$(MAKE) --no-print-directory -f tools/sdf_sim.mk sdf-sim

# Back-annotated simulation of two chip bench runs on the chip's hand-off views, outside
# make signoff
.PHONY: sdf-sim-chip
sdf-sim-chip:
	$(MAKE) --no-print-directory -f tools/sdf_sim.mk sdf-sim-chip

# Antennas of the merged chip with a stricter copy of the kit's deck, which counts a
# diode only once the layers up to each one join it, so that nets across the codec
# block's edge are judged. The bad case runs first and must fail. Outside make signoff,
# since the chip's run takes about an hour
PYTHON_EXE ?= python3
ANTENNA_STRICT := build/antenna_strict

.PHONY: antenna-strict
antenna-strict:
	mkdir -p $(ANTENNA_STRICT)
	$(PYTHON_EXE) tests/cases/make_antenna_bad.py --output $(ANTENNA_STRICT)/antenna_bad.gds
	$(PYTHON_EXE) tests/layers/antenna_strict.py --gds $(ANTENNA_STRICT)/antenna_bad.gds --top antenna_bad \
	    --out $(ANTENNA_STRICT)/bad --expect-fail
	$(MAKE) --no-print-directory LEVEL=fmx_chip final
	$(PYTHON_EXE) tests/layers/antenna_strict.py --gds build/fmx_chip/final.gds --top fmx_chip --block fmx_fec \
	    --out $(ANTENNA_STRICT)/fmx_chip --threads 2

# The kit's DRC runner with its main and its extra rules (sg13g2_maximal) on the whole
# final layout of a level. Sign-off leaves the extra rules out at a release of over
# 10,000 cells. The codec block is run without the global density rules, which hold
# for the chip that it is part of. Each pad, corner and SRAM of the kit that the level
# places is first run alone from the kit's layout, and the report lists the markers
# that those cells give alone apart, at each of their places, and counts the rest. The
# runner's exit is not the verdict: the report judges each run, and fails where one did
# not finish. The case runs first: device fill 1.0 um from an n-well must fail on
# GFil.e, and at 1.2 um, as fill.py keeps it, pass
KIT_DRC_RUNNER := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py
KIT_DRC_LIBRARIES := $(KIT)/sg13g2_io/gds/sg13g2_io.gds $(foreach sram,$(SRAMS),$(KIT)/sg13g2_sram/gds/$(sram).gds)
KIT_DRC_NO_DENSITY_fmx_fec := 1
KIT_DRC_NO_DENSITY := $(KIT_DRC_NO_DENSITY_$(LEVEL))
KIT_DRC_CELLS := $(BUILD)/kit_drc_cells
KIT_DRC_CASE := build/kit_drc_case
# Runner: layout, run folder, top cell, processes, no density
define kit_drc_run
	rm -rf $(2)
	$(PYTHON_EXE) $(KIT_DRC_RUNNER) --path $(1) --topcell $(3) --run_dir $(2) --mp $(4) $(if $(5),--no_density) \
	    > $(2).log 2>&1 || echo "kit-drc: the runner exits with $$? on $(3); the report judges its run"
endef
KIT_DRC_REPORT = $(PYTHON_EXE) flow/kit_drc_report.py

.PHONY: kit-drc kit-drc-case kit-drc-fec kit-drc-chip
kit-drc-case:
	mkdir -p $(KIT_DRC_CASE)
	$(PYTHON_EXE) tests/cases/make_fill_bad.py --output $(KIT_DRC_CASE)/fill_bad.gds --space 1.0
	$(call kit_drc_run,$(KIT_DRC_CASE)/fill_bad.gds,$(KIT_DRC_CASE)/bad,fill_bad,2,1)
	$(KIT_DRC_REPORT) --run-dir $(KIT_DRC_CASE)/bad --layout $(KIT_DRC_CASE)/fill_bad.gds \
	    --report $(KIT_DRC_CASE)/bad.rst --no-density --expect GFil.e
	$(PYTHON_EXE) tests/cases/make_fill_bad.py --output $(KIT_DRC_CASE)/fill_good.gds --space 1.2
	$(call kit_drc_run,$(KIT_DRC_CASE)/fill_good.gds,$(KIT_DRC_CASE)/good,fill_bad,2,1)
	$(KIT_DRC_REPORT) --run-dir $(KIT_DRC_CASE)/good --layout $(KIT_DRC_CASE)/fill_good.gds \
	    --report $(KIT_DRC_CASE)/good.rst --no-density

kit-drc: kit-drc-case final
	rm -rf $(KIT_DRC_CELLS)
	$(PYTHON_EXE) flow/kit_cells.py --layout $(BUILD)/final.gds $(foreach library,$(KIT_DRC_LIBRARIES),--library $(library)) \
	    --out $(KIT_DRC_CELLS) > $(BUILD)/kit_drc_cells.txt
	xargs -P 4 -I CELL sh -c '$(PYTHON_EXE) $(KIT_DRC_RUNNER) --path $(KIT_DRC_CELLS)/CELL.gds --topcell CELL \
	    --run_dir $(KIT_DRC_CELLS)/CELL --mp 2 --no_density > $(KIT_DRC_CELLS)/CELL.log 2>&1 || true' < $(BUILD)/kit_drc_cells.txt
	$(call kit_drc_run,$(BUILD)/final.gds,$(BUILD)/kit_drc,$(LEVEL),$(THREADS),$(KIT_DRC_NO_DENSITY))
	$(KIT_DRC_REPORT) --run-dir $(BUILD)/kit_drc --layout $(BUILD)/final.gds --report $(BUILD)/kit_drc.rst \
	    $(if $(KIT_DRC_NO_DENSITY),--no-density) \
	    $$(sed 's|.*|--kit-cell &=$(KIT_DRC_CELLS)/&|' $(BUILD)/kit_drc_cells.txt)

kit-drc-fec:
	$(MAKE) --no-print-directory LEVEL=fmx_fec kit-drc

kit-drc-chip:
	$(MAKE) --no-print-directory LEVEL=fmx_chip kit-drc

# Scan shift through every chain of both placed levels
scan-shift:
	$(MAKE) --no-print-directory LEVEL=fmx_fec place
	$(MAKE) --no-print-directory LEVEL=fmx_chip place
	python3 tests/scan/run_scan_shift.py

# Targets that sign-off does not judge, on the level's whole sign-off run
targets: targets-clock targets-hold targets-current targets-flat targets-layers targets-usb

targets-clock:
	python3 tests/targets/clock_report.py --level $(LEVEL)

targets-hold:
	python3 tests/targets/hold_area.py --level $(LEVEL) $(foreach block,$(BLOCKS),--block build/signoff/$(block)/layout/final.def)

targets-current:
	python3 tests/targets/current_density.py --level $(LEVEL)

targets-flat:
	python3 tests/targets/flat_timing.py --level $(LEVEL)

# USB edges at the pins against the full-speed source jitter limits, from the chip's
# sign-off timing, after the check is seen to fail on a pair whose falling half is late
targets-usb:
	$(if $(filter fmx_chip,$(LEVEL)),python3 tests/targets/usb_edges.py,@echo "targets-usb: $(LEVEL) has no USB pins")

# Signal wires on Metal1 to Metal5 only, the pads' own pins aside
targets-layers:
	python3 tests/layers/check_signal_layers.py --def tests/cases/signal_layer_bad.def --expect-fail
	python3 tests/layers/check_signal_layers.py --def $(BUILD)/final.def

clean:
	rm -rf $(BUILD)

include flow/handoff.mk

include flow/releases.mk

