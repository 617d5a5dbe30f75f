# Implementation stages of fme

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

DESIGN := fme
BLOCK_DIR := blocks/$(DESIGN)
BUILD := build/$(DESIGN)
LOGS := $(BUILD)/logs
THREADS ?= 4
FLOW_HOME ?= /opt/orfs/flow
export BUILD BLOCK_DIR THREADS FLOW_HOME

# OpenROAD draws the layout pictures headless
export QT_QPA_PLATFORM := offscreen

RTL_FILES := $(if $(wildcard design.json),$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'),$(wildcard rtl/*.sv))
export RTL_FILES

BLOCK_FILES := $(BLOCK_DIR)/config.tcl $(BLOCK_DIR)/macros.tcl
SDC_FILES := flow/fme_flow.sdc constraints/fme_func.sdc
OPENROAD_FILES := flow/setup.tcl flow/load.tcl flow/checks.tcl flow/reports.tcl $(BLOCK_FILES) $(SDC_FILES)
OPENROAD := openroad -no_init -no_splash -exit

# Stage keys
# A stage runs again only when the content of its inputs changes. Its key file holds a hash of its scripts, settings,
# tool versions and the previous stage's netlist or key, and is rewritten only when that hash changes, so make compares
# the keys' dates and never the sources' own.
define write_key
	@mkdir -p $(@D) $(LOGS)
	@{ yosys -V; openroad -version 2>/dev/null; sha256sum $(filter-out FORCE,$^); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi
endef

.PHONY: synth floorplan global_place place clean_flow FORCE

synth: $(BUILD)/synth.v
floorplan: $(BUILD)/floorplan.odb
global_place: $(BUILD)/global_place.odb
place: $(BUILD)/place.odb

$(BUILD)/synth.key: $(RTL_FILES) flow/synth.tcl flow/cell_count.py $(BLOCK_DIR)/config.tcl FORCE
	$(write_key)

$(BUILD)/synth.v: $(BUILD)/synth.key
	yosys -c flow/synth.tcl 2>&1 | tee $(LOGS)/synth.log > /dev/null
	python3 flow/cell_count.py $(BUILD)/reports/synth_stat.json | tee $(BUILD)/reports/synth_cells.txt

$(BUILD)/floorplan.key: $(BUILD)/synth.v flow/floorplan.tcl flow/scan.tcl flow/macros.tcl $(BLOCK_DIR)/pins.tcl $(BLOCK_DIR)/power_grid.tcl $(OPENROAD_FILES) FORCE
	$(write_key)

$(BUILD)/floorplan.odb: $(BUILD)/floorplan.key
	$(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(LOGS)/floorplan.log

$(BUILD)/global_place.key: $(BUILD)/floorplan.key flow/global_place.tcl flow/spares.tcl $(OPENROAD_FILES) FORCE
	$(write_key)

$(BUILD)/global_place.odb: $(BUILD)/global_place.key | $(BUILD)/floorplan.odb
	$(OPENROAD) flow/global_place.tcl 2>&1 | tee $(LOGS)/global_place.log

$(BUILD)/place.key: $(BUILD)/global_place.key flow/place.tcl flow/slvt_cap.tcl $(OPENROAD_FILES) FORCE
	$(write_key)

$(BUILD)/place.odb: $(BUILD)/place.key | $(BUILD)/global_place.odb
	$(OPENROAD) flow/place.tcl 2>&1 | tee $(LOGS)/place.log

clean_flow:
	rm -rf $(BUILD)
