# Release 1.1, the BIST data backgrounds, made as an ECO on the routed
# database of release 1.0. The RTL and bench change is a patch that is
# applied to a copy; the copy is synthesized with the settings of 1.0, and
# its netlist is the reference for the changed logic and for equivalence.

ECO := build/bmr_eco1
ECO_SOURCE := $(ECO)/src
ECO_PATCH := eco/bist_backgrounds.patch
ECO_LAYOUT := $(ECO)/layout
ECO_RESULTS := $(ECO_LAYOUT)/results/ihp-sg13g2/bmr/base
ECO_REPORTS := $(ECO)/reports
ECO_RTL_FILES := $(addprefix $(ECO_SOURCE)/,$(RTL_FILES))
ECO_SCRIPTS := flow/eco.tcl flow/eco_patch.tcl flow/eco_scan.tcl flow/scan_nets.tcl flow/global_route.tcl flow/routing.tcl \
	tools/eco_repair.tcl
KIT_LIB := $(PDK_ROOT)/ihp-sg13g2/libs.ref
ECO_LIBERTY := $(KIT_LIB)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(KIT_LIB)/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
	$(KIT_LIB)/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib

.PHONY: eco-source eco-synth eco-final eco-bench-check eco-signoff

# the patched copy of rtl/ and tb/
$(ECO)/source.key: FORCE
	@$(call digest,$(RTL_FILES) $(shell find tb -type f | sort) $(ECO_PATCH),source)

$(ECO_SOURCE)/patched: $(ECO)/source.key
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r rtl tb $(ECO_SOURCE)/
	patch -d $(ECO_SOURCE) -p1 --forward --batch --no-backup-if-mismatch < $(ECO_PATCH)
	touch $@

eco-source: $(ECO_SOURCE)/patched

# synthesis of the whole copy, with the settings of 1.0
$(ECO)/synth.key: $(ECO)/source.key FORCE
	@$(call digest,$< $(SDC_FILES) tools/synth.tcl,$(call synthesize,x))

$(ECO)/synth.v: RTL_FILES := $(ECO_RTL_FILES)
$(ECO)/synth.v: $(ECO)/synth.key $(ECO_SOURCE)/patched
	$(call synthesize,$(ECO))

eco-synth: $(ECO)/synth.v

# the changed logic: every pin whose function differs from 1.0's netlist,
# and the cells of the new netlist behind those pins
$(ECO)/patch.tcl: $(ECO)/synth.v $(BUILD)/synth.v scripts/eco_diff.py
	mkdir -p $(ECO_REPORTS)
	python3 scripts/eco_diff.py --old $(BUILD)/synth.v --new $(ECO)/synth.v $(addprefix --liberty ,$(ECO_LIBERTY)) \
		--out $@ --report $(ECO_REPORTS)/difference.txt

# Settings of the ECO. The repair on extracted wires aims at the setup
# margin of the flow's own repair after routing, and at a hold margin of
# 0.1 ns with the sign-off's derates. The hold of each new register is then
# read on wires from a SPEF, and a delay cell of the kind below goes before
# every D pin with less than the pad margin (trial e0g).
ECO_SETUP_MARGIN := 0.3
ECO_HOLD_MARGIN := 0.1
ECO_PAD_HOLD_MARGIN := 0.3
ECO_PAD_CELL := sg13g2_dlygate4sd3_1

# The ECO starts from the final database of 1.0, and the flow's own last
# steps write the final report, the DEF, the netlist, the parasitics and the
# GDS from the database that it leaves.
$(ECO)/final.key: $(ECO)/patch.tcl $(BUILD)/final.gds FORCE
	@$(call digest,$(ECO)/patch.tcl $(RESULTS)/6_final.def $(ECO_SCRIPTS) flow/config.mk,$(ECO_SETUP_MARGIN) $(ECO_HOLD_MARGIN) $(ECO_PAD_HOLD_MARGIN) $(ECO_PAD_CELL) $(call eco_step,x,x,x))

$(ECO)/final.gds: $(ECO)/final.key
	rm -rf $(ECO_LAYOUT) $(ECO_REPORTS)/eco
	mkdir -p $(ECO_RESULTS) $(ECO_REPORTS)/eco
	cp $(RESULTS)/6_final.odb $(ECO_RESULTS)/5_eco_start.odb
	cp $(RESULTS)/6_final.sdc $(ECO_RESULTS)/5_eco_start.sdc
	export ECO_PATCH=$(CURDIR)/$(ECO)/patch.tcl ECO_REPORT_DIR=$(CURDIR)/$(ECO_REPORTS)/eco \
		ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
		ECO_PAD_HOLD_MARGIN=$(ECO_PAD_HOLD_MARGIN) ECO_PAD_CELL=$(ECO_PAD_CELL); \
		$(call eco_step,$(ECO_LAYOUT),flow/eco.tcl,$(ECO_REPORTS)/eco/eco.log)
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/5_route.sdc
	$(call layout_in,$(ECO_LAYOUT),-j1 do-6_final.sdc do-6_report do-gds)
	cp $(ECO_RESULTS)/6_final.def $(ECO)/final.def
	cp $(ECO_RESULTS)/6_final.v $(ECO)/final.v
	cp $(ECO_RESULTS)/6_final.spef $(ECO)/final.spef
	cp $(ECO_RESULTS)/6_final.gds $@

eco-final: $(ECO)/final.gds

# the lock, the design and the bench of the copy, as CI runs them for 1.0
eco-bench-check: $(ECO_SOURCE)/patched
	signoff run signoff/bmr_eco1.toml -j 4 --only lock,design,bench,coverage,mutants --out build/signoff/ci_eco1

eco-signoff: $(ECO)/final.gds
	signoff run signoff/bmr_eco1.toml

# the flow writes these with the GDS
$(ECO)/final.v $(ECO)/final.def $(ECO)/final.spef: $(ECO)/final.gds ;

# Own checks of release 1.1, as 1.0's own checks run them, on the ECO's
# final netlist with the patched bench
ECO_BENCH := $(ECO_SOURCE)/rtl/bmr_pkg.sv $(ECO_SOURCE)/tb/bmr_ref_pkg.sv $(ECO_SOURCE)/tb/bmr_tb.sv
ECO_CHECKS := $(ECO)/checks
ECO_FAULT_RUNS := bist_bridge bist_faults

.PHONY: eco-own-checks eco-final-checks eco-fault-checks eco-equivalence eco-gating-check eco-power-check eco-ir-map
eco-own-checks: eco-final-checks eco-fault-checks eco-equivalence eco-gating-check eco-power-check eco-reset-hold-check

eco-final-checks: $(ECO)/final.v $(ECO_SOURCE)/patched
	$(MAKE) --no-print-directory final-checks FINAL_NETLIST=$(ECO)/final.v BENCH_FILES="$(ECO_BENCH)" \
		FINAL_LOGS=$(ECO_CHECKS)/final X_CHECK_BENCH=$(ECO_SOURCE)/tb/x_check_tb.sv

# Memory faults made by the fault probe, a second top beside the bench: on
# the patched RTL, and on the ECO's final netlist, whose macro names the
# probe takes with NETLIST defined. Each run must end in BENCH PASS with the
# probe's summary line.
eco-fault-checks: $(ECO)/final.v $(ECO_SOURCE)/patched
	mkdir -p $(ECO_CHECKS)/faults
	set -e; for run in $(ECO_FAULT_RUNS); do \
		(cd $(ECO_SOURCE) && ln -sfn $(CURDIR)/tests tests && \
			$(call simulate_bench_probe,bist_fault_probe,tb/bist_fault_probe.sv,,+test=$$run +seed=$(SEED))) \
			> $(ECO_CHECKS)/faults/rtl_$$run.log 2>&1 || true; \
		$(call simulate_netlist,bmr_tb --top bist_fault_probe,$(ECO_BENCH) $(ECO_SOURCE)/tb/bist_fault_probe.sv,$(ECO)/final.v,-DNETLIST +test=$$run +seed=$(SEED)) \
			> $(ECO_CHECKS)/faults/netlist_$$run.log 2>&1 || true; \
		for log in rtl netlist; do \
			file=$(ECO_CHECKS)/faults/$${log}_$$run.log; \
			grep -q '^BENCH PASS' $$file && grep -q '^BIST FAULT PROBE' $$file && ! grep -q 'BENCH FAIL' $$file \
				|| { tail -5 $$file; echo "FAULT CHECK FAIL: $$run on the $$log"; exit 1; }; \
			echo "$$run on the $$log: $$(grep '^BIST FAULT PROBE' $$file)"; \
		done; \
	done

# The final netlist against the patched RTL, in two proofs that chain: the
# patched copy's synthesized netlist against its RTL, with the synthesis
# hints, and the final netlist against that netlist, register by register,
# with scan held off. The direct proof of the final netlist against the RTL
# is kept as eco-equivalence-direct: the ECO keeps 1.0's clock gates and
# logic, which the copy's hints do not describe, and it ended undecided
# after its hour in run o4.
.PHONY: eco-synth-equivalence eco-netlist-equivalence eco-equivalence-direct
eco-equivalence: eco-synth-equivalence eco-netlist-equivalence

eco-synth-equivalence: $(ECO)/synth.v
	$(call equivalence_in,$(ECO)/equivalence_synth,$(ECO_RTL_FILES),$(ECO)/synth.v,$(ECO)/hints)

eco-netlist-equivalence: $(ECO)/final.v $(ECO)/synth.v
	$(call netlist_equivalence_in,$(ECO)/equivalence_netlist,$(ECO)/synth.v,$(ECO)/final.v)

eco-equivalence-direct: $(ECO)/final.v $(ECO)/synth.v
	$(call equivalence_in,$(ECO)/equivalence,$(ECO_RTL_FILES),$(ECO)/final.v,$(ECO)/hints)

eco-gating-check: $(ECO)/final.v $(ECO)/synth.v
	python3 scripts/gated_flops.py $(ECO)/final.v $(ECO)/synth.v

eco-power-check: $(ECO)/final.v $(ECO)/final.spef $(ECO_SOURCE)/patched
	$(MAKE) --no-print-directory power-check POWER=$(ECO)/power POWER_NETLIST=$(ECO)/final.v \
		POWER_SPEF=$(ECO)/final.spef POWER_BENCH="$(ECO_BENCH)"

# IR drop at 1.25 times full load, from the full sign-off run of the ECO
eco-ir-map:
	$(MAKE) --no-print-directory ir-map IR_RESULTS=build/signoff/bmr_eco1/ir CHECK_LOGS=$(ECO_CHECKS)

# Hand-off 1.1: every view of 1.0 from the ECO's database, and Liberty views
# of mode shift at the three corners, each read once as the chip will
ECO_HANDOFF := build/handoff_eco1
.PHONY: eco-handoff
eco-handoff: $(ECO)/final.gds
	$(MAKE) --no-print-directory handoff handoff-read HANDOFF=$(ECO_HANDOFF) HANDOFF_BUILD=$(ECO) \
		HANDOFF_RESULTS=$(ECO_RESULTS) LIBERTY_MODES=shift

# The sign-off's layout checks and the frozen check on the ECO's layout, as
# CI runs them for 1.0
.PHONY: eco-layout-check
eco-layout-check: $(ECO)/final.gds $(ECO)/synth.v
	signoff run signoff/bmr_eco1.toml -j 8 --only placement,macros,grid,routing,antenna,frozen --out build/signoff/eco_layout

# routed layout of the ECO with the changed cells marked
.PHONY: eco-pictures
eco-pictures: $(ECO)/pictures/eco.png

$(ECO)/pictures/eco.png: $(ECO)/final.def flow/eco_pictures.tcl
	mkdir -p $(@D)
	ROUTED_DEF=$(ECO)/final.def ECO_ADDED=$(ECO_REPORTS)/eco/cells_added.txt PICTURE_DIR=$(@D) QT_QPA_PLATFORM=offscreen \
		openroad -exit flow/eco_pictures.tcl

# The reset-hold check of 1.0 on the patched copy: every bench run in four
# states with u_phase_hist.target held as if it had no reset
ECO_BENCH_RUNS := $(shell python3 -c 'import json; print(" ".join(json.load(open("eco/design.json"))["bench"]["plusargs"]))')
.PHONY: eco-reset-hold-check
eco-reset-hold-check: $(ECO_SOURCE)/patched
	@test -n "$(ECO_BENCH_RUNS)" || { echo "RESET HOLD FAIL: no bench runs in eco/design.json"; exit 1; }
	mkdir -p $(ECO_CHECKS)/reset_hold
	set -e; cd $(ECO_SOURCE); ln -sfn $(CURDIR)/tests tests; for run in $(ECO_BENCH_RUNS); do \
		log=$(CURDIR)/$(ECO_CHECKS)/reset_hold/$${run#+test=}.log; \
		$(call simulate_bench_probe,reset_hold_probe,tb/reset_hold_probe.sv,HOLD_REG=bmr_tb.dut.$(HOLD_REG) \
			HOLD_RESET=bmr_tb.dut.$(HOLD_RESET),$$run) > $$log 2>&1 || { tail -5 $$log; echo "RESET HOLD FAIL: $$run"; exit 1; }; \
		grep -q '^BENCH PASS' $$log && grep -q '^RESET HOLD PROBE' $$log && ! grep -q 'RESET HOLD FAIL' $$log \
			|| { echo "RESET HOLD FAIL: $$run"; exit 1; }; \
		echo "$$run: $$(grep '^RESET HOLD PROBE' $$log)"; \
	done
	@echo "RESET HOLD PASS: $(HOLD_REG) without its reset, $(words $(ECO_BENCH_RUNS)) runs of the patched bench"
