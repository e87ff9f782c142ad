SUPPLY_DB ?= $(FLOW_BUILD)/floorplan/grid.odb
SUPPLY_SOURCES := openroad -python -exit -no_init -no_splash scripts/supply_sources.py

.PHONY: supply-sources check-sources

# sign-off's feed points, one at each VDD and VSS pin shape of the grid database
supply-sources:
	$(SUPPLY_SOURCES) write $(SUPPLY_DB) $(SIGNOFF_CONFIG)

check-sources:
	$(SUPPLY_SOURCES) check $(SUPPLY_DB) $(SIGNOFF_CONFIG)

layout-checks: check-sources
