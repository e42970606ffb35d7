# Guntur-FRC build

SIGNOFF_CONFIG := signoff/guntur_frc.toml

.PHONY: test ci signoff-function lock early

# Run what CI runs
test: lock signoff-function ci-place early check-floorplan check-floorplan-bad

# Compare the locked limits with the shared copy
lock:
	signoff validate $(SIGNOFF_CONFIG)

# Run the function checks that need only the sources
signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench

# Hold the placed design's constraints and taps to the limits
early: ci-place
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD_DIR)/place/guntur_frc.odb

include flow/flow.mk
include flow/backend.mk
include flow/checks.mk
