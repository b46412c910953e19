# measurements on the final layout, run from the repository root
FINAL_DEF ?= build/bmr/final.def
FINAL_SPEF ?= build/bmr/final.spef
FINAL_CHECK_LOGS ?= build/bmr/checks/final

.PHONY: clock-check utilization-check

# A corner that fails does not stop the other from being measured.
clock-check: $(FINAL_DEF) $(FINAL_SPEF)
	mkdir -p $(FINAL_CHECK_LOGS)
	@status=0; \
	for corner in slow fast; do \
		CORNER=$$corner FINAL_DEF=$(FINAL_DEF) FINAL_SPEF=$(FINAL_SPEF) \
			openroad -exit -no_init -threads 4 scripts/clock_report.tcl \
			> $(FINAL_CHECK_LOGS)/clock_$$corner.log 2>&1 || status=1; \
		sed '/^\[INFO /d' $(FINAL_CHECK_LOGS)/clock_$$corner.log; \
	done; \
	exit $$status

utilization-check: $(FINAL_DEF)
	mkdir -p $(FINAL_CHECK_LOGS)
	@status=0; \
	FINAL_DEF=$(FINAL_DEF) openroad -exit -no_init scripts/utilization.tcl \
		> $(FINAL_CHECK_LOGS)/utilization.log 2>&1 || status=1; \
	sed '/^\[INFO /d' $(FINAL_CHECK_LOGS)/utilization.log; \
	exit $$status
