# measurements on the final layout, run from the repository root
FINAL_DEF ?= build/bmr/final.def
FINAL_SPEF ?= build/bmr/final.spef
FINAL_CHECK_LOGS ?= build/bmr/checks/final

CLOCK_CORNERS := slow fast
CLOCK_CHECKS := $(addprefix clock-check-,$(CLOCK_CORNERS))
.PHONY: clock-check $(CLOCK_CHECKS) utilization-check

# One target a corner, so that the corners run side by side. A corner that
# fails does not stop the other from being measured: each one only records
# its exit status, and clock-check fails when a status is not 0 or missing.
clock-check: $(CLOCK_CHECKS)
	@status=0; \
	for corner in $(CLOCK_CORNERS); do \
		grep -qx 0 $(FINAL_CHECK_LOGS)/clock_$$corner.status 2>/dev/null \
			|| { echo "clock check failed at the $$corner corner"; status=1; }; \
	done; \
	exit $$status

$(CLOCK_CHECKS): clock-check-%: $(FINAL_DEF) $(FINAL_SPEF)
	mkdir -p $(FINAL_CHECK_LOGS)
	rm -f $(FINAL_CHECK_LOGS)/clock_$*.status
	@status=0; \
	CORNER=$* FINAL_DEF=$(FINAL_DEF) FINAL_SPEF=$(FINAL_SPEF) \
		openroad -exit -no_init -threads 4 scripts/clock_report.tcl \
		> $(FINAL_CHECK_LOGS)/clock_$*.log 2>&1 || status=$$?; \
	sed '/^\[INFO /d' $(FINAL_CHECK_LOGS)/clock_$*.log; \
	echo $$status > $(FINAL_CHECK_LOGS)/clock_$*.status

utilization-check: $(FINAL_DEF)
	mkdir -p $(FINAL_CHECK_LOGS)
	@status=0; \
	FINAL_DEF=$(FINAL_DEF) openroad -exit -no_init scripts/utilization.tcl \
		> $(FINAL_CHECK_LOGS)/utilization.log 2>&1 || status=1; \
	sed '/^\[INFO /d' $(FINAL_CHECK_LOGS)/utilization.log; \
	exit $$status
