FLOW_BUILD := build/lsu
PLATFORM_BUILD := build/platform/asap7_m7
ORFS_WORK := $(FLOW_BUILD)/orfs
ORFS_RESULTS := $(ORFS_WORK)/results/asap7/lsu/base
ORFS_VARS := $(ORFS_WORK)/objects/asap7/lsu/base/vars.tcl
FLOW_THREADS := 8

# DFFHQx4 has no scan twin, and the platform's config resets its own list, hence the command line
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_*

ORFS := $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(CURDIR)/$(ORFS_WORK) NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS='$(DONT_USE)'

FLOW_ENV := ORFS_VARS=$(ORFS_VARS) FLOW_BUILD=$(FLOW_BUILD)
OPENROAD := $(FLOW_ENV) openroad -exit -no_init -no_splash

.PHONY: platform synth floorplan place flow-ci early floorplan-check

platform: $(PLATFORM_BUILD)/derived.txt

$(PLATFORM_BUILD)/derived.txt: $(call stamps,scripts/make_platform.py)
	python3 scripts/make_platform.py --out $(PLATFORM_BUILD)

# Synthesis by ORFS. It follows the platform generator itself, because derived.txt only lists what the
# generator removed and can stay the same when the derived kit files change.
synth: $(FLOW_BUILD)/synth/lsu.v

$(FLOW_BUILD)/synth/lsu.v: $(call stamps,scripts/make_platform.py $(wildcard rtl/*.v) flow/config.mk \
  flow/synth.tcl flow/func.sdc) | $(PLATFORM_BUILD)/derived.txt
	$(ORFS) synth vars
	mkdir -p $(@D)
	cp $(ORFS_WORK)/reports/asap7/lsu/base/synth_stat.txt $(@D)/synth_stat.txt
	cp $(ORFS_RESULTS)/1_2_yosys.v $@

# own stages, each reading the database of the one before
$(FLOW_BUILD)/floorplan/floorplan.odb: $(call stage_inputs,$(FLOW_BUILD)/synth/lsu.v,flow/floorplan.tcl)
$(FLOW_BUILD)/floorplan/macros.odb: $(call stage_inputs,$(FLOW_BUILD)/floorplan/floorplan.odb,flow/macros.tcl)
$(FLOW_BUILD)/floorplan/taps.odb: $(call stage_inputs,$(FLOW_BUILD)/floorplan/macros.odb,flow/taps.tcl)
$(FLOW_BUILD)/floorplan/pins.odb: $(call stage_inputs,$(FLOW_BUILD)/floorplan/taps.odb,flow/pins.tcl)
$(FLOW_BUILD)/floorplan/scan.odb: $(call stage_inputs,$(FLOW_BUILD)/floorplan/pins.odb,flow/scan.tcl)
$(FLOW_BUILD)/floorplan/grid.odb: $(call stage_inputs,$(FLOW_BUILD)/floorplan/scan.odb,flow/grid.tcl)
$(FLOW_BUILD)/place/global.odb: $(call stage_inputs,$(FLOW_BUILD)/floorplan/grid.odb,flow/global.tcl)
$(FLOW_BUILD)/place/stitch.odb: $(call stage_inputs,$(FLOW_BUILD)/place/global.odb,flow/stitch.tcl)
$(FLOW_BUILD)/place/repair.odb: $(call stage_inputs,$(FLOW_BUILD)/place/stitch.odb,flow/repair.tcl)
$(FLOW_BUILD)/place/placed.odb: $(call stage_inputs,$(FLOW_BUILD)/place/repair.odb,flow/placed.tcl)

$(FLOW_BUILD)/floorplan/%.odb:
	mkdir -p $(@D) $(FLOW_BUILD)/logs
	$(OPENROAD) -threads $(FLOW_THREADS) -log $(FLOW_BUILD)/logs/$*.log flow/$*.tcl

$(FLOW_BUILD)/place/%.odb:
	mkdir -p $(@D) $(FLOW_BUILD)/logs
	$(OPENROAD) -threads $(FLOW_THREADS) -log $(FLOW_BUILD)/logs/$*.log flow/$*.tcl

# The image writer needs a display, so each picture has a session of its own. Without -exit an error would
# leave the offscreen window waiting.
PICTURE = $(FLOW_ENV) QT_QPA_PLATFORM=offscreen openroad -exit -no_init -no_splash -gui flow/picture.tcl
picture_inputs = $(call stamps,$(1) flow/picture.tcl)

$(FLOW_BUILD)/place/placed.png: $(call picture_inputs,$(FLOW_BUILD)/place/placed.odb)
	$(PICTURE)
	test -s $@

# macros, placement and the M6 and M7 straps
$(FLOW_BUILD)/place/floorplan.png: $(call picture_inputs,$(FLOW_BUILD)/place/placed.odb)
	PICTURE_STAGE=place/placed PICTURE_VIEW=floorplan PICTURE_OUT=$@ $(PICTURE)
	test -s $@

floorplan: $(FLOW_BUILD)/floorplan/grid.odb

place: $(FLOW_BUILD)/place/placed.odb $(FLOW_BUILD)/place/placed.png

flow-ci: $(FLOW_BUILD)/place/global.odb

# checks on a placed database, by default the one that CI places
CHECK_DB ?= $(FLOW_BUILD)/place/global.odb
CHECK_STAGE ?= global

# a check reads the database as it stands and never rebuilds it, so CI runs flow-ci first
early:
	test -f $(CHECK_DB)
	signoff run $(SIGNOFF_CONFIG) --early $(CHECK_DB)

# The chains are judged on a copy of a globally placed database that the flow's own stitch stage has stitched,
# with FLOW_BUILD moved to the copy's folder, so that CI leaves place/stitch.odb to the flow.
STITCH_COPY := $(FLOW_BUILD)/ci

floorplan-check:
	test -f $(CHECK_DB)
ifeq ($(CHECK_STAGE),global)
	mkdir -p $(STITCH_COPY)/place
	ln -sf $(abspath $(CHECK_DB)) $(STITCH_COPY)/place/global.odb
	ORFS_VARS=$(ORFS_VARS) FLOW_BUILD=$(STITCH_COPY) openroad -exit -no_init -no_splash -threads 1 \
	  -log $(STITCH_COPY)/stitch.log flow/stitch.tcl
	CHECK_DB=$(STITCH_COPY)/place/stitch.odb CHECK_STAGE=stitch $(OPENROAD) -threads 1 scripts/check_floorplan.tcl
else
	CHECK_DB=$(CHECK_DB) CHECK_STAGE=$(CHECK_STAGE) $(OPENROAD) -threads 1 scripts/check_floorplan.tcl
endif
	$(MAKE) --no-print-directory check-outline check-straps STRAPS_DB=$(CHECK_DB)
