# Release 2.1: the lock_lost flag and revision 0x04 as a metal-only change on the
# released 2.0 layout. The patches of eco/lock_lost apply to copies of rtl/ and tb/,
# and rtl/ stays the 2.0 RTL. Run the steps with LEVEL=fmx_chip, or through eco2

ECO2 := build/fmx_chip_eco2
ECO2_PATCHES := eco/lock_lost
ECO2_RTL_FILES := $(patsubst rtl/%,$(ECO2)/src/rtl/%,$(RTL_FILES))

# The released layout, rebuilt from this tree and checked against its record
ECO2_RELEASED := build/fmx_chip
ECO2_RECORD := runs/release_2_0.rst

# Clusters within the logic regions' reach of the patch count as near. The spare
# types are a cluster's logic cells, and the change may use Metal1 to Metal3 alone
ECO2_REACH := 305
ECO2_SPARE_TYPES := sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_inv_1 sg13g2_a21oi_1 sg13g2_a22oi_1 sg13g2_mux2_1 \
                    sg13g2_xor2_1 sg13g2_buf_4
ECO2_MIN_LAYER := Metal1
ECO2_MAX_LAYER := Metal3
ECO2_NEW_LAYERS := Metal1 Via1 Metal2 Via2 Metal3
ECO2_LEFS := $(LAYOUT_LEFS) $(EXTRA_LEFS)
ECO2_CORNERS := slow typ fast

.PHONY: eco2 eco2-src eco2-synth eco2-base eco2-base-bad eco2-map eco2-assign eco2-connect eco2-route eco2-paths \
        eco2-final eco2-masks eco2-nets

# The released chip, then the change on its final database
eco2:
	$(MAKE) --no-print-directory LEVEL=fmx_chip final
	$(MAKE) --no-print-directory LEVEL=fmx_chip eco2-synth eco2-final

# Patched copies of the RTL and the testbench
eco2-src: $(ECO2)/src/done

$(ECO2)/src.sum: FORCE
	$(call checksum,$(sort $(wildcard rtl/*.sv tb/*.sv)) $(wildcard $(ECO2_PATCHES)/*.patch),)

$(ECO2)/src/done: $(ECO2)/src.sum
	rm -rf $(ECO2)/src
	mkdir -p $(ECO2)/src
	cp -r rtl tb $(ECO2)/src/
	patch -p1 --no-backup-if-mismatch -d $(ECO2)/src < $(ECO2_PATCHES)/rtl.patch
	$(if $(wildcard $(ECO2_PATCHES)/tb.patch),patch -p1 --no-backup-if-mismatch -d $(ECO2)/src < $(ECO2_PATCHES)/tb.patch)
	touch $@

# Synthesis of the patched RTL with the 2.0 settings, which the equivalence check reads
eco2-synth: $(ECO2)/synth.v

$(ECO2)/synth.sum: $(ECO2)/src/done $(BLOCK_VIEWS) FORCE
	$(call checksum,$(ECO2_RTL_FILES) $(SDC_FILES) tools/synth.tcl $(BLOCK_VIEWS),$(SYNTH_LIBS) $(DONT_USE) $(BLOCKS))

$(ECO2)/synth.v: $(ECO2)/synth.sum
	@mkdir -p $(ECO2)/reports
	SYNTH_TOP=$(LEVEL) SYNTH_FILES="$(ECO2_RTL_FILES)" SYNTH_SDC=$(FLOW_SDC) \
	SYNTH_LIBS="$(SYNTH_LIBS) $(EXTRA_LIBS)" SYNTH_LEFS="$(SYNTH_LEFS) $(filter %.lef,$(BLOCK_VIEWS))" \
	SYNTH_BLACKBOXES="$(BLOCKS)" SYNTH_STAGES=$(ECO2)/stages SYNTH_REPORTS=$(ECO2)/reports \
	SYNTH_OUT=$@ $(SYNTHESIZE) 2>&1 | tee $(ECO2)/synth.log

# Base check: the rebuilt 2.0 views must have the checksums of the 2.0 release record,
# or the change would land on a base that the held wafers don't have. The views are
# made with the hand-off's own rules from a make that sees none of this level's
# settings, as make handoff does, and the codec Liberty is copied as make
# release-views does
ECO2_BASE := $(ECO2)/base
ECO2_BASE_VIEWS := $(RELEASE_FEC_VIEWS) $(call release_chip_views,fmx_chip)
ECO2_BASE_CHECK = python3 flow/release_check.py --record $(ECO2_RECORD) \
    $(foreach view,$(ECO2_BASE_VIEWS) $(RELEASE_FEC_LIBS),--view $(view)=$(1)/$(view))

eco2-base: $(ECO2_BASE)/check.txt

$(ECO2)/base.sum: FORCE
	$(call checksum,$(ECO2_RELEASED)/final.odb $(ECO2_RELEASED)/final.def $(ECO2_RELEASED)/final.gds \
	    build/fmx_fec/final.odb build/fmx_fec/final.gds $(wildcard build/fmx_fec/views/fmx_fec*) $(ECO2_RECORD) \
	    flow/handoff.mk $(wildcard flow/handoff/*.tcl) flow/pad_list.py flow/release_check.py,)

$(ECO2_BASE)/check.txt: $(ECO2)/base.sum
	rm -rf $(ECO2_BASE)
	mkdir -p $(ECO2_BASE)/fmx_fec
	$(foreach lib,$(RELEASE_FEC_LIBS),cp build/fmx_fec/views/$(notdir $(lib)) $(ECO2_BASE)/$(lib);)
	$(RELEASE_MAKE) --eval 'eco2-base-views: ; make --no-print-directory -f flow/handoff.mk HANDOFF_RULES=1 \
	    HANDOFF=$(ECO2_BASE) $(addprefix -o $(ECO2_BASE)/,$(RELEASE_FEC_LIBS)) \
	    $(addprefix $(ECO2_BASE)/,$(ECO2_BASE_VIEWS))' eco2-base-views
	$(call ECO2_BASE_CHECK,$(ECO2_BASE)) --out $(ECO2_BASE)/check.new
	mv $(ECO2_BASE)/check.new $@

# The same check on a copy of the views with one byte of the pad list changed must stop
eco2-base-bad: $(ECO2_BASE)/check.txt
	rm -rf $(ECO2)/base_bad
	cp -r $(ECO2_BASE) $(ECO2)/base_bad
	printf '\n' >> $(ECO2)/base_bad/fmx_chip/pads.csv
	if $(call ECO2_BASE_CHECK,$(ECO2)/base_bad) --out $(ECO2)/base_bad/check.txt; then \
	    echo "eco2-base-bad: the base check passed a changed view"; exit 1; fi
	grep -q "^fmx_chip/pads.csv .* differs$$" $(ECO2)/base_bad/check.txt
	@echo "eco2-base-bad: the base check stopped on the changed pad list, as it must"

# The spares' patch: the new register's next state, the write decode of STATUS and an
# OR at the D pin of read data bit 2, mapped onto a cluster's cell types alone
eco2-map: $(ECO2)/patch.v

$(ECO2)/patch.sum: FORCE
	$(call checksum,$(ECO2_PATCHES)/spare_patch.sv tools/map_spares.tcl,$(SYNTH_LIBS) $(ECO2_SPARE_TYPES))

$(ECO2)/patch.v: $(ECO2)/patch.sum
	MAP_LIBS="$(SYNTH_LIBS)" MAP_CELLS="$(ECO2_SPARE_TYPES)" MAP_TOP=fmx_lock_lost_patch \
	    MAP_FILES=$(ECO2_PATCHES)/spare_patch.sv MAP_OUT=$@ $(MAP_SPARES) 2>&1 | tee $(ECO2)/patch.log

# Assignment of each patch gate to the nearest free spare, with the list of every net
# whose pins change, after the base check
eco2-assign: $(ECO2)/assign/edits.txt

$(ECO2)/assign.sum: $(ECO2_BASE)/check.txt $(ECO2)/patch.v FORCE
	$(call checksum,$(ECO2_BASE)/check.txt $(ECO2)/patch.v $(ECO2_RELEASED)/final.def $(ECO2_PATCHES)/ports.csv \
	    flow/eco_assign.py flow/eco_def.py $(ECO2_LEFS),$(ECO2_REACH))

$(ECO2)/assign/edits.txt: $(ECO2)/assign.sum
	python3 flow/eco_assign.py --def $(ECO2_RELEASED)/final.def $(foreach lef,$(ECO2_LEFS),--lef $(lef)) \
	    --patch $(ECO2)/patch.v --ports $(ECO2_PATCHES)/ports.csv --reach $(ECO2_REACH) --out $(ECO2)/assign \
	    | tee $(ECO2)/assign.log

# The connections on the released database. No cell is added, removed or moved
eco2-connect: $(ECO2)/connect.def

$(ECO2)/connect.sum: $(ECO2)/assign/edits.txt FORCE
	$(call checksum,$(ECO2)/assign/edits.txt $(ECO2_RELEASED)/final.odb flow/eco_connect.tcl flow/common.tcl,)

$(ECO2)/connect.def: $(ECO2)/connect.sum
	ECO_START=$(ECO2_RELEASED)/final.odb ECO_EDITS=$(ECO2)/assign/edits.txt ECO_BUILD=$(ECO2) \
	    $(PNR) -log $(ECO2)/connect.log flow/eco_connect.tcl

# Routing of the listed nets alone in a scratch layout in which every other wire is a
# special wire, the splice of their wires into the released DEF, and its checks
eco2-route: $(ECO2)/route.def

$(ECO2)/route.sum: $(ECO2)/connect.def FORCE
	$(call checksum,$(ECO2)/connect.def $(ECO2_RELEASED)/final.def $(ECO2)/assign/nets.csv $(ECO2)/assign/taps.txt \
	    flow/eco_route.py flow/eco_def.py flow/eco_route.tcl flow/eco_check.tcl flow/common.tcl $(ECO2_LEFS),\
	    $(ECO2_MIN_LAYER) $(ECO2_MAX_LAYER) $(ECO2_NEW_LAYERS))

$(ECO2)/route.def: $(ECO2)/route.sum
	@mkdir -p $(ECO2)/reports
	python3 flow/eco_route.py scratch --released $(ECO2_RELEASED)/final.def --connected $(ECO2)/connect.def \
	    --nets $(ECO2)/assign/nets.csv --taps $(ECO2)/assign/taps.txt $(foreach lef,$(ECO2_LEFS),--lef $(lef)) \
	    --out $(ECO2)/scratch.def
	ECO_BUILD=$(ECO2) ECO_MIN_LAYER=$(ECO2_MIN_LAYER) ECO_MAX_LAYER=$(ECO2_MAX_LAYER) \
	    $(PNR) -log $(ECO2)/scratch_route.log flow/eco_route.tcl
	python3 flow/eco_route.py splice --released $(ECO2_RELEASED)/final.def --connected $(ECO2)/connect.def \
	    --nets $(ECO2)/assign/nets.csv --routed $(ECO2)/scratch_routed.def $(foreach lef,$(ECO2_LEFS),--lef $(lef)) \
	    --layers "$(ECO2_NEW_LAYERS)" --out $@
	ECO_BUILD=$(ECO2) $(PNR) -log $(ECO2)/eco_check.log flow/eco_check.tcl

# Slack of the new paths in every mode at every corner, each a session of its own as
# sign-off times it. A miss stops the flow with the path's name
eco2-paths: $(ECO2)/reports/paths.csv

$(ECO2)/reports/paths.csv: $(ECO2)/route.def flow/eco_paths.tcl flow/extract.tcl
	for mode in $(MODES); do \
	    for corner in $(ECO2_CORNERS); do \
	        ECO_DB=$(ECO2)/route.odb ECO_BUILD=$(ECO2) ECO_CELLS=$(ECO2)/assign/timing_pins.txt MODE=$$mode \
	            CORNER=$$corner $(PNR) -log $(ECO2)/paths_$${mode}_$$corner.log flow/eco_paths.tcl > /dev/null & \
	    done; \
	    wait; \
	done
	{ head -n 1 $(ECO2)/reports/paths_tx_slow.csv; \
	  for mode in $(MODES); do for corner in $(ECO2_CORNERS); do tail -n +2 $(ECO2)/reports/paths_$${mode}_$$corner.csv; \
	  done; done; } > $@.new
	awk -F, 'NR > 1 && (($$4 != "-" && $$4 < 0) || ($$7 != "-" && $$7 < 0)) { print "eco2-paths: miss: " $$0; bad = 1 } \
	    END { exit bad }' $@.new
	mv $@.new $@

# The final database and layout: the cells' layout streamed from the spliced DEF, and
# the released metal fill, cut only where a new wire needs its room
eco2-final: $(ECO2)/final.gds

$(ECO2)/final.def: $(ECO2)/reports/paths.csv $(ECO2_RELEASED)/final.gds flow/merge_gds.py flow/eco_fill.py \
                   $(LEVEL_GDS) $(SEAL_RING)
	cp $(ECO2)/route.def $@
	cp $(ECO2)/route.odb $(ECO2)/final.odb
	cp $(ECO2)/route.v $(ECO2)/final.v
	$(KLAYOUT) -r flow/merge_gds.py -rd design=$@ -rd output=$(ECO2)/final_cells.gds \
	    -rd lefs="$(LAYOUT_LEFS) $(EXTRA_LEFS)" -rd gds="$(LAYOUT_GDS) $(LEVEL_GDS)" \
	    $(if $(SEAL_RING),-rd seal=$(SEAL_RING)) 2>&1 | tee $(ECO2)/final_gds.log
	$(KLAYOUT) -r flow/eco_fill.py -rd released=$(ECO2_RELEASED)/final.gds \
	    -rd released_cells=$(ECO2_RELEASED)/final_cells.gds -rd input=$(ECO2)/final_cells.gds \
	    -rd output=$(ECO2)/final.gds 2>&1 | tee -a $(ECO2)/final_gds.log

$(ECO2)/final.gds: $(ECO2)/final.def ;

# Masks that release 2.1 changes against the released GDS, after a copy with one Activ
# shape added has failed the same comparison
eco2-masks: $(ECO2)/masks.rst

$(ECO2)/masks.rst: $(ECO2)/final.gds $(ECO2_RELEASED)/final.gds flow/mask_diff.py flow/add_shape.py
	$(KLAYOUT) -r flow/add_shape.py -rd input=$(ECO2_RELEASED)/final.gds -rd output=$(ECO2)/masks_bad.gds
	if $(KLAYOUT) -r flow/mask_diff.py -rd released=$(ECO2_RELEASED)/final.gds -rd changed=$(ECO2)/masks_bad.gds \
	    -rd report=$(ECO2)/masks_bad.rst > $(ECO2)/masks_bad.log 2>&1; then \
	    echo "eco2-masks: a base-layer shape passed the mask comparison"; exit 1; fi
	grep -E '^Activ +1/0 .*fail, base layer$$' $(ECO2)/masks_bad.rst
	rm -f $(ECO2)/masks_bad.gds
	$(KLAYOUT) -r flow/mask_diff.py -rd released=$(ECO2_RELEASED)/final.gds -rd changed=$< \
	    -rd allowed="$(ECO2_NEW_LAYERS)" -rd report=$@.new 2>&1 | tee $(ECO2)/masks.log
	mv $@.new $@

# The net list's count must be the bound on nets_rerouted in the 2.1 sign-off
# configuration, and the comparison must fail on a count one off
ECO2_NETS_GOAL = python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
    goal = re.search(r"figure = \"nets_rerouted\"\nmax = (\d+)", text); \
    rows = sum(1 for line in open(sys.argv[2])) - 1 + int(sys.argv[3]); \
    sys.exit(0 if goal and int(goal.group(1)) == rows else f"eco2-nets: the goal is {goal and goal.group(1)}, the list has {rows} nets")'

eco2-nets: $(ECO2)/assign/edits.txt
	$(ECO2_NETS_GOAL) signoff/fmx_chip_eco2.toml $(ECO2)/assign/nets.csv 0
	if $(ECO2_NETS_GOAL) signoff/fmx_chip_eco2.toml $(ECO2)/assign/nets.csv 1 2> /dev/null; then \
	    echo "eco2-nets: a count one off passed"; exit 1; fi
	@echo "eco2-nets: nets_rerouted bound at the list's $$(($$(wc -l < $(ECO2)/assign/nets.csv) - 1)) nets"

# Layout picture of the 2.1 chip with the used spares marked
.PHONY: picture-eco2
picture-eco2: runs/fmx_chip_eco2_layout.png

runs/fmx_chip_eco2_layout.png: $(ECO2)/final.def flow/picture.py
	PICTURE_DEF=$< PICTURE=$@ PICTURE_HIGHLIGHT=$(ECO2)/assign/used.txt klayout -zz -r flow/picture.py
