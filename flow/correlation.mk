# Timing correlation between the flow and the sign-off

SIGNOFF_OUT ?= build/signoff/$(DESIGN)
CORRELATION_ODB ?= $(BUILD_DIR)/finish/$(DESIGN).odb
CORRELATION_SPEF ?= $(BUILD_DIR)/finish/$(DESIGN).spef
CORRELATION_DIR := $(BUILD_DIR)/correlation
CORRELATION = $(PYTHON) scripts/timing_correlation.py

# The sign-off names its corners after the standard cell Liberty
CORRELATION_CORNERS := slow=$(patsubst sg13g2_stdcell_%.lib,%,$(notdir $(STDCELL_SLOW_LIB))) \
    fast=$(patsubst sg13g2_stdcell_%.lib,%,$(notdir $(STDCELL_FAST_LIB)))
CORRELATION_MODES := $(foreach mode,hd sd shift,$(mode)=constraints/$(DESIGN)_$(mode).sdc)

.PHONY: correlation correlation-bad

# Time the finished database on the flow's own SPEF in every mode and corner, and set each clock's worst slack beside
# the sign-off's from SIGNOFF_OUT. This target builds nothing. It takes whatever finished database and sign-off output
# are there, and refuses to compare them unless the sign-off judged that database with the same mode constraints.
# It fails on a difference over 0.1 ns, and cannot run (status 2) on a missing report, clock or line it can't read.
correlation:
	$(CORRELATION) time --odb $(CORRELATION_ODB) --spef $(CORRELATION_SPEF) \
	    $(foreach mode,$(CORRELATION_MODES),--mode $(mode)) $(foreach corner,$(CORRELATION_CORNERS),--corner $(corner)) \
	    --work $(CORRELATION_DIR)/flow --threads $(NUM_THREADS) --openroad $(OPENROAD)
	$(CORRELATION) compare --flow $(CORRELATION_DIR)/flow --signoff $(SIGNOFF_OUT) --out $(CORRELATION_DIR)

# Show that a sign-off output with a clock missing is refused, against the flow's reports of the last make correlation.
# The refusal is status 2, which a broken setup also gives, so the log must also name the missing clock.
CORRELATION_BAD := $(CORRELATION_DIR)/bad
correlation-bad:
	@rm -rf $(CORRELATION_BAD)
	$(PYTHON) tests/cases/correlation_clock_missing.py $(SIGNOFF_OUT) $(CORRELATION_BAD)/signoff
	@status=0; $(CORRELATION) compare --flow $(CORRELATION_DIR)/flow --signoff $(CORRELATION_BAD)/signoff \
	    --out $(CORRELATION_BAD) > $(CORRELATION_BAD)/compare.log 2>&1 || status=$$?; \
	cat $(CORRELATION_BAD)/compare.log; \
	if [ $$status -eq 2 ] && grep -q "no path of clock vo_hd_clk" $(CORRELATION_BAD)/compare.log; then \
	    echo "$@: rejected as expected"; \
	elif [ $$status -le 1 ]; then \
	    echo "$@: the bad case was compared"; exit 1; \
	else \
	    echo "$@: the comparison could not run for another reason"; exit 1; \
	fi
