# Hand-off views of fme and their read-back at a two-instance top

.PHONY: views pin_order check_views check_views_ss check_views_ff check_views_shift check_views_selftest

VIEW_FILES := fme.gds fme.lef fme.v fme_pg.v fme.spef fme_func.sdc fme_shift.sdc fme_ss_early.lib fme_ss_late.lib \
  fme_ff_early.lib fme_ff_late.lib fme_ss_clocks.txt fme_ff_clocks.txt fme_pins.csv fme_scan_chains.txt \
  fme_spares.csv
HANDOFF_CHECK := $(BUILD)/check_views

views: $(addprefix $(VIEWS)/,$(VIEW_FILES))

$(VIEWS)/fme.gds: $(BUILD)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS)/fme.lef $(VIEWS)/fme.v $(VIEWS)/fme_pg.v $(VIEWS)/fme_spares.csv &: $(BUILD)/final.odb flow/views.tcl
	@mkdir -p $(@D) $(LOGS)
	$(OPENROAD) flow/views.tcl 2>&1 | tee $(LOGS)/views.log

# The kit's extraction rules hold a single corner, so one SPEF serves SS and FF alike.
$(VIEWS)/fme.spef: $(BUILD)/final.odb
	@mkdir -p $(@D)
	cp $(BUILD)/final.spef $@

# The stage that stitched the chains wrote their order, long before the final database.
$(VIEWS)/fme_scan_chains.txt: $(BUILD)/final.odb
	@mkdir -p $(@D)
	cp $(BUILD)/scan_chains.txt $@

# Constraints of each mode, with the reference registers of the port budgets named
$(VIEWS)/fme_%.sdc: $(BUILD)/final.odb constraints/fme_%.sdc flow/views_sdc.tcl
	@mkdir -p $(@D) $(LOGS)
	MODE=$* $(OPENROAD) flow/views_sdc.tcl 2>&1 | tee $(LOGS)/views_sdc_$*.log

# One session for each corner, so that neither corner takes the other's clock-to-output. The early view serves hold
# and the late view setup.
$(VIEWS)/fme_%_early.lib $(VIEWS)/fme_%_late.lib $(VIEWS)/fme_%_clocks.txt: $(BUILD)/final.odb $(VIEWS)/fme_func.sdc \
    flow/timing_model.tcl flow/views.sdc
	CORNERS=$* $(OPENROAD) flow/timing_model.tcl 2>&1 | tee $(LOGS)/timing_model_$*.log

# Pin order, as a CSV view and as the table of the integration notes
$(VIEWS)/fme_pins.csv doc/pin_order.rst &: $(BUILD)/final.odb flow/pin_order.tcl
	@mkdir -p $(@D) $(LOGS)
	$(OPENROAD) flow/pin_order.tcl 2>&1 | tee $(LOGS)/pin_order.log

pin_order: doc/pin_order.rst

# Read-back
# The block's own port slack, timed flat from the hand-off netlist, SPEF and SDC, and then two instances from the LEF
# and the early and late Liberty views of each corner against it. Shift is read for its constraints only.
HANDOFF_BLOCK := $(VIEWS)/fme.v $(VIEWS)/fme.spef tests/handoff/block_ports.tcl tests/handoff/ports.tcl

$(HANDOFF_CHECK)/block_func_%.txt: $(HANDOFF_BLOCK) $(VIEWS)/fme_func.sdc
	@mkdir -p $(@D) $(LOGS)
	VIEWS=$(VIEWS) MODE=func CORNERS=$* FIGURES=$@ $(OPENROAD) tests/handoff/block_ports.tcl 2>&1 | \
	  tee $(LOGS)/check_views_block_$*.log

$(HANDOFF_CHECK)/block_shift_ss.txt: $(HANDOFF_BLOCK) $(VIEWS)/fme_shift.sdc
	@mkdir -p $(@D) $(LOGS)
	VIEWS=$(VIEWS) MODE=shift CORNERS=ss FIGURES=$@ $(OPENROAD) tests/handoff/block_ports.tcl 2>&1 | \
	  tee $(LOGS)/check_views_shift.log

check_views_ss check_views_ff: check_views_%: $(HANDOFF_CHECK)/block_func_%.txt views tests/handoff/top.tcl
	VIEWS=$(VIEWS) CORNER=$* WORK=$(HANDOFF_CHECK) FIGURES=$< $(OPENROAD) tests/handoff/top.tcl 2>&1 | \
	  tee $(LOGS)/check_views_$*.log

check_views_shift: $(HANDOFF_CHECK)/block_shift_ss.txt

check_views: check_views_ss check_views_ff check_views_shift

# The read-back failing on bad views
check_views_selftest: $(HANDOFF_CHECK)/block_func_ss.txt views
	tests/handoff/selftest.sh $(VIEWS) $<
