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
PLACE_SCRIPTS := $(addprefix flow/,scan_stitch.tcl pins.tcl place_repair.tcl)

TEST ?= regs
SEED ?= 1

.PHONY: synth floorplan place sim bench ci model-check bench-check early floorplan-check equivalence slack-check FORCE
.DELETE_ON_ERROR:
synth: $(BUILD)/synth.v
floorplan: $(BUILD)/floorplan.def
place: $(REPORTS)/setup.rpt $(PICTURES)/placement.png

# A stage runs again when the digest of its inputs changes. Dates do not
# count, because the checkout is laid anew in every session.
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
	$(call layout,do-1_synth do-floorplan)
	$(call write_def,$(RESULTS)/1_synth.odb,$(BUILD)/synth.def)
	$(call write_def,$(RESULTS)/2_floorplan.odb,$@)

$(BUILD)/place.key: $(BUILD)/floorplan.key FORCE
	@$(call digest,$< $(PLACE_SCRIPTS),$(call layout,x))

$(BUILD)/place.def: $(BUILD)/place.key $(BUILD)/floorplan.def
	$(call layout,do-place)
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

sim:
	@test -f tb/sim.f || { echo "tb/sim.f is missing"; exit 1; }
	$(call simulate,$(TEST))

bench:
	@test -f tb/sim.f || { echo "tb/sim.f is missing"; exit 1; }
	$(call simulate,workload)

# placed netlist, with scan, for the equivalence check
$(BUILD)/place.v: $(BUILD)/place.def
	$(call write_netlist,$(RESULTS)/3_place.odb,$@)

# checks that CI runs on every landing
ci: model-check bench-check place early floorplan-check equivalence slack-check

model-check:
	python3 model/test_model.py
	python3 model/gen_cases.py --check

bench-check:
	signoff run signoff/bmr.toml --only lock,design,bench,mutants --out build/signoff/ci

early: $(BUILD)/place.def
	signoff run signoff/bmr.toml --early $(BUILD)/place.def

floorplan-check: $(BUILD)/place.def
	FLOORPLAN_DEF=$(BUILD)/place.def openroad -exit -no_init scripts/check_floorplan.tcl

equivalence: $(BUILD)/place.v
	$(call equivalence,$(BUILD)/place.v,$(BUILD)/hints)

slack-check: $(REPORTS)/setup.rpt
	scripts/check_slack.sh $(REPORTS)/setup.rpt signoff/pending
