# Rebuilt views of a release

.PHONY: release-views

# Release commits
RELEASE_COMMIT_1.0 := 3c91524cca2d8abe53156896461f0b8ccdfa32f9
RELEASE_COMMIT_1.1 := 58341e96f4c535f63ac82cfd07b2c922558d1dc9
RELEASE_COMMIT_2.0 := 37a097810bde61d30aeb8abdca5c2fa49063ef66
RELEASE_COMMIT_2.1 := 3233436dafc31ae5503293172d374bafd434d11c
RELEASE_COMMIT_3.0 := 5535a89ee2bf823d1f55f394c53d8ea8c3920d5a
RELEASE_COMMIT_3.1 := b3a7f07ada100a1170b6e0f71274be105111a7b7
RELEASE_COMMIT_3.2 := 758879ad5033c547767da89e75ab1f88fa980f4a
RELEASE_COMMIT_3.3 := 269465bfa2c130b821cd74fb1517e19880464eee
RELEASE_COMMIT_3.4 := 805ed518a57e39e70b5e3cd7b60c4078f4e1e6c0

# Layout goals of each release's own make, as far as its hand-off needs. The 1.1
# goal builds the codec block and the 1.0 chip on its way to the ECO, and the 2.1
# goal the 2.0 chip on its way to the metal-only change
RELEASE_LAYOUTS_1.0 := LEVEL=fmx_chip final
RELEASE_LAYOUTS_1.1 := eco
RELEASE_LAYOUTS_2.0 := LEVEL=fmx_chip final
RELEASE_LAYOUTS_2.1 := eco2
RELEASE_LAYOUTS_3.0 := LEVEL=fmx_chip final
RELEASE_LAYOUTS_3.1 := LEVEL=fmx_chip final
RELEASE_LAYOUTS_3.2 := LEVEL=fmx_chip final
RELEASE_LAYOUTS_3.3 := LEVEL=fmx_chip final
RELEASE_LAYOUTS_3.4 := LEVEL=fmx_chip final

# Hand-off views that need no sign-off run
RELEASE_CORNERS := slow typ fast
RELEASE_FEC_VIEWS := $(addprefix fmx_fec/,fmx_fec.gds fmx_fec.lef fmx_fec.v fmx_fec_physical.v \
    $(foreach corner,$(RELEASE_CORNERS),fmx_fec_$(corner).spef) fmx_fec_func.sdc fmx_fec_shift.sdc)
release_chip_views = $(addprefix $(1)/,fmx_chip.gds fmx_chip.lef fmx_chip.v fmx_chip_physical.v \
    $(foreach corner,$(RELEASE_CORNERS),fmx_chip_$(corner).spef) \
    $(foreach mode,tx rx shift capture,fmx_chip_$(mode).sdc) \
    $(foreach mode,tx rx,$(foreach corner,$(RELEASE_CORNERS),fmx_chip_$(mode)_$(corner).lib)) pads.csv pad_list.rst)
RELEASE_VIEWS_1.0 := $(RELEASE_FEC_VIEWS) $(call release_chip_views,fmx_chip)
RELEASE_VIEWS_1.1 := $(RELEASE_FEC_VIEWS) $(call release_chip_views,fmx_chip) $(call release_chip_views,fmx_chip_eco1)
RELEASE_VIEWS_2.0 := $(RELEASE_FEC_VIEWS) $(call release_chip_views,fmx_chip)
RELEASE_VIEWS_2.1 := $(RELEASE_FEC_VIEWS) $(call release_chip_views,fmx_chip) $(call release_chip_views,fmx_chip_eco2)
RELEASE_VIEWS_3.0 := $(RELEASE_FEC_VIEWS) $(call release_chip_views,fmx_chip)
RELEASE_VIEWS_3.1 := $(RELEASE_FEC_VIEWS) $(call release_chip_views,fmx_chip)
RELEASE_VIEWS_3.2 := $(RELEASE_FEC_VIEWS) $(call release_chip_views,fmx_chip)
RELEASE_VIEWS_3.3 := $(RELEASE_FEC_VIEWS) $(call release_chip_views,fmx_chip)
RELEASE_VIEWS_3.4 := $(RELEASE_FEC_VIEWS) $(call release_chip_views,fmx_chip)

# Views outside build/handoff. At 1.1 the committed pad list is of the 1.1 chip, so
# only the 1.0 rebuild has one to compare with the 1.0 record
RELEASE_DOCS_1.0 := doc/pad_list.rst
RELEASE_DOCS_1.1 :=
RELEASE_DOCS_2.0 :=
RELEASE_DOCS_2.1 :=
RELEASE_DOCS_3.0 :=
RELEASE_DOCS_3.1 :=
RELEASE_DOCS_3.2 :=
RELEASE_DOCS_3.3 :=
RELEASE_DOCS_3.4 :=

# Release records that give the expected checksums, and the hand-off folder of
# those whose table names its views without one
RELEASE_RECORDS_1.0 := runs/release_1_0.rst
RELEASE_RECORDS_1.1 := runs/release_1_0.rst runs/release_1_1.rst=fmx_chip_eco1
RELEASE_RECORDS_2.0 := runs/release_2_0.rst
RELEASE_RECORDS_2.1 := runs/release_2_0.rst runs/release_2_1.rst
RELEASE_RECORDS_3.0 := runs/release_3_0.rst
RELEASE_RECORDS_3.1 := runs/release_3_1.rst
RELEASE_RECORDS_3.2 := runs/release_3_2.rst
RELEASE_RECORDS_3.3 := runs/release_3_3.rst
RELEASE_RECORDS_3.4 := runs/release_3_4.rst

RELEASE_DIR = build/release/$(RELEASE)
RELEASE_TREE = $(RELEASE_DIR)/tree
RELEASE_FEC_LIBS = $(foreach corner,$(RELEASE_CORNERS),fmx_fec/fmx_fec_$(corner).lib)

# The release's make runs in the caller's environment, without what this Makefile
# exports or passes down, since the old flow reads some settings from the environment
RELEASE_CLEARED = MAKEFLAGS MFLAGS MAKELEVEL MAKEOVERRIDES \
    $(foreach name,$(.VARIABLES),$(if $(filter file override command,$(firstword $(origin $(name)))),$(name)))
RELEASE_MAKE = env $(addprefix -u ,$(sort $(RELEASE_CLEARED))) nice -n 10 make --no-print-directory

release-views:
	$(if $(RELEASE_COMMIT_$(RELEASE)),,$(error RELEASE must be one of $(patsubst RELEASE_COMMIT_%,%,$(filter RELEASE_COMMIT_%,$(.VARIABLES)))))
	$(if $(RELEASE_VIEWS_$(RELEASE)),,$(error release $(RELEASE) lists no hand-off views))
	@echo "release-views: release $(RELEASE) from $(RELEASE_COMMIT_$(RELEASE)), started $$(date -u '+%F %T') UTC"

# Extract the release's tree with an empty build folder of its own
	rm -rf $(RELEASE_TREE)
	mkdir -p $(RELEASE_TREE)
	git archive --format=tar $(RELEASE_COMMIT_$(RELEASE)) | tar -x -C $(RELEASE_TREE)
	rm -rf $(RELEASE_TREE)/build
	mkdir $(RELEASE_TREE)/build

# Build the layouts, without sign-off
	@echo "release-views: layouts, make $(RELEASE_LAYOUTS_$(RELEASE))"
	cd $(RELEASE_TREE) && $(RELEASE_MAKE) $(RELEASE_LAYOUTS_$(RELEASE))
	@echo "release-views: layouts done $$(date -u '+%F %T') UTC"

# Copy the codec Liberty as the hand-off does. Its rule first checks the copy
# against the chip's sign-off report, which this build has not made, so the
# hand-off make below is told to take the copies as they are
	mkdir -p $(RELEASE_TREE)/build/handoff/fmx_fec
	$(foreach lib,$(RELEASE_FEC_LIBS),cp $(RELEASE_TREE)/build/fmx_fec/views/$(notdir $(lib)) $(RELEASE_TREE)/build/handoff/$(lib);)

# Make the views with the release's own hand-off rules, from its own Makefile so
# that they see the settings that it exports, as its make handoff did
	@echo "release-views: hand-off views"
	cd $(RELEASE_TREE) && $(RELEASE_MAKE) \
	    --eval 'release-handoff: ; make --no-print-directory -f flow/handoff.mk HANDOFF_RULES=1 \
	        $(addprefix -o build/handoff/,$(RELEASE_FEC_LIBS)) \
	        $(addprefix build/handoff/,$(RELEASE_VIEWS_$(RELEASE))) $(RELEASE_DOCS_$(RELEASE))' release-handoff
	@echo "release-views: hand-off done $$(date -u '+%F %T') UTC"

# Compare the checksums with the release records
	python3 flow/release_check.py $(addprefix --record ,$(RELEASE_RECORDS_$(RELEASE))) \
	    $(foreach view,$(RELEASE_VIEWS_$(RELEASE)),--view $(view)=$(RELEASE_TREE)/build/handoff/$(view)) \
	    $(foreach lib,$(RELEASE_FEC_LIBS),--view $(lib)=$(RELEASE_TREE)/build/fmx_fec/views/$(notdir $(lib))) \
	    $(foreach doc,$(RELEASE_DOCS_$(RELEASE)),--view $(doc)=$(RELEASE_TREE)/$(doc)) \
	    --out $(RELEASE_DIR)/check.txt
	@echo "release-views: finished $$(date -u '+%F %T') UTC"
