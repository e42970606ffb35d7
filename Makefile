# Guntur-FRC build

SIGNOFF_CONFIG := signoff/guntur_frc.toml

.PHONY: test signoff-function lock

# Run what CI runs
test: lock signoff-function

# Compare the locked limits with the shared copy
lock:
	signoff validate $(SIGNOFF_CONFIG)

# Run the function checks that need only the sources
signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench
