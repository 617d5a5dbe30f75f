# Back-end stages of fme: scan chains, clock trees, routing, GDS, hand-off views, sign-off and post-route repair

# Routing and the tree builder run on eight threads, the rest of the flow on THREADS.
BACKEND_THREADS := 8
BACKEND_RUN := THREADS=$(BACKEND_THREADS) $(OPENROAD)

# The router's workers fragment glibc's heap: at a tenth of the ECO's first pass it held 13.9 GB, against 10.4 GB
# with jemalloc.
JEMALLOC := $(wildcard /lib/x86_64-linux-gnu/libjemalloc.so.2)
VIEWS := $(BUILD)/views
SCAN_TEST := build/scan

.PHONY: scan cts global_route route eco final gds views signoff_checks backend_selftest clean_backend

scan: $(BUILD)/scan.odb
cts: $(BUILD)/cts.odb
global_route: $(BUILD)/global_route.odb
route: $(BUILD)/route.odb
eco: $(BUILD)/eco.odb
final: $(BUILD)/final.odb
gds: $(BUILD)/final.gds

$(BUILD)/scan.key: $(BUILD)/place.key flow/scan_chains.tcl flow/clock_gates.tcl $(OPENROAD_FILES) FORCE
	$(write_key)

$(BUILD)/scan.odb: $(BUILD)/scan.key | $(BUILD)/place.odb
	$(OPENROAD) flow/scan_chains.tcl 2>&1 | tee $(LOGS)/scan.log

$(BUILD)/cts.key: $(BUILD)/scan.key flow/cts.tcl $(BLOCK_DIR)/clock.tcl flow/clock_balance.tcl flow/slvt_cap.tcl $(OPENROAD_FILES) FORCE
	$(write_key)

$(BUILD)/cts.odb: $(BUILD)/cts.key | $(BUILD)/scan.odb
	$(BACKEND_RUN) flow/cts.tcl 2>&1 | tee $(LOGS)/cts.log

$(BUILD)/global_route.key: $(BUILD)/cts.key flow/global_route.tcl flow/decap.tcl flow/slvt_cap.tcl $(OPENROAD_FILES) FORCE
	$(write_key)

$(BUILD)/global_route.odb: $(BUILD)/global_route.key | $(BUILD)/cts.odb
	$(BACKEND_RUN) flow/global_route.tcl 2>&1 | tee $(LOGS)/global_route.log

$(BUILD)/route.key: $(BUILD)/global_route.key flow/route.tcl $(OPENROAD_FILES) FORCE
	$(write_key)

$(BUILD)/route.odb: $(BUILD)/route.key | $(BUILD)/global_route.odb
	LD_PRELOAD=$(JEMALLOC) $(BACKEND_RUN) flow/route.tcl 2>&1 | tee $(LOGS)/route.log

$(BUILD)/eco.key: $(BUILD)/route.key flow/eco.tcl flow/reference_pins.tcl $(BLOCK_DIR)/eco.tcl $(OPENROAD_FILES) FORCE
	$(write_key)

# Post-route repair on the extracted block, with only the changed nets rerouted
$(BUILD)/eco.odb: $(BUILD)/eco.key | $(BUILD)/route.odb
	LD_PRELOAD=$(JEMALLOC) $(BACKEND_RUN) flow/eco.tcl 2>&1 | tee $(LOGS)/eco.log

$(BUILD)/final.key: $(BUILD)/eco.key flow/final.tcl $(OPENROAD_FILES) FORCE
	$(write_key)

$(BUILD)/final.odb: $(BUILD)/final.key | $(BUILD)/eco.odb
	$(BACKEND_RUN) flow/final.tcl 2>&1 | tee $(LOGS)/final.log

# GDS
# The fakeregfile has no layout, so its instances stay empty cells in the stream, as black boxes.
$(BUILD)/final.gds: $(BUILD)/final.odb flow/gds.py
	klayout -zz -rd def_file=$(BUILD)/final.def -rd out=$@ -rd platform=$(FLOW_HOME)/platforms/asap7 \
	  -rd lef=$(FLOW_HOME)/platforms/asap7/lef/fakeregfile_64x64.lef -r flow/gds.py 2>&1 | tee $(LOGS)/gds.log

# Tools and machine of the build, for the run record
.PHONY: tool_versions
tool_versions:
	@mkdir -p $(LOGS)
	{ echo "commit      $$(git rev-parse HEAD 2>/dev/null || echo none)"; \
	  echo "openroad    $$(openroad -version 2>/dev/null), binary sha256 $$(sha256sum $$(command -v openroad.bin || \
	    command -v openroad) | cut -c 1-16)"; \
	  echo "yosys       $$(yosys -V)"; \
	  echo "klayout     $$(klayout -v)"; \
	  echo "signoff     $$(signoff --version)"; \
	  echo "verilator   $$(verilator --version)"; \
	  echo "iverilog    $$(iverilog -V 2>&1 | head -1)"; \
	  echo "jemalloc    $(if $(JEMALLOC),$(JEMALLOC),not found, glibc malloc)"; \
	  echo "os          $$(. /etc/os-release && echo $$PRETTY_NAME), kernel $$(uname -r)"; \
	  echo "cpu         $$(grep -m 1 'model name' /proc/cpuinfo | cut -d: -f2 | xargs), $$(nproc) cores"; \
	  echo "memory      $$(awk '/MemTotal/ {printf "%.1f GB", $$2 / 1048576}' /proc/meminfo)"; \
	} | tee $(LOGS)/tool_versions.txt

# Targets that the sign-off command does not measure, one target each, so that make -k runs them all
CHECKS := check_floorplan check_slvt check_clock_tree check_scan check_views check_abstract
.PHONY: $(CHECKS)
signoff_checks: $(CHECKS)

check_floorplan: $(BUILD)/final.odb
	DB=$< DEF=$(BUILD)/final.def STAGE=final $(OPENROAD) tests/floorplan/check.tcl 2>&1 | tee $(LOGS)/$@.log

check_slvt: $(BUILD)/final.odb
	DB=$< $(OPENROAD) tests/backend/slvt.tcl 2>&1 | tee $(LOGS)/$@.log

check_clock_tree: $(BUILD)/final.odb
	DB=$< SPEF=$(BUILD)/final.spef $(OPENROAD) tests/backend/clock_tree.tcl 2>&1 | tee $(LOGS)/$@.log

check_scan: $(VIEWS)/fme.v
	SCAN_WORK=$(SCAN_TEST) tests/scan/shift.sh $< $(BUILD)/scan_chains.txt 2>&1 | tee $(LOGS)/$@.log

# The abstract against release 1.2's pin table, pin plan and die as committed at its release commit, and the check
# failing on a copy with a pin moved and one with the die changed
check_abstract: $(VIEWS)/fme.lef
	{ python3 tests/abstract/check.py $< && ABSTRACT_WORK=$(BUILD)/abstract tests/abstract/selftest.sh $<; } 2>&1 | \
	  tee $(LOGS)/$@.log

# Each of those checks failing on a bad input
backend_selftest: $(BUILD)/final.odb $(BUILD)/scan.odb $(VIEWS)/fme.v check_views_selftest
	tests/backend/selftest.sh $(BUILD)/final.odb $(BUILD)/scan.odb
	SCAN_WORK=$(SCAN_TEST) tests/scan/selftest.sh $(VIEWS)/fme.v $(BUILD)/scan_chains.txt
	DB=$(BUILD)/place.odb tests/floorplan/selftest.sh

clean_backend:
	rm -rf $(BUILD)/scan.* $(BUILD)/cts.* $(BUILD)/global_route.* $(BUILD)/route.* $(BUILD)/eco.* $(BUILD)/final.* $(VIEWS)
