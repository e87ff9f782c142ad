VIEWS := $(FLOW_BUILD)/views
VIEWS_CHECKED ?= views
# the run named in the power reports, the checkout's commit unless given
VIEWS_RUN ?= commit $(shell git rev-parse --short HEAD)
COMPARE_CORNERS ?= ss ff
COMMITTED_VIEWS := lsu.lef lsu_ss.lib lsu_ss_early.lib lsu_ff.lib lsu_ff_early.lib lsu_func.sdc lsu_shift.sdc

.PHONY: views views-update check-lef compare-views power-report macro-power

# hand-off views, checked against the database they come from
views: $(foreach corner,ss ff,$(VIEWS)/lsu_$(corner).lib $(VIEWS)/lsu_$(corner)_early.lib)
	$(MAKE) --no-print-directory check-lef compare-views VIEWS_CHECKED=$(VIEWS)

# late and early timing models in a session for each corner; the SS session also writes the corner-free views
$(VIEWS)/lsu_ss.lib $(VIEWS)/lsu_ss_early.lib &: $(FLOW_BUILD)/final/lsu.gds flow/views.tcl flow/func.sdc flow/shift.sdc
	mkdir -p $(@D) $(FLOW_BUILD)/logs
	VIEW_CORNER=ss $(OPENROAD) -threads $(FLOW_THREADS) -log $(FLOW_BUILD)/logs/views_ss.log flow/views.tcl

$(VIEWS)/lsu_ff.lib $(VIEWS)/lsu_ff_early.lib &: $(FLOW_BUILD)/final/lsu.gds flow/views.tcl flow/func.sdc
	mkdir -p $(@D) $(FLOW_BUILD)/logs
	VIEW_CORNER=ff $(OPENROAD) -threads $(FLOW_THREADS) -log $(FLOW_BUILD)/logs/views_ff.log flow/views.tcl

# Power of the workload's busy and idle windows at SS and TT, beside sign-off's own power and drop at SS.
# It reads the windows of the last check-idle and the power and ir results of the last full sign-off run,
# so make signoff writes it after both, and it fails when either is missing or older than the final database.
power-report:
	@for window in busy idle; do \
	  test $(POWER_WORK)/$$window.vcd -nt $(FLOW_BUILD)/final/lsu.odb || \
	    { echo "power_report: FAIL no $(POWER_WORK)/$$window.vcd newer than the final database, run make check-idle"; exit 1; }; \
	done
	@test $(SIGNOFF_OUT)/report.json -nt $(FLOW_BUILD)/final/lsu.odb || \
	  { echo "power_report: FAIL no sign-off run in $(SIGNOFF_OUT) newer than the final database"; exit 1; }
	for corner in SS TT; do \
	  POWER_CORNER=$$corner POWER_DB=$(FLOW_BUILD)/final/lsu.odb POWER_SPEF=$(FLOW_BUILD)/final/lsu.spef \
	  POWER_WINDOWS="busy $(POWER_WORK)/busy.vcd idle $(POWER_WORK)/idle.vcd" POWER_SCOPE=lsu_power_top/bench/dut \
	  POWER_OUT=$(VIEWS)/power $(OPENROAD) -threads $(FLOW_THREADS) -log $(FLOW_BUILD)/logs/views_power_$$corner.log \
	    scripts/power_report.tcl > /dev/null || { grep '^power_report:\|ERROR' $(FLOW_BUILD)/logs/views_power_$$corner.log; exit 1; }; \
	  grep '^power_report:' $(FLOW_BUILD)/logs/views_power_$$corner.log; \
	done
	python3 scripts/power_report.py --signoff $(SIGNOFF_OUT) --windows $(VIEWS)/power --lef $(VIEWS)/lsu.lef \
	  --run '$(VIEWS_RUN)' --out $(VIEWS)/lsu_power.rst

# each macro's power in the last sign-off run against the specification's figure for the drop check
macro-power:
	python3 scripts/macro_power.py $(SIGNOFF_OUT) --run '$(VIEWS_RUN)' --out $(VIEWS)/macro_power.rst

# the committed views from the last build, which sign-off's rebuilt check then holds to it
views-update:
	cp $(addprefix $(VIEWS)/,$(COMMITTED_VIEWS)) views/

check-lef:
	python3 scripts/check_lef.py $(VIEWS_CHECKED)/lsu.lef --def $(FLOW_BUILD)/final/lsu.def \
	  --tech $(PLATFORM_BUILD)/lef/asap7_tech_1x_201209.lef

compare-views:
	@mkdir -p $(FLOW_BUILD)/logs
	@status=0; \
	for corner in $(COMPARE_CORNERS); do \
	  COMPARE_CORNER=$$corner COMPARE_MODEL=$(VIEWS_CHECKED)/lsu_$$corner.lib \
	  COMPARE_EARLY_MODEL=$(VIEWS_CHECKED)/lsu_$${corner}_early.lib COMPARE_DB=$(FLOW_BUILD)/final/lsu.odb \
	  COMPARE_SPEF=$(FLOW_BUILD)/final/lsu.spef COMPARE_OUT=$(FLOW_BUILD)/views/compare/$$corner.tsv \
	  $(OPENROAD) -threads $(FLOW_THREADS) -log $(FLOW_BUILD)/logs/compare_views_$$corner.log scripts/compare_views.tcl \
	    > /dev/null || status=1; \
	  grep '^compare_views:\|ERROR' $(FLOW_BUILD)/logs/compare_views_$$corner.log || status=1; \
	done; \
	exit $$status
