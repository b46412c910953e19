# read after the Makefile, whose paths and macros it uses:
#   make -f Makefile -f scripts/netsim.mk final-checks

.PHONY: final-checks final-x-check final-scan-check bist-check idcode-check
FINAL_NETLIST ?= $(BUILD)/final.v
FINAL_LOGS ?= $(CHECK_LOGS)/final
FINAL_TIMEOUT ?= 30m
BENCH_FILES := rtl/bmr_pkg.sv tb/bmr_ref_pkg.sv tb/bmr_tb.sv

final-checks: final-x-check final-scan-check bist-check idcode-check

# the flow leaves the fill and antenna cells out of this netlist
$(BUILD)/final.v: $(BUILD)/final.gds
	cp $(RESULTS)/6_final.v $@

# log $(1) must hold the pass line $(2) and no line with $(3)
verdict = grep '^$(2)' $(1) && ! grep -E '$(3)' $(1)

final-x-check: $(FINAL_NETLIST)
	mkdir -p $(FINAL_LOGS)
	timeout $(FINAL_TIMEOUT) $(call simulate_netlist,x_check_tb,$(X_CHECK_BENCH),$(FINAL_NETLIST)) \
		2>&1 | tee $(FINAL_LOGS)/x_check.log
	$(call verdict,$(FINAL_LOGS)/x_check.log,X CHECK PASS,X CHECK FAIL)

final-scan-check: $(FINAL_NETLIST)
	mkdir -p $(FINAL_LOGS)
	timeout $(FINAL_TIMEOUT) $(call simulate_netlist,scan_shift_tb,tb/scan_shift_tb.sv,$(FINAL_NETLIST),+scan_flops=$$(grep -cE '^ *sg13g2_sdf' $(FINAL_NETLIST))) \
		2>&1 | tee $(FINAL_LOGS)/scan_shift.log
	$(call verdict,$(FINAL_LOGS)/scan_shift.log,SCAN SHIFT PASS,SCAN SHIFT FAIL)

# memory BIST started through the TAP, three times, with traffic around it
bist-check: $(FINAL_NETLIST)
	mkdir -p $(FINAL_LOGS)
	timeout $(FINAL_TIMEOUT) $(call simulate_netlist,bmr_tb,$(BENCH_FILES),$(FINAL_NETLIST),+test=bist +seed=$(SEED)) \
		2>&1 | tee $(FINAL_LOGS)/bist.log
	$(call verdict,$(FINAL_LOGS)/bist.log,BENCH PASS,BENCH FAIL|^ERROR at)

# IDCODE after trst_n and after a reset by TMS, and the other TAP registers
idcode-check: $(FINAL_NETLIST)
	mkdir -p $(FINAL_LOGS)
	timeout $(FINAL_TIMEOUT) $(call simulate_netlist,bmr_tb,$(BENCH_FILES),$(FINAL_NETLIST),+test=tap +seed=$(SEED)) \
		2>&1 | tee $(FINAL_LOGS)/tap.log
	$(call verdict,$(FINAL_LOGS)/tap.log,BENCH PASS,BENCH FAIL|^ERROR at)
