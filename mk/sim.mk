SIM_BUILD := build/sim
SIM_THREADS := 4
KIT := $(FLOW_HOME)/platforms/asap7

# the routed database once it exists, else the placed one
SIM_DB ?= $(firstword $(wildcard build/lsu/final/lsu.odb) build/lsu/place/placed.odb)

.PHONY: check-scan four-state check-idle idle-ss sim-checks

sim-checks: four-state check-scan check-idle

# cell models from the kit's Liberty, with the clock gates and physical cells that it leaves out
SIM_CELLS := $(SIM_BUILD)/cells/asap7_cells.v $(SIM_BUILD)/cells/own_cells.v
SIM_LIBERTY = $(foreach vt,LVT RVT SLVT,$(wildcard $(KIT)/lib/NLDM/asap7sc7p5t_*_$(vt)_TT_nldm_2*.lib*))

$(SIM_BUILD)/cells/asap7_cells.v:
	@test -d $(KIT) || { echo "no ASAP7 platform at $(KIT)"; exit 1; }
	mkdir -p $(@D)
	yosys -q -p "$(foreach lib,$(SIM_LIBERTY),read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@"

# the clock gate model serves every size, because only the cell name differs
$(SIM_BUILD)/cells/own_cells.v: models/ICGx1_ASAP7_75t_L.v
	mkdir -p $(@D)
	rm -f $@
	for cell in $$(zcat -f $(SIM_LIBERTY) | sed -n 's/^ *cell *( *"\?\(ICG[^")]*\)"\? *).*/\1/p' | sort -u); do \
	  sed "s/ICGx1_ASAP7_75t_L/$$cell/" $< >> $@; \
	done
	for cell in $$(sed -n 's/^MACRO \(TAPCELL\S*\|FILLER\S*\|DECAP\S*\)/\1/p' $(KIT)/lef/asap7sc7p5t_28_*_1x_220121a.lef); do \
	  printf 'module %s;\nendmodule\n' $$cell >> $@; \
	done
	grep -q '^module ICGx1_ASAP7_75t_L' $@

# scan shift through every chain, with lengths and polarities traced in the database
SCAN_DB ?= $(SIM_DB)
SCAN_WORK ?= $(SIM_BUILD)/scan
SCAN_NETLIST ?= $(SCAN_WORK)/lsu.v
SCAN_TIMEOUT := 1800

check-scan: $(SIM_CELLS)
	@test -f $(SCAN_DB) || { echo "check-scan: FAIL no database $(SCAN_DB)"; exit 1; }
	mkdir -p $(SCAN_WORK)
	SCAN_DB=$(SCAN_DB) SCAN_WORK=$(SCAN_WORK) openroad -exit -no_init -no_splash -threads $(SIM_THREADS) \
	  -log $(SCAN_WORK)/trace.log scripts/scan_shift.tcl > /dev/null || { grep '^scan:' $(SCAN_WORK)/trace.log; exit 1; }
	@grep '^scan:' $(SCAN_WORK)/trace.log
	@test -f $(SCAN_NETLIST) || { echo "check-scan: FAIL no netlist $(SCAN_NETLIST)"; exit 1; }
	iverilog -g2005 -s lsu_scan_tb -I $(SCAN_WORK) -o $(SCAN_WORK)/lsu_scan_tb.vvp \
	  tests/scan/lsu_scan_tb.v $(SCAN_NETLIST) $(SIM_CELLS) $(wildcard models/fakeram*.v)
	@status=0; timeout $(SCAN_TIMEOUT) vvp -n $(SCAN_WORK)/lsu_scan_tb.vvp > $(SCAN_WORK)/shift.log 2>&1 || status=$$?; \
	grep -v '^scan: chain .* has' $(SCAN_WORK)/shift.log | grep -v 'finish called'; \
	if [ $$status -eq 124 ]; then echo "check-scan: FAIL time-out after $(SCAN_TIMEOUT) s"; exit 1; fi; \
	grep -q '^SCAN PASS' $(SCAN_WORK)/shift.log || { echo "check-scan: FAIL on $(SCAN_NETLIST)"; exit 1; }

# four-state simulation of the RTL through each reset
FOUR_STATE_RTL ?= rtl
FOUR_STATE_WORK ?= $(SIM_BUILD)/four_state

four-state:
	@sh tb/four_state.sh $(FOUR_STATE_RTL) $(FOUR_STATE_WORK) || { echo "four-state: FAIL on $(FOUR_STATE_RTL)"; exit 1; }

# idle power against the workload's, from a simulation of the netlist
POWER_DB ?= $(SIM_DB)
POWER_SPEF ?= $(if $(filter build/lsu/final/%,$(POWER_DB)),$(wildcard build/lsu/final/lsu.spef))
POWER_RC ?= build/platform/asap7_m7/setRC.tcl
POWER_RCX ?= build/platform/asap7_m7/rcx_patterns.rules
POWER_WORK ?= $(SIM_BUILD)/power
POWER_BENCH ?= $(wildcard tb/*.sv)
POWER_PERIOD_NS := 1.111
IDLE_LIMIT_PCT ?= 15
MACRO_LIBERTY = $(foreach macro,fakeram_256x64 fakeram7_64x256 fakeram7_256x32,$(KIT)/lib/NLDM/$(macro).lib)
POWER_LIBERTY = $(SIM_LIBERTY) $(MACRO_LIBERTY)
SS_LIBERTY = $(foreach vt,LVT RVT SLVT,$(wildcard $(KIT)/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*)) $(MACRO_LIBERTY)

# the ratio is judged at TT, and the same windows are also reported at SS
define idle_power
POWER_DB=$(POWER_DB) POWER_SPEF="$(POWER_SPEF)" POWER_RC=$(POWER_RC) POWER_RCX=$(POWER_RCX) POWER_WORK=$(POWER_WORK) \
  POWER_LIBS="$(1)" POWER_SDC=flow/func.sdc POWER_CORNER=$(2) POWER_SCOPE=lsu_power_top/bench/dut \
  POWER_BUSY_VCD=$(POWER_WORK)/busy.vcd POWER_IDLE_VCD=$(POWER_WORK)/idle.vcd IDLE_LIMIT_PCT=$(IDLE_LIMIT_PCT) \
  openroad -exit -no_init -no_splash -threads $(SIM_THREADS) -log $(POWER_WORK)/power_$(2).log scripts/idle_power.tcl > /dev/null \
  || { grep '^check-idle:\|ERROR' $(POWER_WORK)/power_$(2).log; exit 1; }
@grep '^check-idle:' $(POWER_WORK)/power_$(2).log
endef

# the workload runs for seconds, so the C++ is compiled without optimization to shorten the build
check-idle: $(SIM_CELLS)
	@test -f $(POWER_DB) || { echo "check-idle: FAIL no database $(POWER_DB)"; exit 1; }
	@test -f $(POWER_RC) || { echo "check-idle: FAIL no RC settings $(POWER_RC)"; exit 1; }
	mkdir -p $(POWER_WORK)
	rm -f $(POWER_WORK)/lsu.v $(POWER_WORK)/lsu_power.vcd
	echo 'read_db $(POWER_DB); write_verilog $(POWER_WORK)/lsu.v' | openroad -no_init -no_splash -exit > $(POWER_WORK)/netlist.log
	@test -s $(POWER_WORK)/lsu.v || { echo "check-idle: FAIL no netlist from $(POWER_DB)"; exit 1; }
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(SIM_THREADS) \
	  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" --trace --top-module lsu_power_top \
	  --trace-underscore -o lsu_power --Mdir $(POWER_WORK)/obj tests/power/lsu_power_top.sv $(POWER_BENCH) \
	  $(POWER_WORK)/lsu.v $(SIM_CELLS) $(wildcard models/fakeram*.v) > $(POWER_WORK)/verilate.log 2>&1 \
	  || { tail -n 20 $(POWER_WORK)/verilate.log; echo "check-idle: FAIL the netlist bench did not build"; exit 1; }
	@status=0; timeout 1800 $(POWER_WORK)/obj/lsu_power +test=workload +period_ns=$(POWER_PERIOD_NS) \
	  +vcd=$(POWER_WORK)/lsu_power.vcd > $(POWER_WORK)/workload.log 2>&1 || status=$$?; \
	if [ $$status -eq 124 ]; then echo "check-idle: FAIL time-out in the workload run"; exit 1; fi
	python3 scripts/idle_power.py --log $(POWER_WORK)/workload.log --vcd $(POWER_WORK)/lsu_power.vcd \
	  --period-ns $(POWER_PERIOD_NS) --busy $(POWER_WORK)/busy.vcd --idle $(POWER_WORK)/idle.vcd
	$(call idle_power,$(POWER_LIBERTY),TT)

# the windows of the last check-idle at SS, reported beside the judged ratio
idle-ss:
	@test -f $(POWER_WORK)/busy.vcd -a -f $(POWER_WORK)/idle.vcd || { echo "check-idle: FAIL no windows, run check-idle first"; exit 1; }
	$(call idle_power,$(SS_LIBERTY),SS)
