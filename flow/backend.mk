# Clock tree, routing and layout views

CTS_INPUTS := $(BUILD_DIR)/place/stamp $(SETUP_INPUTS) $(DESIGN_DIR)/scan.tcl $(DESIGN_DIR)/clock.tcl $(DESIGN_DIR)/repair.tcl $(DESIGN_DIR)/clock_detours.tcl
ROUTE_INPUTS := $(BUILD_DIR)/cts/stamp $(SETUP_INPUTS) $(DESIGN_DIR)/route.tcl $(DESIGN_DIR)/repair.tcl $(DESIGN_DIR)/unloaded.tcl $(DESIGN_DIR)/macro_diodes.tcl
ECO_INPUTS := $(BUILD_DIR)/route/stamp $(SETUP_INPUTS) $(DESIGN_DIR)/eco.tcl $(DESIGN_DIR)/repair.tcl $(DESIGN_DIR)/unloaded.tcl $(DESIGN_DIR)/surplus_hold.tcl $(DESIGN_DIR)/weak_drivers.tcl $(DESIGN_DIR)/clock_detours.tcl $(DESIGN_DIR)/macro_diodes.tcl
SKEW_INPUTS := $(BUILD_DIR)/eco/stamp $(SETUP_INPUTS) $(DESIGN_DIR)/skew.tcl $(DESIGN_DIR)/clock_skew.tcl $(DESIGN_DIR)/clock_detours.tcl $(DESIGN_DIR)/eco.tcl
ANTENNA_INPUTS := $(BUILD_DIR)/skew/stamp $(SETUP_INPUTS) $(DESIGN_DIR)/antenna.tcl $(DESIGN_DIR)/macro_diodes.tcl
FINISH_INPUTS := $(BUILD_DIR)/antenna/stamp $(SETUP_INPUTS) $(DESIGN_DIR)/finish.tcl

FINISH_DIR := $(BUILD_DIR)/finish
GDS_FILE := $(FINISH_DIR)/$(DESIGN).gds
CELL_GDS := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds
SRAM_GDS := $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(m).gds)

# The SRAM views hold empty bit-cell shells by design
export GDS_ALLOW_EMPTY := RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

# Stream the DEF with the kit's cell and SRAM layouts.
# The technology file is written with absolute LEF paths, because KLayout looks for relative ones beside the DEF and
# drops every via it cannot find with only a warning.
STREAM_TECH = $(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/sg13g2.lyt \
    --output $(FINISH_DIR)/klayout.lyt --reference-dir $(FINISH_DIR) --map-files $(PLATFORM_DIR)/sg13g2.map \
    --lef-files $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(IMAGE_LEFS)
STREAM = klayout -zz -rd design_name=$(DESIGN) -rd in_def=$(FINISH_DIR)/$(DESIGN).def \
    -rd in_files="$(CELL_GDS) $(SRAM_GDS)" -rd seal_file="" -rd out_file=$(GDS_FILE) \
    -rd tech_file=$(FINISH_DIR)/klayout.lyt -rd layer_map=$(PLATFORM_DIR)/sg13g2.map -r $(FLOW_HOME)/util/def2stream.py

.PHONY: cts route eco skew antenna finish gds clock-report clock-report-bad power-sources congestion-map check-antenna-strict

cts: place
	$(call run_stage,cts,$(CTS_INPUTS),$(OPENROAD_RUN) $(DESIGN_DIR)/clock.tcl)

route: cts
	$(call run_stage,route,$(ROUTE_INPUTS),$(OPENROAD_RUN) $(DESIGN_DIR)/route.tcl)

# Repair the routed database on its own extraction
eco: route
	$(call run_stage,eco,$(ECO_INPUTS),$(OPENROAD_RUN) $(DESIGN_DIR)/eco.tcl)

# Pad the clock trees' early branches on the routed database
skew: eco
	$(call run_stage,skew,$(SKEW_INPUTS),$(OPENROAD_RUN) $(DESIGN_DIR)/skew.tcl)

# Repair antennas once more with the SRAM inputs' own metal counted
antenna: skew
	$(call run_stage,antenna,$(ANTENNA_INPUTS),$(OPENROAD_RUN) $(DESIGN_DIR)/antenna.tcl)

finish: antenna
	$(call run_stage,finish,$(FINISH_INPUTS),$(OPENROAD_RUN) $(DESIGN_DIR)/finish.tcl && $(STREAM_TECH) && $(STREAM))

gds: finish
	@ls -l $(GDS_FILE)

# Antenna rules on the GDS with the metal and gates inside the SRAMs, each diode and driver counted only from the
# metal that joins it (scripts/antenna_strict.py). The deck takes over half an hour on this block.
check-antenna-strict: gds
	$(PYTHON) scripts/antenna_strict.py --gds $(GDS_FILE) --top $(DESIGN) --work $(BUILD_DIR)/antenna_strict \
	    --threads $(NUM_THREADS) --timeout 10800

# Measure skew and insertion delay per tree in every mode at both corners
CLOCK_REPORT = $(PYTHON) scripts/clock_report.py --odb $(BUILD_DIR)/antenna/$(DESIGN).odb \
    --work $(BUILD_DIR)/clock_report --openroad $(OPENROAD) --threads $(NUM_THREADS) \
    --mode hd=constraints/$(DESIGN)_hd.sdc --mode sd=constraints/$(DESIGN)_sd.sdc \
    --mode shift=constraints/$(DESIGN)_shift.sdc

clock-report: antenna
	$(CLOCK_REPORT)

# Show that the clock report fails against a skew limit that no tree meets
clock-report-bad: antenna
	@if $(CLOCK_REPORT) --limits tests/cases/clock_limits_bad.toml; then \
	    echo "clock-report-bad: the bad case passed"; exit 1; \
	else \
	    echo "clock-report-bad: rejected as expected"; \
	fi

# Feed points for static IR drop where the chip's TopMetal2 straps cross the block.
# The chip's straps are taken as horizontal, alternating VDD and VSS every 100 um, so that each net's straps are 200 um apart.
power-sources: place
	$(PYTHON) scripts/power_sources.py --def $(BUILD_DIR)/place/$(DESIGN).def --out signoff/$(DESIGN).power.toml \
	    --pitch 200 --offset VDD=50 --offset VSS=150

# Map the global route's use of each gcell on the clock tree stage's database
CONGESTION_DIR := $(BUILD_DIR)/congestion
congestion-map: cts
	@mkdir -p $(CONGESTION_DIR)
	CONGESTION_CSV=$(CONGESTION_DIR)/gcells.csv $(OPENROAD_RUN) scripts/congestion_map.tcl > $(CONGESTION_DIR)/congestion.log 2>&1 || \
	    { tail -n 20 $(CONGESTION_DIR)/congestion.log; exit 1; }
	$(PYTHON) scripts/congestion_map.py --csv $(CONGESTION_DIR)/gcells.csv --out $(CONGESTION_DIR)/congestion.png
