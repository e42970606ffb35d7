# Hand-off views for the chip top

VIEWS_DIR := $(BUILD_DIR)/views
VIEWS_WORK := $(VIEWS_DIR)/work
VIEWS_ODB := $(FINISH_DIR)/$(DESIGN).odb
VIEW_MODES := hd sd shift
VIEW_CORNERS := slow typical fast

# Liberty by corner. The kit's SRAM views stop at -55 C and the cells' at -40 C, so the fast corner mixes the two.
VIEW_LIBERTY_slow := $(STDCELL_SLOW_LIB) $(SRAM_SLOW_LIBS)
VIEW_LIBERTY_typical := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
VIEW_LIBERTY_fast := $(STDCELL_FAST_LIB) $(SRAM_FAST_LIBS)

# Capacitance scale of each corner's SPEF, as the sign-off reads the kit's nominal extraction rules
VIEW_CAPACITANCE_SCALE := slow 1.12 typical 1.0 fast 0.88

VIEWS_ENV = VIEWS_ODB=$(VIEWS_ODB) VIEWS_DIR=$(VIEWS_DIR) VIEWS_WORK=$(VIEWS_WORK) CONSTRAINTS_DIR=constraints \
    VIEW_MODES="$(VIEW_MODES)" VIEW_CAPACITANCE_SCALE="$(VIEW_CAPACITANCE_SCALE)"

# Write one timing model in a session of its own: $(call write_model,MODE,CORNER)
write_model = echo "views: timing model $(1) at the $(2) corner"; \
    $(VIEWS_ENV) MODEL_MODE=$(1) MODEL_CORNER=$(2) MODEL_LIBERTY="$(VIEW_LIBERTY_$(2))" \
    MODEL_SPEF=$(VIEWS_DIR)/$(DESIGN)_$(2).spef MODEL_SDC=$(VIEWS_WORK)/$(DESIGN)_$(1).sdc \
    MODEL_LIB=$(VIEWS_DIR)/$(DESIGN)_$(1)_$(2).lib \
    $(OPENROAD_RUN) scripts/write_timing_model.tcl > $(VIEWS_WORK)/model_$(1)_$(2).log 2>&1 || \
    { tail -n 20 $(VIEWS_WORK)/model_$(1)_$(2).log; echo "views: failed"; exit 1; };

.PHONY: views views-write check-views views-bad

views: gds
	@$(MAKE) --no-print-directory views-write

# Build the views from the finished database without touching any stage
views-write:
	@rm -rf $(VIEWS_DIR)
	@mkdir -p $(VIEWS_WORK)
	@start=$$(date +%s); \
	cp $(GDS_FILE) $(VIEWS_DIR)/$(DESIGN).gds; \
	echo "views: abstract, netlists, pin order, constraints and parasitics, log in $(VIEWS_WORK)/write_views.log"; \
	$(VIEWS_ENV) $(OPENROAD_RUN) scripts/write_views.tcl > $(VIEWS_WORK)/write_views.log 2>&1 || \
	    { tail -n 20 $(VIEWS_WORK)/write_views.log; echo "views: failed"; exit 1; }; \
	$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(call write_model,$(mode),$(corner)))) \
	echo "views: written to $(VIEWS_DIR) in $$(( $$(date +%s) - start )) s"

# Hold every view to the finished database
VIEWS_CHECK_DIR := $(CHECKS_DIR)/views
CHECK_VIEWS = $(PYTHON) scripts/check_views.py --odb $(VIEWS_ODB) --work $(VIEWS_CHECK_DIR) \
    --constraints constraints --pin-plan $(PIN_ORDER) --nominal-spef $(FINISH_DIR)/$(DESIGN).spef \
    --openroad $(OPENROAD) --threads $(NUM_THREADS) \
    $(foreach corner,$(VIEW_CORNERS),--liberty-$(corner) "$(VIEW_LIBERTY_$(corner))")

check-views:
	$(CHECK_VIEWS) --views $(VIEWS_DIR)

# Show that each view check rejects a broken view
VIEWS_BAD_DIR := $(CHECKS_DIR)/views_bad
BREAK_VIEW = $(PYTHON) tests/cases/views_break.py

# The flow's own abstract from write_abstract_lef is rejected too: its obstructions cover the pins and stop 7.68 um
# short of the east edge
FINISH_LEF := $(FINISH_DIR)/$(DESIGN).lef
views-bad:
	@rm -rf $(VIEWS_BAD_DIR)
	@mkdir -p $(VIEWS_BAD_DIR)
	@status=0; \
	for kind in gds lef liberty verilog supply_verilog spef sdc pins; do \
	    $(BREAK_VIEW) $$kind $(VIEWS_DIR) $(VIEWS_BAD_DIR)/$$kind || \
	        { echo "views-bad: no bad $$kind view made"; status=1; continue; }; \
	    ( $(call expect_reject,$(CHECK_VIEWS) --views $(VIEWS_BAD_DIR)/$$kind --only $$kind,views-bad $$kind) ) \
	        || status=1; \
	done; \
	( $(call expect_reject,$(CHECK_VIEWS) --views $(VIEWS_DIR) --lef $(FINISH_LEF) --only lef,views-bad finish lef) ) \
	    || status=1; \
	exit $$status
