# Hand-off views of the codec block and of each release of the chip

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
FEC_OUT := $(HANDOFF)/fmx_fec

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

# Netlists and parasitics of the codec block, in one session
FEC_PHYSICAL := $(FEC_OUT)/fmx_fec.v $(FEC_OUT)/fmx_fec_physical.v $(foreach corner,$(CORNERS),$(FEC_OUT)/fmx_fec_$(corner).spef)
PHYSICAL_SCRIPTS := flow/handoff/physical.tcl flow/extract.tcl flow/common.tcl

$(FEC_PHYSICAL) &: $(FEC)/final.odb $(PHYSICAL_SCRIPTS)
	@mkdir -p $(FEC_OUT)/logs
	$(HANDOFF_SESSION) LEVEL=fmx_fec HANDOFF_DB=$< HANDOFF_OUT=$(FEC_OUT) \
	    $(PNR) -log $(FEC_OUT)/logs/physical.log flow/handoff/physical.tcl

# Constraints of each mode as sign-off reads them, written out in full
FEC_SDC := $(foreach mode,$(FEC_MODES),$(FEC_OUT)/fmx_fec_$(mode).sdc)

$(FEC_SDC): $(FEC_OUT)/fmx_fec_%.sdc: $(FEC)/final.odb flow/handoff/constraints.tcl $(wildcard constraints/fmx_fec*.sdc) \
                                      $(FEC_PHYSICAL)
	$(HANDOFF_SESSION) LEVEL=fmx_fec MODE=$* CORNERS="$(CORNERS)" HANDOFF_DB=$< HANDOFF_OUT=$(FEC_OUT) \
	    $(PNR) -log $(FEC_OUT)/logs/constraints_$*.log flow/handoff/constraints.tcl

# Views of a release of the chip: $(1) names its layout folder and sign-off run, and
# the views go to a folder of the same name. Each release is the top cell fmx_chip
define chip_views
$(1)_LAYOUT := $(HANDOFF_LAYOUT)/$(1)
$(1)_OUT := $(HANDOFF)/$(1)

# Its layout with the block, the SRAMs and the bond pads merged in
$$($(1)_OUT)/fmx_chip.gds: $$($(1)_LAYOUT)/final.gds $(FEC)/final.gds
	@mkdir -p $$(@D)
	python3 -c "$$$$HANDOFF_GDS_CHECK" $$< fmx_chip fmx_fec $(SRAMS) bondpad_70x70
	cp $$< $$@

# Netlists, parasitics and the abstract, in one session
$(1)_PHYSICAL := $$($(1)_OUT)/fmx_chip.v $$($(1)_OUT)/fmx_chip_physical.v \
                 $$(foreach corner,$(CORNERS),$$($(1)_OUT)/fmx_chip_$$(corner).spef) $$($(1)_OUT)/fmx_chip.lef

$$($(1)_PHYSICAL) &: $$($(1)_LAYOUT)/final.odb $(PHYSICAL_SCRIPTS) $(FEC_VIEWS)
	@mkdir -p $$($(1)_OUT)/logs
	$(CHIP_SESSION) LEVEL=fmx_chip HANDOFF_DB=$$< HANDOFF_OUT=$$($(1)_OUT) HANDOFF_LEF=1 \
	    $(PNR) -log $$($(1)_OUT)/logs/physical.log flow/handoff/physical.tcl
	$$(call supply_pins,$$($(1)_OUT)/fmx_chip.lef,VDD VSS IOVDD IOVSS)

# Constraints of each mode as sign-off reads them, written out in full
$(1)_SDC := $$(foreach mode,$(CHIP_MODES),$$($(1)_OUT)/fmx_chip_$$(mode).sdc)

$$($(1)_SDC): $$($(1)_OUT)/fmx_chip_%.sdc: $$($(1)_LAYOUT)/final.odb flow/handoff/constraints.tcl \
                                         $(wildcard constraints/fmx_chip*.sdc) $(FEC_VIEWS) $$($(1)_PHYSICAL)
	$(CHIP_SESSION) LEVEL=fmx_chip MODE=$$* CORNERS="$(CORNERS)" HANDOFF_DB=$$< HANDOFF_OUT=$$($(1)_OUT) \
	    $(PNR) -log $$($(1)_OUT)/logs/constraints_$$*.log flow/handoff/constraints.tcl

# Interface models, one mode and corner a session
$(1)_MODELS := $$(foreach mode,$(CHIP_MODEL_MODES),$$(foreach corner,$(CORNERS),$$($(1)_OUT)/fmx_chip_$$(mode)_$$(corner).lib))

$$($(1)_MODELS): $$($(1)_OUT)/fmx_chip_%.lib: $$($(1)_LAYOUT)/final.odb flow/handoff/model.tcl \
                                         $(wildcard constraints/fmx_chip*.sdc) $(FEC_VIEWS) $$($(1)_PHYSICAL)
	$(CHIP_SESSION) LEVEL=fmx_chip MODE=$$(word 1,$$(subst _, ,$$*)) CORNER=$$(word 2,$$(subst _, ,$$*)) HANDOFF_DB=$$< \
	    HANDOFF_OUT=$$($(1)_OUT) $(PNR) -log $$($(1)_OUT)/logs/model_$$*.log flow/handoff/model.tcl

# Pad list from the placed ring
$$($(1)_OUT)/pads.csv $$($(1)_OUT)/pad_list.rst &: $$($(1)_LAYOUT)/final.def flow/pad_list.py flow/pads.py $(BONDPAD_LEF)
	@mkdir -p $$($(1)_OUT)
	python3 flow/pad_list.py --def $$< --lef $(KIT_IO_LEF) --lef $(BONDPAD_LEF) \
	    --csv $$($(1)_OUT)/pads.csv --rst $$($(1)_OUT)/pad_list.rst

# Clock report from its sign-off run, which must be of this layout
$$($(1)_OUT)/clock_report.rst $$($(1)_OUT)/clock_report.csv &: $(HANDOFF_SIGNOFF)/$(1)/report.json \
                                                            tests/targets/clock_report.py $$($(1)_LAYOUT)/final.def
	@mkdir -p $$($(1)_OUT)/logs
	$$(call signoff_read,$$<,$$($(1)_LAYOUT)/final.def,build/$(1)/final.def)
	python3 tests/targets/clock_report.py --level $(1) --run $(HANDOFF_SIGNOFF)/$(1) \
	    --out $$($(1)_OUT)/targets --handoff $$($(1)_OUT) > $$($(1)_OUT)/logs/clock_report.log
	tail -n 1 $$($(1)_OUT)/logs/clock_report.log

$(1)_VIEWS := \
    $$($(1)_OUT)/fmx_chip.gds:$$($(1)_LAYOUT)/final.gds:$$($(1)_LAYOUT)/final.def \
    $$($(1)_OUT)/fmx_chip.gds:$$($(1)_LAYOUT)/final.gds:$(FEC)/final.gds \
    $$(foreach view,$$($(1)_PHYSICAL) $$($(1)_SDC) $$($(1)_MODELS),$$(view):$$(view):$$($(1)_LAYOUT)/final.odb) \
    $$($(1)_OUT)/pads.csv:$$($(1)_OUT)/pads.csv:$$($(1)_LAYOUT)/final.def \
    $$($(1)_OUT)/pad_list.rst:$$($(1)_OUT)/pad_list.rst:$$($(1)_LAYOUT)/final.def \
    $$($(1)_OUT)/clock_report.rst:$(HANDOFF_SIGNOFF)/$(1)/report.json:$$($(1)_LAYOUT)/final.def \
    $$($(1)_OUT)/clock_report.csv:$(HANDOFF_SIGNOFF)/$(1)/report.json:$$($(1)_LAYOUT)/final.def
endef

# The chip of release 3.1, the current release that the documents describe. Releases
# 1.0 to 3.0 are rebuilt by make release-views
CHIP_RELEASES := fmx_chip
CURRENT := fmx_chip
$(foreach release,$(CHIP_RELEASES),$(eval $(call chip_views,$(release))))

doc/pad_list.rst: $($(CURRENT)_OUT)/pad_list.rst
	cp $< $@

doc/clock_report.rst: $(FEC_OUT)/clock_report.rst $($(CURRENT)_OUT)/clock_report.rst
	{ printf '%s\n' ".. Generated by make handoff from the levels' tests/targets/clock_report.py --handoff reports." \
	      "" "=============" "Clock reports" "=============" ""; \
	  cat $(FEC_OUT)/clock_report.rst; echo; cat $($(CURRENT)_OUT)/clock_report.rst; } > $@

# Clock report of the codec block from its sign-off run, which must be of this layout
$(FEC_OUT)/clock_report.rst $(FEC_OUT)/clock_report.csv &: $(HANDOFF_SIGNOFF)/fmx_fec/report.json \
                                                          tests/targets/clock_report.py $(FEC)/final.def
	@mkdir -p $(FEC_OUT)/logs
	$(call signoff_read,$<,$(FEC)/final.def,build/fmx_fec/final.def)
	python3 tests/targets/clock_report.py --level fmx_fec --run $(HANDOFF_SIGNOFF)/fmx_fec \
	    --out $(FEC_OUT)/targets --handoff $(FEC_OUT) > $(FEC_OUT)/logs/clock_report.log
	tail -n 1 $(FEC_OUT)/logs/clock_report.log

# Each view, the file that it is made or copied from, and that file's database
HANDOFF_VIEWS := \
    $(FEC_OUT)/fmx_fec.gds:$(FEC)/final.gds:$(FEC)/final.def \
    $(FEC_OUT)/fmx_fec.lef:$(FEC)/views/fmx_fec.lef:$(FEC)/final.odb \
    $(foreach corner,$(CORNERS),$(FEC_OUT)/fmx_fec_$(corner).lib:$(FEC)/views/fmx_fec_$(corner).lib:$(FEC)/final.odb) \
    $(foreach view,$(FEC_PHYSICAL) $(FEC_SDC),$(view):$(view):$(FEC)/final.odb) \
    $(FEC_OUT)/clock_report.rst:$(HANDOFF_SIGNOFF)/fmx_fec/report.json:$(FEC)/final.def \
    $(FEC_OUT)/clock_report.csv:$(HANDOFF_SIGNOFF)/fmx_fec/report.json:$(FEC)/final.def \
    $(foreach release,$(CHIP_RELEASES),$($(release)_VIEWS)) \
    doc/pad_list.rst:doc/pad_list.rst:$($(CURRENT)_LAYOUT)/final.def \
    doc/clock_report.rst:doc/clock_report.rst:$($(CURRENT)_LAYOUT)/final.def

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
