# read after the Makefile, whose paths and macros it uses:
#   make -f Makefile -f scripts/netsim.mk final-checks

.PHONY: final-checks final-x-check final-scan-check bist-check idcode-check regs-check fault-checks rtl-fault-check netlist-fault-check
FINAL_NETLIST ?= $(BUILD)/final.v
FINAL_LOGS ?= $(CHECK_LOGS)/final
FINAL_TIMEOUT ?= 30m
BENCH_FILES := rtl/bmr_pkg.sv tb/bmr_ref_pkg.sv tb/bmr_tb.sv

final-checks: final-x-check final-scan-check scan-capture-check bist-check idcode-check regs-check fault-checks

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

# every register read and written, with each case of the output-held flag
# and the version words
regs-check: $(FINAL_NETLIST)
	mkdir -p $(FINAL_LOGS)
	timeout $(FINAL_TIMEOUT) $(call simulate_netlist,bmr_tb,$(BENCH_FILES),$(FINAL_NETLIST),+test=regs +seed=$(SEED)) \
		2>&1 | tee $(FINAL_LOGS)/regs.log
	$(call verdict,$(FINAL_LOGS)/regs.log,BENCH PASS,BENCH FAIL|^ERROR at|FAIL)

# Bridges and stuck bits that the fault probe, a second top beside the bench,
# forces onto the SRAM read data. On a netlist the probe finds the macros by
# their flat names, which it takes with NETLIST defined.
FAULT_RUNS := bist_bridge bist_faults
FAULT_PROBE := tb/bist_fault_probe.sv
FAULT_LOGS ?= $(CHECK_LOGS)/faults

fault-checks: rtl-fault-check netlist-fault-check

# run $(2) must end in BENCH PASS with the probe's summary line, in log $(1)
fault_verdict = grep -q '^BENCH PASS' $(1) && grep -q '^BIST FAULT PROBE' $(1) && ! grep -qE 'BENCH FAIL|^ERROR' $(1) \
	|| { tail -5 $(1); echo "FAULT CHECK FAIL: $(2)"; exit 1; }; echo "$(2): $$(grep '^BIST FAULT PROBE' $(1))"

rtl-fault-check:
	mkdir -p $(FAULT_LOGS)
	set -e; for run in $(FAULT_RUNS); do \
		log=$(FAULT_LOGS)/rtl_$$run.log; \
		timeout $(FINAL_TIMEOUT) $(call simulate_bench_probe,bist_fault_probe,$(FAULT_PROBE),,+test=$$run +seed=$(SEED)) > $$log 2>&1 \
			|| { tail -5 $$log; echo "FAULT CHECK FAIL: $$run on the RTL"; exit 1; }; \
		$(call fault_verdict,$$log,$$run on the RTL); \
	done

netlist-fault-check: $(FINAL_NETLIST)
	mkdir -p $(FAULT_LOGS)
	set -e; for run in $(FAULT_RUNS); do \
		log=$(FAULT_LOGS)/netlist_$$run.log; \
		timeout $(FINAL_TIMEOUT) $(call simulate_netlist,bmr_tb --top bist_fault_probe,$(BENCH_FILES) $(FAULT_PROBE),$(FINAL_NETLIST),-DNETLIST +test=$$run +seed=$(SEED)) \
			> $$log 2>&1 || { tail -5 $$log; echo "FAULT CHECK FAIL: $$run on $(FINAL_NETLIST)"; exit 1; }; \
		$(call fault_verdict,$$log,$$run on $(FINAL_NETLIST)); \
	done

# The flag's chain position captures the output handshake in one capture
# cycle, loaded with out_tvalid set. Positions come from tracing the chains.
CAPTURE_VALID ?= u_egress.out_tvalid$$_DFFE_PP0P_
CAPTURE_FLAG ?= u_regs.error[2]$$_DFF_PP0_
.PHONY: scan-capture-check
scan-capture-check: $(FINAL_NETLIST)
	mkdir -p $(FINAL_LOGS)
	python3 scripts/scan_chains.py $(FINAL_NETLIST) 'tvalid=$(CAPTURE_VALID)' 'flag=$(CAPTURE_FLAG)' \
		--order $(FINAL_LOGS)/scan_chains.txt --models $(NETLIST_MODELS) > $(FINAL_LOGS)/scan_capture.args
	set -e; for ready in 0 1; do \
		log=$(FINAL_LOGS)/scan_capture_$$ready.log; \
		timeout $(FINAL_TIMEOUT) $(call simulate_netlist,scan_capture_tb,tb/scan_capture_tb.sv,$(FINAL_NETLIST),$$(cat $(FINAL_LOGS)/scan_capture.args) +out_tready=$$ready) \
			> $$log 2>&1 || { tail -5 $$log; echo "SCAN CAPTURE FAIL: out_tready $$ready"; exit 1; }; \
		$(call verdict,$$log,SCAN CAPTURE PASS,SCAN CAPTURE FAIL) || exit 1; \
	done
