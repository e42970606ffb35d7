# Guntur-FRC build

SIGNOFF_CONFIG := signoff/guntur_frc.toml

.PHONY: test ci signoff-function lock early signoff

# Run what CI runs
test: lock signoff-function ci-place early check-floorplan check-floorplan-bad

# Compare the locked limits with the shared copy
lock:
	signoff validate $(SIGNOFF_CONFIG)

# Run the function checks that need only the sources
signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants

# Hold the placed design's constraints and taps to the limits
early: ci-place
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD_DIR)/place/guntur_frc.odb

# Rebuild to GDS, run the project's own checks on the final netlist, then the whole sign-off
FINAL_NETLIST = $(BUILD_DIR)/finish/$(DESIGN).v
FINAL_SPEF = $(BUILD_DIR)/finish/$(DESIGN).spef
signoff: gds
	@status=0; \
	$(MAKE) clock-report clock-report-bad check-floorplan check-floorplan-bad || status=1; \
	$(MAKE) checks checks-bad RESET_X_NETLIST=$(FINAL_NETLIST) MUX_NETLIST=$(FINAL_NETLIST) MUX_SPEF=$(FINAL_SPEF) || status=1; \
	signoff run $(SIGNOFF_CONFIG) || status=1; \
	if [ $$status -ne 0 ]; then echo "signoff: a check failed, see above"; fi; \
	exit $$status

include flow/flow.mk
include flow/backend.mk
include flow/checks.mk
