SHELL := /bin/bash
.DEFAULT_GOAL := all

SIGNOFF_CONFIG := signoff/lsu.toml
SIGNOFF_OUT := build/signoff/lsu
VERILATOR_THREADS := 4

# the stamps and the flow's folders first, since the other fragments name them in their rules
include mk/stamps.mk mk/flow.mk
-include $(filter-out mk/stamps.mk mk/flow.mk,$(wildcard mk/*.mk))

.PHONY: all lock check bench-build bench ci placed-checks own-checks signoff clean pictures images

all: place

lock:
	signoff lock

# function checks that need only the sources, coverage among them since the RTL freeze
check:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff/check

# quick local bench, the same runs as design.json lists
bench-build:
	mkdir -p build/bench
	verilator --binary --timing -Wno-fatal -j $(VERILATOR_THREADS) --top-module lsu_tb -Irtl \
	  rtl/*.v models/*.v tb/*.sv -o lsu_tb --Mdir build/bench/obj

bench: bench-build
	python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' | \
	while read -r args; do \
	  echo "== $$args"; \
	  build/bench/obj/lsu_tb $$args +period_ns=1.111 | tail -n 3; \
	done

# sign-off's source checks run beside the flow, and the placed database's checks after it
ci: check placed-checks

placed-checks: flow-ci
	$(MAKE) --no-print-directory early floorplan-check

# the project's own checks of targets that sign-off does not measure
own-checks: sim-checks layout-checks check-insertion

# Every result from the sources to the GDS, the ECO and the hand-off views, then sign-off beside the own
# checks, and last the power report, which reads sign-off's power and drop and check-idle's windows. All of
# them run even when one fails. Sign-off's output goes to a log and is shown once the own checks end.
signoff: final
	$(MAKE) eco
	$(MAKE) -j2 views
	mkdir -p $(dir $(SIGNOFF_OUT))
	status=0; \
	signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT) > $(SIGNOFF_OUT).log 2>&1 & run=$$!; \
	$(MAKE) -k own-checks || status=1; \
	wait $$run || status=1; \
	cat $(SIGNOFF_OUT).log; \
	$(MAKE) power-report || status=1; \
	exit $$status

# the floorplan, clock-tree and congestion pictures, and the README's copies of them
PICTURES := $(FLOW_BUILD)/place/floorplan.png $(FLOW_BUILD)/cts/clock.png $(FLOW_BUILD)/route/congestion.png

pictures: $(PICTURES)

images: pictures
	cp $(PICTURES) doc/images/

clean:
	rm -rf build/*
