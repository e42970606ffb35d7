# Implementation flow

DESIGN ?= guntur_frc
BUILD_ROOT ?= build
BUILD_DIR := $(BUILD_ROOT)/$(DESIGN)
NUM_THREADS ?= 8
PYTHON ?= python3
OPENROAD ?= openroad
YOSYS ?= yosys

# Kit views, read in place
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
DESIGN_JSON := design.json
SRAM_MACROS := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["macros"]))')
RTL_FILES ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')

FLOW_LIB := flow/lib
DESIGN_DIR := flow/$(DESIGN)
PIN_ORDER := flow/$(DESIGN).pins
SDC := constraints/$(DESIGN).sdc

export DESIGN BUILD_DIR NUM_THREADS PLATFORM_DIR SRAM_DIR SRAM_MACROS FLOW_LIB DESIGN_DIR PIN_ORDER SDC
export RTL_FILES := $(RTL_FILES)
export STDCELL_SLOW_LIB := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
export STDCELL_FAST_LIB := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
export SRAM_SLOW_LIBS := $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export SRAM_FAST_LIBS := $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export ABC_PERIOD_PS := 6944

# Pin the thread count so that placement repeats exactly
export OMP_NUM_THREADS := $(NUM_THREADS)

# Stage inputs, hashed by content
SETUP_INPUTS := $(wildcard $(FLOW_LIB)/*.tcl) $(DESIGN_DIR)/setup.tcl $(DESIGN_DIR)/rc.tcl $(SDC) $(DESIGN_JSON)
SYNTH_INPUTS := $(DESIGN_DIR)/synth.tcl $(RTL_FILES) $(DESIGN_JSON)
FLOORPLAN_INPUTS := $(BUILD_DIR)/synth/stamp $(SETUP_INPUTS) $(DESIGN_DIR)/floorplan.tcl $(PIN_ORDER)
PDN_INPUTS := $(BUILD_DIR)/floorplan/stamp $(SETUP_INPUTS) $(DESIGN_DIR)/pdn.tcl
PLACE_INPUTS := $(BUILD_DIR)/pdn/stamp $(SETUP_INPUTS) $(DESIGN_DIR)/place.tcl $(DESIGN_DIR)/repair.tcl

# The stages read only these entries of design.json, so the bench list and the notes in it rerun no stage
DESIGN_FLOW_VIEW = $(PYTHON) -c 'import json; d = json.load(open("$(DESIGN_JSON)")); \
    print(json.dumps({k: d.get(k) for k in ("top", "files", "inc", "macros", "platform", "flow")}, sort_keys=True))'

# Run a stage when the hash of its inputs differs from its stamp: $(call run_stage,NAME,INPUTS,COMMAND)
define run_stage
	@mkdir -p $(BUILD_DIR)/$(1)
	@hash=$$({ cat $(filter-out $(DESIGN_JSON),$(2)); $(DESIGN_FLOW_VIEW); echo "$(NUM_THREADS) $(RTL_FILES) $(PLATFORM_DIR) $(SRAM_DIR)"; } | sha256sum | cut -d' ' -f1); \
	if [ -f $(BUILD_DIR)/$(1)/stamp ] && [ "$$(cat $(BUILD_DIR)/$(1)/stamp)" = "$$hash" ]; then \
	    echo "$(1): inputs unchanged, kept"; \
	else \
	    rm -f $(BUILD_DIR)/$(1)/stamp; \
	    echo "$(1): running, log in $(BUILD_DIR)/$(1)/$(1).log"; \
	    ( $(3) ) > $(BUILD_DIR)/$(1)/$(1).log 2>&1 || { tail -n 30 $(BUILD_DIR)/$(1)/$(1).log; echo "$(1): failed"; exit 1; }; \
	    echo "$$hash" > $(BUILD_DIR)/$(1)/stamp; \
	    echo "$(1): done"; \
	fi
endef

OPENROAD_RUN = $(OPENROAD) -no_init -no_splash -threads $(NUM_THREADS) -exit

.PHONY: synth floorplan pdn place ci-place check-floorplan check-floorplan-bad

synth:
	$(call run_stage,synth,$(SYNTH_INPUTS),$(YOSYS) -c $(DESIGN_DIR)/synth.tcl)

floorplan: synth
	$(call run_stage,floorplan,$(FLOORPLAN_INPUTS),$(OPENROAD_RUN) $(DESIGN_DIR)/floorplan.tcl)

pdn: floorplan
	$(call run_stage,pdn,$(PDN_INPUTS),$(OPENROAD_RUN) $(DESIGN_DIR)/pdn.tcl)

IMAGE_LEFS := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(m).lef)
PLACE_IMAGE = klayout -zz -r scripts/layout_image.py -rd here=scripts -rd def_path=$(BUILD_DIR)/place/$(DESIGN).def \
    -rd settings=$(BUILD_DIR)/place/settings.json -rd lefs="$(IMAGE_LEFS)" -rd out=$(BUILD_DIR)/place/$(DESIGN).png

place: pdn
	$(call run_stage,place,$(PLACE_INPUTS) scripts/layout_image.py,$(OPENROAD_RUN) $(DESIGN_DIR)/place.tcl && $(PLACE_IMAGE))

CHECK_LEFS := $(foreach lef,$(IMAGE_LEFS),--lef $(lef))

# Hold the placed design to the floorplan and scan targets
check-floorplan: place
	$(PYTHON) scripts/floorplan_check.py --def $(BUILD_DIR)/place/$(DESIGN).def \
	    --settings $(BUILD_DIR)/place/settings.json --pins $(PIN_ORDER) $(CHECK_LEFS)

# Fail on any stage check that failed: unconstrained endpoints, illegal macros, unconnected supply pins
ci-place: place
	@status=0; \
	for stage in floorplan pdn place; do \
	    cat $(BUILD_DIR)/$$stage/checks.rpt; \
	    if grep -q '^FAIL' $(BUILD_DIR)/$$stage/checks.rpt; then status=1; fi; \
	done; \
	if [ $$status -ne 0 ]; then echo "ci-place: FAIL"; exit 1; fi; \
	echo "ci-place: PASS"

# Show that the floorplan check rejects a bad placement
check-floorplan-bad:
	@if $(PYTHON) scripts/floorplan_check.py --def tests/cases/floorplan_bad.def \
	    --settings tests/cases/floorplan_bad.json --pins tests/cases/floorplan_bad.pins $(CHECK_LEFS); then \
	    echo "check-floorplan-bad: the bad case passed"; exit 1; \
	else \
	    echo "check-floorplan-bad: rejected as expected"; \
	fi
