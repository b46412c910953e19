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
FLOORPLAN_SCRIPTS := flow/config.mk $(addprefix flow/,outline.tcl floorplan.tcl scan_nets.tcl scan_swap.tcl macros.tcl read_registers.tcl rows.tcl tracks.tcl routing.tcl pdn.tcl write_def.tcl)
PLACE_SCRIPTS := $(addprefix flow/,scan_stitch.tcl spares.tcl pins.tcl place_repair.tcl)
CTS_SCRIPTS := $(addprefix flow/,clock_tree.tcl cts_repair.tcl)
ROUTE_SCRIPTS := flow/global_route.tcl flow/decaps.tcl tools/route_repair.tcl

TEST ?= regs
SEED ?= 1

.PHONY: synth floorplan place cts route final sim bench ci model-check bench-check early floorplan-check equivalence slack-check FORCE
.DELETE_ON_ERROR:
synth: $(BUILD)/synth.v
floorplan: $(BUILD)/floorplan.def
place: $(REPORTS)/setup.rpt $(PICTURES)/placement.png
cts: $(REPORTS)/cts/fast/setup.rpt
route: $(REPORTS)/route/fast/setup.rpt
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

$(BUILD)/floorplan.key: $(BUILD)/synth.v FORCE
	@$(call digest,$< $(SDC_FILES) $(FLOORPLAN_SCRIPTS),$(call layout,x))

$(BUILD)/floorplan.def: $(BUILD)/floorplan.key
	rm -rf $(LAYOUT)
	mkdir -p $(RESULTS)
	cp $(BUILD)/synth.v $(RESULTS)/1_2_yosys.v
	cp constraints/func.sdc $(RESULTS)/1_2_yosys.sdc
	$(call layout,-j1 do-1_synth do-floorplan)
	$(call write_def,$(RESULTS)/1_synth.odb,$(BUILD)/synth.def)
	$(call write_def,$(RESULTS)/2_floorplan.odb,$@)

$(BUILD)/place.key: $(BUILD)/floorplan.key FORCE
	@$(call digest,$< $(PLACE_SCRIPTS),$(call layout,x))

$(BUILD)/place.def: $(BUILD)/place.key $(BUILD)/floorplan.def
	$(call layout,-j1 do-place)
	$(call write_def,$(RESULTS)/3_place.odb,$@)

$(BUILD)/report.key: $(BUILD)/place.def FORCE
	@$(call digest,$< $(SDC_FILES) flow/place_report.tcl,$(call place_report,x,x))

$(REPORTS)/setup.rpt: $(BUILD)/report.key
	mkdir -p $(@D)
	$(call place_report,$(BUILD)/place.def,$(@D))

$(BUILD)/pictures.key: $(BUILD)/place.def FORCE
	@$(call digest,$< flow/pictures.tcl,pictures)

$(PICTURES)/placement.png: $(BUILD)/pictures.key
	mkdir -p $(@D)
	PLACE_DEF=$(BUILD)/place.def PICTURE_DIR=$(@D) QT_QPA_PLATFORM=offscreen openroad -exit flow/pictures.tcl

$(BUILD)/cts.key: $(BUILD)/place.key FORCE
	@$(call digest,$< $(CTS_SCRIPTS),$(call layout,x))

$(BUILD)/cts.def: $(BUILD)/cts.key $(BUILD)/place.def
	$(call layout,-j1 do-cts)
	$(call write_def,$(RESULTS)/4_cts.odb,$@)

$(BUILD)/cts_report.key: $(BUILD)/cts.def FORCE
	@$(call digest,$< $(SDC_FILES) flow/stage_report.tcl,$(call stage_report,x,x,x,estimated))

$(REPORTS)/cts/fast/setup.rpt: $(BUILD)/cts_report.key
	mkdir -p $(REPORTS)/cts
	$(call stage_report,$(RESULTS)/4_cts.odb,$(REPORTS)/cts,slow,estimated)
	$(call stage_report,$(RESULTS)/4_cts.odb,$(REPORTS)/cts,fast,estimated)

# global route, detailed route with repair on extracted wires, and fill
$(BUILD)/route.key: $(BUILD)/cts.key FORCE
	@$(call digest,$< $(ROUTE_SCRIPTS),$(call layout,x))

$(BUILD)/route.def: $(BUILD)/route.key $(BUILD)/cts.def
	$(call layout,-j1 do-route)
	$(call write_def,$(RESULTS)/5_route.odb,$@)

$(BUILD)/route_report.key: $(BUILD)/route.def FORCE
	@$(call digest,$< $(SDC_FILES) flow/stage_report.tcl,$(call stage_report,x,x,x,extracted))

$(REPORTS)/route/fast/setup.rpt: $(BUILD)/route_report.key
	mkdir -p $(REPORTS)/route
	$(call stage_report,$(BUILD)/route.def,$(REPORTS)/route,slow,extracted)
	$(call stage_report,$(BUILD)/route.def,$(REPORTS)/route,fast,extracted)

$(BUILD)/final.gds: $(BUILD)/route.def
	$(call layout,-j1 do-finish do-gds)
	cp $(RESULTS)/6_final.def $(BUILD)/final.def
	cp $(LAYOUT)/reports/ihp-sg13g2/bmr/base/spares.csv $(BUILD)/spares.csv
	cp $(RESULTS)/6_final.gds $@

sim:
	@test -f tb/sim.f || { echo "tb/sim.f is missing"; exit 1; }
	$(call simulate,$(TEST))

bench:
	@test -f tb/sim.f || { echo "tb/sim.f is missing"; exit 1; }
	$(call simulate,workload)

# placed netlist, with scan, for the equivalence check
$(BUILD)/place.v: $(BUILD)/place.def
	$(call write_netlist,$(RESULTS)/3_place.odb,$@)

# Checks that CI runs on every landing, side by side with their output held
# until each target ends. Make gives a free job slot to the first target in
# this list that can run, so the layout flow and the layout sign-off, the
# longest chain, come first.
CI_JOBS ?= 8
.PHONY: ci-checks layout-signoff power-taps-check
ci:
	$(MAKE) --no-print-directory -j $(CI_JOBS) --output-sync=target CI_STAGED=1 ci-checks

CI_LATER := layout-signoff reset-hold-check early floorplan-check equivalence slack-check gating-check x-check scan-check \
	route-check power-check clock-check final-equivalence final-checks utilization-check power-taps-check \
	fault-checks pin-check spare-check
ci-checks: bench-check final model-check place $(CI_LATER)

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

early: $(BUILD)/place.def
	signoff run signoff/bmr.toml -j 4 --early $(BUILD)/place.def

floorplan-check: $(BUILD)/place.def
	FLOORPLAN_DEF=$(BUILD)/place.def openroad -exit -no_init scripts/check_floorplan.tcl

equivalence: $(BUILD)/place.v
	$(call equivalence,$(BUILD)/place.v,$(BUILD)/hints)

slack-check: $(REPORTS)/setup.rpt
	scripts/check_slack.sh $(REPORTS)/setup.rpt signoff/pending

# own checks of the netlist and in simulation; the inputs can be overridden
# to run a check on a bad copy
.PHONY: gating-check x-check scan-check route-check
GATING_NETLISTS ?= $(BUILD)/place.v $(BUILD)/synth.v
CHECK_NETLIST ?= $(BUILD)/place.v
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

# the final DEF and the spare list are written with the GDS
$(BUILD)/final.def $(BUILD)/spares.csv: $(BUILD)/final.gds ;

$(BUILD)/final.spef: $(BUILD)/final.gds
	cp $(RESULTS)/6_final.spef $@

# routed layout, and the congestion of a global route of the tree's database
.PHONY: routed-pictures
routed-pictures: $(PICTURES)/layout.png $(PICTURES)/congestion.png

$(PICTURES)/layout.png: $(BUILD)/final.def flow/route_pictures.tcl
	mkdir -p $(@D)
	ROUTED_DEF=$(BUILD)/final.def PICTURE_DIR=$(@D) QT_QPA_PLATFORM=offscreen openroad -exit flow/route_pictures.tcl

$(PICTURES)/congestion.png: $(BUILD)/cts.def flow/congestion_picture.tcl flow/routing.tcl flow/global_route.tcl
	mkdir -p $(@D)
	TREE_DEF=$(BUILD)/cts.def PICTURE_DIR=$(@D) QT_QPA_PLATFORM=offscreen openroad -threads $(THREADS) -exit flow/congestion_picture.tcl

# every stage from synthesis, the views, the own scripts and the full sign-off
own-checks: final-checks final-equivalence clock-check utilization-check power-check power-taps-check reset-hold-check \
	pin-check spare-check fault-checks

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
include scripts/netsim.mk scripts/layout_checks.mk scripts/power.mk scripts/handoff.mk scripts/spares.mk scripts/releases.mk

# the final netlist against the RTL, with scan held off
.PHONY: final-equivalence
final-equivalence: $(FINAL_NETLIST) $(BUILD)/synth.v
	$(call final_equivalence,$(FINAL_NETLIST),$(BUILD)/hints)
