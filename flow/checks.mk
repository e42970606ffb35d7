# Project checks on netlists

PYTHON ?= python3
BUILD_ROOT ?= build
CHECKS_DIR := $(BUILD_ROOT)/checks

# Netlists under check
RESET_X_NETLIST ?= $(BUILD_ROOT)/guntur_frc/synth/synth.v
MUX_NETLIST ?= $(BUILD_ROOT)/guntur_frc/finish/guntur_frc.v
MUX_SPEF ?= $(BUILD_ROOT)/guntur_frc/finish/guntur_frc.spef
SCAN_NETLIST ?= $(BUILD_ROOT)/guntur_frc/finish/guntur_frc.v
HRESETN_NETLIST ?= $(BUILD_ROOT)/guntur_frc/synth/synth.v

.PHONY: checks checks-bad
.PHONY: check-reset-x check-reset-x-bad check-mux-switch check-mux-switch-bad check-scan-shift check-scan-shift-bad
.PHONY: check-reset-paths check-reset-paths-bad check-hresetn-timing check-hresetn-timing-bad
.PHONY: check-antenna-strict-bad

checks: check-reset-x check-mux-switch check-scan-shift check-reset-paths check-hresetn-timing

checks-bad: check-reset-x-bad check-mux-switch-bad check-scan-shift-bad check-reset-paths-bad check-hresetn-timing-bad \
    check-antenna-strict-bad

# Exit status 1 is a check that ran and failed, 2 one that could not run.
# A bad case passes only on status 1, so that a broken setup never counts
# as a rejection.
expect_reject = \
	status=0; $(1) || status=$$?; \
	if [ $$status -eq 1 ]; then echo "$(2): rejected as expected"; \
	elif [ $$status -eq 0 ]; then echo "$(2): the bad case passed"; exit 1; \
	else echo "$(2): the check could not run"; exit 1; fi

# No control output unknown after reset
check-reset-x:
	$(PYTHON) scripts/reset_x_check.py --netlist $(RESET_X_NETLIST) --out $(CHECKS_DIR)/reset_x

check-reset-x-bad:
	@$(call expect_reject,$(PYTHON) scripts/reset_x_check.py --netlist $(RESET_X_NETLIST) \
	    --plusargs tests/cases/reset_x_core_never_reset.args --out $(CHECKS_DIR)/reset_x_bad,$@)

# Pulse widths at the glitch-free mux outputs over twenty switches each way,
# on the routed netlist with delays from its SPEF at the slow and fast corners
check-mux-switch:
	$(PYTHON) scripts/mux_switch_check.py --netlist $(MUX_NETLIST) --spef $(MUX_SPEF) \
	    --corner slow --corner fast --out $(CHECKS_DIR)/mux_switch

# The plain mux must be rejected at each corner on its own
check-mux-switch-bad:
	@$(call expect_reject,$(PYTHON) scripts/mux_switch_check.py --mux-rtl tests/cases/clock_mux_plain.sv \
	    --corner slow --out $(CHECKS_DIR)/mux_switch_bad/slow,$@ at the slow corner)
	@$(call expect_reject,$(PYTHON) scripts/mux_switch_check.py --mux-rtl tests/cases/clock_mux_plain.sv \
	    --corner fast --out $(CHECKS_DIR)/mux_switch_bad/fast,$@ at the fast corner)

# A pattern through every scan chain of the stitched netlist
check-scan-shift:
	$(PYTHON) scripts/scan_shift_check.py --netlist $(SCAN_NETLIST) --out $(CHECKS_DIR)/scan_shift

check-scan-shift-bad:
	@mkdir -p $(CHECKS_DIR)/scan_shift_bad
	$(PYTHON) tests/cases/scan_chain_break.py $(SCAN_NETLIST) $(CHECKS_DIR)/scan_shift_bad/broken.v
	@$(call expect_reject,$(PYTHON) scripts/scan_shift_check.py --netlist $(CHECKS_DIR)/scan_shift_bad/broken.v \
	    --out $(CHECKS_DIR)/scan_shift_bad,$@)

# No combinational path from the core reset or its flops into the AXI4 protocol flops
check-reset-paths:
	$(PYTHON) scripts/reset_path_check.py --out $(CHECKS_DIR)/reset_paths

check-reset-paths-bad:
	$(PYTHON) tests/cases/axi_master_async_serve.py rtl/axi_master.sv $(CHECKS_DIR)/reset_paths_bad/axi_master.sv
	@$(call expect_reject,$(PYTHON) scripts/reset_path_check.py \
	    --replace rtl/axi_master.sv $(CHECKS_DIR)/reset_paths_bad/axi_master.sv --out $(CHECKS_DIR)/reset_paths_bad,$@)

# hresetn with the AHB-Lite input budget, and recovery and removal timed on every register port flop that it clears
check-hresetn-timing: synth
	$(PYTHON) scripts/hresetn_timing_check.py --netlist $(HRESETN_NETLIST) --out $(CHECKS_DIR)/hresetn_timing

check-hresetn-timing-bad: synth
	$(PYTHON) tests/cases/hresetn_old_constraints.py constraints/guntur_frc_hd.sdc $(CHECKS_DIR)/hresetn_timing_bad/old_hd.sdc
	@$(call expect_reject,$(PYTHON) scripts/hresetn_timing_check.py --netlist $(HRESETN_NETLIST) \
	    --sdc $(CHECKS_DIR)/hresetn_timing_bad/old_hd.sdc --out $(CHECKS_DIR)/hresetn_timing_bad,$@)

# The strict antenna deck (scripts/antenna_strict.py) on a gate whose diode only Metal3 joins must reject it, and
# must pass the same gate with its diode on the gate's Metal1 wire
ANTENNA_CASES := $(CHECKS_DIR)/antenna_cases
check-antenna-strict-bad:
	@mkdir -p $(ANTENNA_CASES)
	$(PYTHON) tests/cases/antenna_bad_gds.py $(ANTENNA_CASES)/joined_metal3.gds --joined metal3
	@$(call expect_reject,$(PYTHON) scripts/antenna_strict.py --gds $(ANTENNA_CASES)/joined_metal3.gds \
	    --top antenna_case --work $(ANTENNA_CASES)/joined_metal3 --threads 2,$@)
	$(PYTHON) tests/cases/antenna_bad_gds.py $(ANTENNA_CASES)/joined_metal1.gds --joined metal1
	$(PYTHON) scripts/antenna_strict.py --gds $(ANTENNA_CASES)/joined_metal1.gds --top antenna_case \
	    --work $(ANTENNA_CASES)/joined_metal1 --threads 2
