# Guntur-FRC build

SIGNOFF_CONFIG := signoff/guntur_frc.toml

.PHONY: test ci signoff-function lock early signoff

# Run what CI runs
test: lock signoff-function ci-place early check-floorplan check-floorplan-bad check-reset-paths check-reset-paths-bad check-hresetn-timing check-hresetn-timing-bad \
    check-antenna-strict-bad

# Compare the locked limits with the shared copy
lock:
	signoff validate $(SIGNOFF_CONFIG)

# Run the function checks that need only the sources
signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants

# Hold the placed design's constraints and taps to the limits
early: ci-place
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD_DIR)/place/guntur_frc.odb

# Rebuild to GDS, then run the project's own checks on the final netlist beside the whole sign-off.
# The own checks need a few cores for about half an hour and the sign-off needs hours, so they run side by side.
# Give RECORD=1 to write the sign-off figures to runs/signoff.csv.
FINAL_NETLIST = $(BUILD_DIR)/finish/$(DESIGN).v
FINAL_SPEF = $(BUILD_DIR)/finish/$(DESIGN).spef
OWN_CHECKS_LOG = $(BUILD_DIR)/own_checks.log
signoff: gds
	@status=0; \
	{ status=0; \
	  $(MAKE) -k clock-report clock-report-bad check-floorplan check-floorplan-bad check-antenna-strict || status=1; \
	  $(MAKE) -k checks checks-bad RESET_X_NETLIST=$(FINAL_NETLIST) MUX_NETLIST=$(FINAL_NETLIST) MUX_SPEF=$(FINAL_SPEF) || status=1; \
	  exit $$status; } > $(OWN_CHECKS_LOG) 2>&1 & checks=$$!; \
	echo "signoff: own checks started, log in $(OWN_CHECKS_LOG)"; \
	signoff run $(SIGNOFF_CONFIG) $(if $(RECORD),--record) || status=1; \
	wait $$checks || { status=1; echo "signoff: an own check failed, see $(OWN_CHECKS_LOG)"; }; \
	echo "signoff: own checks, last lines of $(OWN_CHECKS_LOG):"; tail -n 60 $(OWN_CHECKS_LOG); \
	if [ $$status -ne 0 ]; then echo "signoff: a check failed, see above"; fi; \
	exit $$status

include flow/flow.mk
include flow/backend.mk
include flow/checks.mk
include flow/views.mk
include flow/correlation.mk
