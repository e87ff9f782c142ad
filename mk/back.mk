MACRO_NAMES := fakeram_256x64 fakeram7_64x256 fakeram7_256x32
GDS_LEFS := $(PLATFORM_BUILD)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(PLATFORM_BUILD)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,$(MACRO_NAMES),$(PLATFORM_BUILD)/lef/$(macro).lef)
GDS_CELLS := $(foreach vt,L R SL,$(PLATFORM_BUILD)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# the GDS is streamed from the final DEF, with the platform's layer map and every LEF by full path
define stream_gds
klayout -zz -rd design=lsu -rd def_file=$(FLOW_BUILD)/final/lsu.def -rd out=$(FLOW_BUILD)/final/lsu.gds \
  -rd lyt=$(PLATFORM_BUILD)/KLayout/asap7.lyt -rd lefs="$(abspath $(GDS_LEFS))" \
  -rd gds_files="$(abspath $(GDS_CELLS))" -rd black_boxes='fakeram' -r flow/gds.py
endef

.PHONY: cts route final views eco eco-clock eco-setup eco-hold eco-grid eco-supply eco-recover check-insertion

# clock tree, routing and the final database, each stage reading the database of the one before
$(FLOW_BUILD)/cts/cts.odb: $(call stage_inputs,$(FLOW_BUILD)/place/placed.odb,flow/cts.tcl flow/clocks.tcl)
	mkdir -p $(@D) $(FLOW_BUILD)/logs
	$(OPENROAD) -threads $(FLOW_THREADS) -log $(FLOW_BUILD)/logs/cts.log flow/cts.tcl

$(FLOW_BUILD)/route/global.odb: $(call stage_inputs,$(FLOW_BUILD)/cts/cts.odb,flow/route.tcl flow/routed.tcl \
  flow/clocks.tcl)
	mkdir -p $(@D) $(FLOW_BUILD)/logs
	$(OPENROAD) -threads $(FLOW_THREADS) -log $(FLOW_BUILD)/logs/route.log flow/route.tcl

# detailed routing takes most of the run, so it has more threads, also pinned, since its result follows the count
DETAIL_THREADS := 14

$(FLOW_BUILD)/route/detailed.odb: $(call stage_inputs,$(FLOW_BUILD)/route/global.odb,flow/detail.tcl flow/routed.tcl \
  flow/clocks.tcl)
	mkdir -p $(@D) $(FLOW_BUILD)/logs
	$(OPENROAD) -threads $(DETAIL_THREADS) -log $(FLOW_BUILD)/logs/detail.log flow/detail.tcl

$(FLOW_BUILD)/final/lsu.odb: $(call stage_inputs,$(FLOW_BUILD)/route/detailed.odb,flow/final.tcl flow/routed.tcl \
  flow/clocks.tcl)
	mkdir -p $(@D) $(FLOW_BUILD)/logs
	$(OPENROAD) -threads $(FLOW_THREADS) -log $(FLOW_BUILD)/logs/final.log flow/final.tcl

$(FLOW_BUILD)/final/lsu.gds: $(call stamps,$(FLOW_BUILD)/final/lsu.odb flow/gds.py)
	$(stream_gds)

# pictures of the final layout, the tree and the congestion at global route
$(FLOW_BUILD)/final/lsu.png: $(call picture_inputs,$(FLOW_BUILD)/final/lsu.odb)
	PICTURE_STAGE=final/lsu PICTURE_VIEW=layout PICTURE_OUT=$@ $(PICTURE)
	test -s $@

$(FLOW_BUILD)/cts/clock.png: $(call picture_inputs,$(FLOW_BUILD)/cts/cts.odb)
	PICTURE_STAGE=cts/cts PICTURE_VIEW=clock PICTURE_OUT=$@ $(PICTURE)
	test -s $@

$(FLOW_BUILD)/route/congestion.png: $(call picture_inputs,$(FLOW_BUILD)/route/global.odb)
	PICTURE_STAGE=route/global PICTURE_VIEW=congestion PICTURE_OUT=$@ $(PICTURE)
	test -s $@

cts: $(FLOW_BUILD)/cts/cts.odb
route: $(FLOW_BUILD)/route/detailed.odb
final: $(FLOW_BUILD)/final/lsu.gds $(FLOW_BUILD)/final/lsu.png

# Repair on the routed database: clock pins over their slew or insertion targets, setup by cell swaps and then
# by sizing and buffering, then hold with delay cells, and last the macro grids' M5 joined across the rows
# between stacked macros, which adds supply metal only, with the cell swap that sign-off's timing of that
# layout asked for (flow/eco_grid_swaps.tsv, reasons in flow/eco_grid.tcl). Each step rewrites the final
# database, and the GDS is streamed again at the end.
eco: $(FLOW_BUILD)/final/lsu.odb
	mkdir -p $(FLOW_BUILD)/logs
	$(OPENROAD) -threads $(FLOW_THREADS) -log $(FLOW_BUILD)/logs/eco_clock.log flow/eco_clock.tcl
	$(OPENROAD) -threads $(FLOW_THREADS) -log $(FLOW_BUILD)/logs/eco.log flow/eco.tcl
	$(OPENROAD) -threads 1 -log $(FLOW_BUILD)/logs/eco_apply.log flow/eco_apply.tcl
	ECO_REPAIR=setup $(OPENROAD) -threads $(FLOW_THREADS) -log $(FLOW_BUILD)/logs/eco_setup.log flow/eco_repair.tcl
	ECO_REPAIR=hold $(OPENROAD) -threads $(FLOW_THREADS) -log $(FLOW_BUILD)/logs/eco_hold.log flow/eco_repair.tcl
	$(OPENROAD) -threads $(FLOW_THREADS) -log $(FLOW_BUILD)/logs/eco_grid.log flow/eco_grid.tcl
	ECO_SWAPS=flow/eco_grid_swaps.tsv $(OPENROAD) -threads 1 -log $(FLOW_BUILD)/logs/eco_grid_swaps.log \
	  flow/eco_apply.tcl
	$(stream_gds)

# Static drop steps, run by hand and outside make eco and CI until a build keeps every other figure
# (runs/route-y.rst): clock cells off rail stretches fed from one end, and the leakage of cells with setup
# slack to spare.
eco-supply: $(FLOW_BUILD)/final/lsu.odb
	mkdir -p $(FLOW_BUILD)/logs
	$(OPENROAD) -threads $(FLOW_THREADS) -log $(FLOW_BUILD)/logs/eco_supply.log flow/eco_supply.tcl

eco-recover: $(FLOW_BUILD)/final/lsu.odb
	mkdir -p $(FLOW_BUILD)/logs
	RECOVER_INPUT=$(FLOW_BUILD)/final/lsu.odb RECOVER_OUTPUT=$(FLOW_BUILD)/eco/recover.odb \
	  RECOVER_KEEP=$(FLOW_BUILD)/eco/swaps.tsv RECOVER_PARASITICS=$(FLOW_BUILD)/final/lsu.spef \
	  RECOVER_SWAPS=$(FLOW_BUILD)/eco/recover.tsv \
	  $(OPENROAD) -threads $(FLOW_THREADS) -log $(FLOW_BUILD)/logs/recover.log flow/recover.tcl
	ECO_SWAPS=$(FLOW_BUILD)/eco/recover.tsv $(OPENROAD) -threads 1 -log $(FLOW_BUILD)/logs/eco_recover.log \
	  flow/eco_apply.tcl

eco-clock: $(FLOW_BUILD)/final/lsu.odb
	mkdir -p $(FLOW_BUILD)/logs
	$(OPENROAD) -threads $(FLOW_THREADS) -log $(FLOW_BUILD)/logs/eco_clock.log flow/eco_clock.tcl

eco-grid: $(FLOW_BUILD)/final/lsu.odb
	mkdir -p $(FLOW_BUILD)/logs
	$(OPENROAD) -threads $(FLOW_THREADS) -log $(FLOW_BUILD)/logs/eco_grid.log flow/eco_grid.tcl
	ECO_SWAPS=flow/eco_grid_swaps.tsv $(OPENROAD) -threads 1 -log $(FLOW_BUILD)/logs/eco_grid_swaps.log \
	  flow/eco_apply.tcl

eco-setup eco-hold: eco-%: $(FLOW_BUILD)/final/lsu.odb
	mkdir -p $(FLOW_BUILD)/logs
	ECO_REPAIR=$* $(OPENROAD) -threads $(FLOW_THREADS) -log $(FLOW_BUILD)/logs/eco_$*.log flow/eco_repair.tcl

# insertion delay on the final database, limits from the specification unless given
check-insertion:
	$(OPENROAD) -threads $(FLOW_THREADS) scripts/check_insertion.tcl
