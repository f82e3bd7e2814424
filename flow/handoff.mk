# Hand-off views of both levels

ifndef HANDOFF_RULES

# The rules run in a make of their own, in which the layouts have no rules, so that
# the hand-off takes each level as its last run left it and never starts the flow
.PHONY: handoff
handoff:
	$(MAKE) --no-print-directory -f flow/handoff.mk HANDOFF_RULES=1 handoff

else

include flow/config.mk
include tools/tools.mk

SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.PHONY: handoff

# Layouts and sign-off runs that the views come from, and where they go
HANDOFF_LAYOUT ?= build
HANDOFF_SIGNOFF ?= build/signoff
HANDOFF ?= build/handoff

FEC := $(HANDOFF_LAYOUT)/fmx_fec
CHIP := $(HANDOFF_LAYOUT)/fmx_chip
FEC_OUT := $(HANDOFF)/fmx_fec
CHIP_OUT := $(HANDOFF)/fmx_chip

CORNERS := slow typ fast
FEC_MODES := func shift
CHIP_MODES := tx rx shift capture
# The chip's Liberty models serve the board's timing, in the two roles. The
# tester times the test modes from its pattern files. Add shift and capture here to model them too
CHIP_MODEL_MODES := tx rx

KIT_IO_LEF := $(KIT)/sg13g2_io/lef/sg13g2_io.lef
BONDPAD_LEF := build/kit/bondpad_70x70.lef
HANDOFF_SESSION := RCX_RULES=$(RCX_RULES)
CHIP_SESSION := $(HANDOFF_SESSION) EXTRA_LEFS="$(BONDPAD_LEF) $(FEC_OUT)/fmx_fec.lef" \
                EXTRA_LIBS=$(FEC_OUT)/fmx_fec_slow.lib

# Fail unless a GDS file holds a layout, not an empty reference, for each cell named
define HANDOFF_GDS_CHECK
import sys
import klayout.db as db
layout = db.Layout()
layout.read(sys.argv[1])
for name in sys.argv[2:]:
    cell = layout.cell(name)
    if cell is None or cell.is_ghost_cell() or cell.bbox().empty():
        sys.exit(f"handoff: {sys.argv[1]} holds no layout for {name}")
    box = cell.bbox()
    print(f"handoff: {name} in {sys.argv[1]}, {box.width() * layout.dbu:.2f} by {box.height() * layout.dbu:.2f} um")
endef
export HANDOFF_GDS_CHECK

# Fail unless a sign-off run read a file with the content that it has now
define signoff_read
	@sum=$$(sha256sum < $(2) | cut -d' ' -f1); \
	if ! grep -q "\"$(3)\": \"$$sum\"" $(1); then \
	    echo "handoff: $(1) is not of $(2), which it lists as $(3)"; exit 1; \
	fi
endef

# Fail unless an abstract has each supply as a pin with shapes
define supply_pins
	@for net in $(2); do \
	    if ! awk -v pin="$$net" '$$1 == "PIN" && $$2 == pin { inside = 1 } \
	        inside && /USE (POWER|GROUND)/ { use = 1 } inside && /LAYER/ { shapes = 1 } \
	        inside && $$1 == "END" && $$2 == pin { exit !(use && shapes) } END { if (!inside) exit 1 }' $(1); then \
	        echo "handoff: $(1) has no supply pin $$net on a layer"; exit 1; \
	    fi; \
	done
endef

# Codec block: its layout, abstract and Liberty as the chip reads them
FEC_VIEWS := $(FEC_OUT)/fmx_fec.gds $(FEC_OUT)/fmx_fec.lef $(foreach corner,$(CORNERS),$(FEC_OUT)/fmx_fec_$(corner).lib)

$(FEC_OUT)/fmx_fec.gds: $(FEC)/final.gds
	@mkdir -p $(@D)
	python3 -c "$$HANDOFF_GDS_CHECK" $< fmx_fec $(filter RM_IHPSG13_2P_256x32%,$(SRAMS))
	cp $< $@

$(FEC_OUT)/fmx_fec.lef: $(FEC)/views/fmx_fec.lef
	@mkdir -p $(@D)
	$(call supply_pins,$<,VDD VSS)
	cp $< $@

# The views that the chip's sign-off read
$(FEC_OUT)/fmx_fec_%.lib: $(FEC)/views/fmx_fec_%.lib
	@mkdir -p $(@D)
	$(call signoff_read,$(HANDOFF_SIGNOFF)/fmx_chip/report.json,$<,build/fmx_fec/views/fmx_fec_$*.lib)
	cp $< $@

# Chip: its layout with the block, the SRAMs and the bond pads merged in
CHIP_VIEWS := $(CHIP_OUT)/fmx_chip.gds

$(CHIP_OUT)/fmx_chip.gds: $(CHIP)/final.gds $(FEC)/final.gds
	@mkdir -p $(@D)
	python3 -c "$$HANDOFF_GDS_CHECK" $< fmx_chip fmx_fec $(SRAMS) bondpad_70x70
	cp $< $@

# Netlists, parasitics and, for the chip, the abstract, in one session a level
FEC_PHYSICAL := $(FEC_OUT)/fmx_fec.v $(FEC_OUT)/fmx_fec_physical.v $(foreach corner,$(CORNERS),$(FEC_OUT)/fmx_fec_$(corner).spef)
CHIP_PHYSICAL := $(CHIP_OUT)/fmx_chip.v $(CHIP_OUT)/fmx_chip_physical.v $(foreach corner,$(CORNERS),$(CHIP_OUT)/fmx_chip_$(corner).spef) \
                 $(CHIP_OUT)/fmx_chip.lef
PHYSICAL_SCRIPTS := flow/handoff/physical.tcl flow/extract.tcl flow/common.tcl

$(FEC_PHYSICAL) &: $(FEC)/final.odb $(PHYSICAL_SCRIPTS)
	@mkdir -p $(FEC_OUT)/logs
	$(HANDOFF_SESSION) LEVEL=fmx_fec HANDOFF_DB=$< HANDOFF_OUT=$(FEC_OUT) \
	    $(PNR) -log $(FEC_OUT)/logs/physical.log flow/handoff/physical.tcl

$(CHIP_PHYSICAL) &: $(CHIP)/final.odb $(PHYSICAL_SCRIPTS) $(FEC_VIEWS)
	@mkdir -p $(CHIP_OUT)/logs
	$(CHIP_SESSION) LEVEL=fmx_chip HANDOFF_DB=$< HANDOFF_OUT=$(CHIP_OUT) HANDOFF_LEF=1 \
	    $(PNR) -log $(CHIP_OUT)/logs/physical.log flow/handoff/physical.tcl
	$(call supply_pins,$(CHIP_OUT)/fmx_chip.lef,VDD VSS IOVDD IOVSS)

# Constraints of each mode as sign-off reads them, written out in full
FEC_SDC := $(foreach mode,$(FEC_MODES),$(FEC_OUT)/fmx_fec_$(mode).sdc)
CHIP_SDC := $(foreach mode,$(CHIP_MODES),$(CHIP_OUT)/fmx_chip_$(mode).sdc)

$(FEC_SDC): $(FEC_OUT)/fmx_fec_%.sdc: $(FEC)/final.odb flow/handoff/constraints.tcl $(wildcard constraints/fmx_fec*.sdc) \
                                      $(FEC_PHYSICAL)
	$(HANDOFF_SESSION) LEVEL=fmx_fec MODE=$* CORNERS="$(CORNERS)" HANDOFF_DB=$< HANDOFF_OUT=$(FEC_OUT) \
	    $(PNR) -log $(FEC_OUT)/logs/constraints_$*.log flow/handoff/constraints.tcl

$(CHIP_SDC): $(CHIP_OUT)/fmx_chip_%.sdc: $(CHIP)/final.odb flow/handoff/constraints.tcl \
                                         $(wildcard constraints/fmx_chip*.sdc) $(FEC_VIEWS) $(CHIP_PHYSICAL)
	$(CHIP_SESSION) LEVEL=fmx_chip MODE=$* CORNERS="$(CORNERS)" HANDOFF_DB=$< HANDOFF_OUT=$(CHIP_OUT) \
	    $(PNR) -log $(CHIP_OUT)/logs/constraints_$*.log flow/handoff/constraints.tcl

# Interface models of the chip, one mode and corner a session
CHIP_MODELS := $(foreach mode,$(CHIP_MODEL_MODES),$(foreach corner,$(CORNERS),$(CHIP_OUT)/fmx_chip_$(mode)_$(corner).lib))

$(CHIP_MODELS): $(CHIP_OUT)/fmx_chip_%.lib: $(CHIP)/final.odb flow/handoff/model.tcl \
                                         $(wildcard constraints/fmx_chip*.sdc) $(FEC_VIEWS) $(CHIP_PHYSICAL)
	$(CHIP_SESSION) LEVEL=fmx_chip MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) HANDOFF_DB=$< \
	    HANDOFF_OUT=$(CHIP_OUT) $(PNR) -log $(CHIP_OUT)/logs/model_$*.log flow/handoff/model.tcl

# Pad list from the placed ring
$(CHIP_OUT)/pads.csv $(CHIP_OUT)/pad_list.rst &: $(CHIP)/final.def flow/pad_list.py flow/pads.py $(BONDPAD_LEF)
	@mkdir -p $(CHIP_OUT)
	python3 flow/pad_list.py --def $< --lef $(KIT_IO_LEF) --lef $(BONDPAD_LEF) \
	    --csv $(CHIP_OUT)/pads.csv --rst $(CHIP_OUT)/pad_list.rst

doc/pad_list.rst: $(CHIP_OUT)/pad_list.rst
	cp $< $@

# Clock report of each level from its sign-off run, which must be of this layout
$(FEC_OUT)/clock_report.rst $(FEC_OUT)/clock_report.csv &: $(HANDOFF_SIGNOFF)/fmx_fec/report.json \
                                                          tests/targets/clock_report.py $(FEC)/final.def
	@mkdir -p $(FEC_OUT)/logs
	$(call signoff_read,$<,$(FEC)/final.def,build/fmx_fec/final.def)
	python3 tests/targets/clock_report.py --level fmx_fec --run $(HANDOFF_SIGNOFF)/fmx_fec \
	    --out $(FEC_OUT)/targets --handoff $(FEC_OUT) > $(FEC_OUT)/logs/clock_report.log
	tail -n 1 $(FEC_OUT)/logs/clock_report.log

$(CHIP_OUT)/clock_report.rst $(CHIP_OUT)/clock_report.csv &: $(HANDOFF_SIGNOFF)/fmx_chip/report.json \
                                                            tests/targets/clock_report.py $(CHIP)/final.def
	@mkdir -p $(CHIP_OUT)/logs
	$(call signoff_read,$<,$(CHIP)/final.def,build/fmx_chip/final.def)
	python3 tests/targets/clock_report.py --level fmx_chip --run $(HANDOFF_SIGNOFF)/fmx_chip \
	    --out $(CHIP_OUT)/targets --handoff $(CHIP_OUT) > $(CHIP_OUT)/logs/clock_report.log
	tail -n 1 $(CHIP_OUT)/logs/clock_report.log

doc/clock_report.rst: $(FEC_OUT)/clock_report.rst $(CHIP_OUT)/clock_report.rst
	{ printf '%s\n' ".. Generated by make handoff from the levels' tests/targets/clock_report.py --handoff reports." \
	      "" "=============" "Clock reports" "=============" ""; \
	  cat $(FEC_OUT)/clock_report.rst; echo; cat $(CHIP_OUT)/clock_report.rst; } > $@

# Each view, the file that it is made or copied from, and that file's database
HANDOFF_VIEWS := \
    $(FEC_OUT)/fmx_fec.gds:$(FEC)/final.gds:$(FEC)/final.def \
    $(FEC_OUT)/fmx_fec.lef:$(FEC)/views/fmx_fec.lef:$(FEC)/final.odb \
    $(foreach corner,$(CORNERS),$(FEC_OUT)/fmx_fec_$(corner).lib:$(FEC)/views/fmx_fec_$(corner).lib:$(FEC)/final.odb) \
    $(foreach view,$(FEC_PHYSICAL) $(FEC_SDC),$(view):$(view):$(FEC)/final.odb) \
    $(FEC_OUT)/clock_report.rst:$(HANDOFF_SIGNOFF)/fmx_fec/report.json:$(FEC)/final.def \
    $(FEC_OUT)/clock_report.csv:$(HANDOFF_SIGNOFF)/fmx_fec/report.json:$(FEC)/final.def \
    $(CHIP_OUT)/fmx_chip.gds:$(CHIP)/final.gds:$(CHIP)/final.def \
    $(CHIP_OUT)/fmx_chip.gds:$(CHIP)/final.gds:$(FEC)/final.gds \
    $(foreach view,$(CHIP_PHYSICAL) $(CHIP_SDC) $(CHIP_MODELS),$(view):$(view):$(CHIP)/final.odb) \
    $(CHIP_OUT)/pads.csv:$(CHIP_OUT)/pads.csv:$(CHIP)/final.def \
    $(CHIP_OUT)/pad_list.rst:$(CHIP_OUT)/pad_list.rst:$(CHIP)/final.def \
    $(CHIP_OUT)/clock_report.rst:$(HANDOFF_SIGNOFF)/fmx_chip/report.json:$(CHIP)/final.def \
    $(CHIP_OUT)/clock_report.csv:$(HANDOFF_SIGNOFF)/fmx_chip/report.json:$(CHIP)/final.def \
    doc/pad_list.rst:doc/pad_list.rst:$(CHIP)/final.def \
    doc/clock_report.rst:doc/clock_report.rst:$(CHIP)/final.def

# Check and list every view
handoff: $(sort $(foreach entry,$(HANDOFF_VIEWS),$(firstword $(subst :, ,$(entry)))))
	@failed=0; \
	for entry in $(HANDOFF_VIEWS); do \
	    IFS=: read -r view origin database <<< "$$entry"; \
	    if [ ! -s "$$view" ]; then \
	        echo "handoff: $$view is missing or empty"; failed=1; \
	    elif [ "$$origin" -ot "$$database" ]; then \
	        echo "handoff: $$origin is older than $$database"; failed=1; \
	    fi; \
	done; \
	[ $$failed -eq 0 ]
	@echo "handoff: views written"
	@stat -c '%12s  %n' $(sort $(foreach entry,$(HANDOFF_VIEWS),$(firstword $(subst :, ,$(entry)))))

endif
