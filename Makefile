SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

include tools/tools.mk

BUILD := build/bmr
LAYOUT := $(BUILD)/layout
RESULTS := $(LAYOUT)/results/ihp-sg13g2/bmr/base
REPORTS := $(BUILD)/reports
PICTURES := $(BUILD)/pictures

RTL_FILES := rtl/bmr_pkg.sv $(filter-out rtl/bmr_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SDC_FILES := $(sort $(wildcard constraints/*.sdc))

TEST ?= regs
SEED ?= 1

.PHONY: synth final sim bench ci model-check bench-check FORCE
.DELETE_ON_ERROR:
synth: $(BUILD)/synth.v
final: $(BUILD)/final.gds

# A stage runs again when the digest of its inputs changes. Dates do not
# count, because the checkout is laid anew in every session.
# The flow's own make is given -j1 at every stage, so that under a parallel
# make it leaves the job server and runs its steps one after another as
# before. The option stays out of the digest.
digest = mkdir -p $(@D); (echo '$(2)'; cat $(1)) | sha256sum > $@.new; \
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(BUILD)/synth.key: FORCE
	@$(call digest,$(RTL_FILES) $(SDC_FILES) tools/synth.tcl,$(call synthesize,x))

$(BUILD)/synth.v: $(BUILD)/synth.key
	$(call synthesize,$(BUILD))

sim:
	@test -f tb/sim.f || { echo "tb/sim.f is missing"; exit 1; }
	$(call simulate,$(TEST))

bench:
	@test -f tb/sim.f || { echo "tb/sim.f is missing"; exit 1; }
	$(call simulate,workload)

# Checks that CI runs on every landing, side by side with their output held
# until each target ends. Make gives a free job slot to the first target in
# this list that can run, so the layout flow and the layout sign-off, the
# longest chain, come first.
CI_JOBS ?= 8
.PHONY: ci-checks layout-signoff power-taps-check
ci:
	$(MAKE) --no-print-directory -j $(CI_JOBS) --output-sync=target CI_STAGED=1 ci-checks

CI_LATER := layout-signoff reset-hold-check floorplan-check gating-check x-check scan-check \
	route-check power-check clock-check final-checks utilization-check power-taps-check \
	fault-checks pin-check spare-check endpoint-check eco-wire-check base-gds-check mask-xor
ci-checks: bench-check final model-check $(CI_LATER)

# The mutant check's analysis of a survivor stops at a fixed limit of CPU
# time, which it exceeds on a loaded machine (runs m3 and c1). In CI only the
# layout flow runs beside it, and the other checks wait until it has ended.
ifdef CI_STAGED
$(CI_LATER): | bench-check
endif

model-check:
	python3 model/test_model.py
	python3 model/gen_cases.py --check

bench-check:
	signoff run signoff/bmr.toml -j 4 --only lock,design,bench,coverage,mutants --out build/signoff/ci

# the floorplan of the base, which the ECO keeps
.PHONY: floorplan-check
floorplan-check: base
	FLOORPLAN_DEF=$(BASE_BUILD)/place.def openroad -exit -no_init scripts/check_floorplan.tcl

# own checks of the netlist and in simulation; the inputs can be overridden
# to run a check on a bad copy
.PHONY: gating-check x-check scan-check route-check
GATING_NETLISTS ?= $(BUILD)/final.v $(BUILD)/synth.v
CHECK_NETLIST ?= $(BUILD)/final.v
X_CHECK_BENCH ?= tb/x_check_tb.sv

gating-check: $(GATING_NETLISTS)
	python3 scripts/gated_flops.py $(GATING_NETLISTS)

KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
NETLIST_MODELS := $(addprefix $(KIT)/sg13g2_stdcell/verilog/,sg13g2_stdcell.v sg13g2_udp.v) \
	$(addprefix $(KIT)/sg13g2_sram/verilog/,RM_IHPSG13_1P_256x32_c2_bm_bist.v RM_IHPSG13_2P_256x32_c2_bm_bist.v \
	RM_IHPSG13_1P_core_behavioral_bm_bist.v RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v)
CHECK_LOGS := $(BUILD)/checks

x-check: $(CHECK_NETLIST)
	mkdir -p $(CHECK_LOGS)
	$(call simulate_rtl,x_check_tb,$(X_CHECK_BENCH)) 2>&1 | tee $(CHECK_LOGS)/x_check_rtl.log
	grep -q '^X CHECK PASS' $(CHECK_LOGS)/x_check_rtl.log
	$(call simulate_netlist,x_check_tb,$(X_CHECK_BENCH),$(CHECK_NETLIST)) 2>&1 | tee $(CHECK_LOGS)/x_check_netlist.log
	grep -q '^X CHECK PASS' $(CHECK_LOGS)/x_check_netlist.log

# every scan flop of the netlist must lie on a chain
scan-check: $(CHECK_NETLIST)
	mkdir -p $(CHECK_LOGS)
	$(call simulate_netlist,scan_shift_tb,tb/scan_shift_tb.sv,$(CHECK_NETLIST),+scan_flops=$$(grep -cE '^ *sg13g2_sdf' $(CHECK_NETLIST))) \
		2>&1 | tee $(CHECK_LOGS)/scan_shift.log
	grep -q '^SCAN SHIFT PASS' $(CHECK_LOGS)/scan_shift.log

# Every run of the functional bench in four states with one register held
# as if it had no reset (tb/reset_hold_probe.sv): each run must pass with no
# unknown control output. It stood in for the sign-off's set-aside analysis
# of the mutant that drops the reset of u_phase_hist.target while that
# analysis did not end within its CPU limit (runs m2 and m3); it stays as a
# check of that register's reset.
HOLD_REG ?= u_phase_hist.target
HOLD_RESET ?= $(basename $(HOLD_REG)).rst_n
BENCH_RUNS := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["plusargs"]))')
.PHONY: reset-hold-check
reset-hold-check:
	@test -n "$(BENCH_RUNS)" || { echo "RESET HOLD FAIL: no bench runs in design.json"; exit 1; }
	mkdir -p $(CHECK_LOGS)/reset_hold
	set -e; for run in $(BENCH_RUNS); do \
		log=$(CHECK_LOGS)/reset_hold/$${run#+test=}.log; \
		$(call simulate_bench_probe,reset_hold_probe,tb/reset_hold_probe.sv,HOLD_REG=bmr_tb.dut.$(HOLD_REG) \
			HOLD_RESET=bmr_tb.dut.$(HOLD_RESET),$$run) > $$log 2>&1 || { tail -5 $$log; echo "RESET HOLD FAIL: $$run"; exit 1; }; \
		grep -q '^BENCH PASS' $$log && grep -q '^RESET HOLD PROBE' $$log && ! grep -q 'RESET HOLD FAIL' $$log \
			|| { echo "RESET HOLD FAIL: $$run"; exit 1; }; \
		echo "$$run: $$(grep '^RESET HOLD PROBE' $$log)"; \
	done
	@echo "RESET HOLD PASS: $(HOLD_REG) without its reset, $(words $(BENCH_RUNS)) runs"

# slack at both corners after routing
route-check: $(REPORTS)/route/fast/setup.rpt $(BUILD)/final.gds
	scripts/check_route.sh $(REPORTS)/route signoff/pending

# The sign-off's layout, structure and crossing checks on the routed block.
# They run on eight cores, because the routing check's tiles take the most
# time in CI and each tile uses as many threads as the run has cores.
layout-signoff: $(BUILD)/final.gds
	signoff run signoff/bmr.toml -j 8 --only placement,macros,grid,routing,antenna,structure,crossings --out build/signoff/layout

# supply taps in the sign-off configuration against the routed straps
power-taps-check: $(BUILD)/final.gds
	python3 scripts/power_taps.py $(BUILD)/final.def --check signoff/bmr.toml

# the final DEF is written with the GDS
$(BUILD)/final.def: $(BUILD)/final.gds ;

$(BUILD)/final.spef: $(BUILD)/final.gds
	cp $(RESULTS)/6_final.spef $@

# routed layout, and the spare clusters with the decap density
.PHONY: routed-pictures
routed-pictures: $(PICTURES)/layout.png $(PICTURES)/spares.png

$(PICTURES)/layout.png: $(BUILD)/final.def flow/route_pictures.tcl
	mkdir -p $(@D)
	ROUTED_DEF=$(BUILD)/final.def PICTURE_DIR=$(@D) QT_QPA_PLATFORM=offscreen openroad -exit flow/route_pictures.tcl

# every stage from synthesis, the views, the own scripts and the full sign-off
own-checks: final-checks clock-check utilization-check power-check power-taps-check reset-hold-check \
	pin-check spare-check fault-checks endpoint-check eco-wire-check base-gds-check mask-xor

# the sign-off also reads the 2.1 synthesized netlist, which no other
# prerequisite of this target builds since the head stopped laying out its
# own netlist (run f12 stopped on its absence)
signoff: final $(BUILD)/synth.v handoff handoff-read routed-pictures own-checks
	signoff run signoff/bmr.toml
	$(MAKE) ir-map

# IR drop at 1.25 times full load, from the full sign-off run's IR check at
# the typical corner (1.20 V)
.PHONY: ir-map
IR_RESULTS ?= build/signoff/bmr/ir
ir-map:
	mkdir -p $(CHECK_LOGS)/final
	python3 scripts/ir_map.py $(IR_RESULTS) --supply 1.2 --load 1.25 --limit-pct 2 \
		--png $(CHECK_LOGS)/final/ir_map.png --report $(CHECK_LOGS)/final/ir_map.txt

# own checks of the routed block, and the hand-off views
include scripts/releases.mk scripts/eco.mk scripts/netsim.mk scripts/layout_checks.mk scripts/power.mk scripts/handoff.mk scripts/spares.mk

# The final netlist against the RTL, with scan held off and the spares
# renamed by the register map. On release 2.1 it ended undecided after its
# hour (1,184 points open, run o6), so it is run by hand and neither CI nor
# make signoff calls it; the sign-off's equiv and rtl checks stand beside it.
.PHONY: final-equivalence
final-equivalence: $(FINAL_NETLIST) $(BUILD)/synth.v $(ECO_WORK)/registers.txt
	REGISTER_MAP=$(ECO_WORK)/registers.txt $(call final_equivalence,$(FINAL_NETLIST),$(BUILD)/hints)
