# Not read by the head's Makefile. These are the targets of release 2.1's
# metal-only change on the spares of release 2.0, and they run at commit
# 40311ef, whose Makefile includes this file (make release-2.1 builds and
# signs that release). Release 2.2 and later lay out their own RTL.
# Release 2.1, made on the spares of the routed release 2.0 database in
# metal and via layers alone. The base is rebuilt by make base; the change
# list in eco/ is mapped onto its spares, and the router connects and routes
# the changed nets with every other net held.

ECO_CHANGES := eco/output_held.txt
ECO_WORK := $(BUILD)/eco
ECO_REPORTS := $(REPORTS)/eco
ECO_SCRIPTS := flow/eco_metal.tcl flow/global_route.tcl flow/routing.tcl flow/config.mk
BASE_NETLIST := $(BASE_CHECKS)/final.v

.PHONY: eco-map eco-trial-timing

# the base's routed netlist, written once from its database
$(BASE_NETLIST): $(BASE_BUILD)/final.def
	mkdir -p $(@D)
	$(call write_netlist,$(BASE_RESULTS)/6_final.odb,$@)

$(BASE_BUILD)/final.def $(BASE_BUILD)/spares.csv: | base ;

$(ECO_WORK)/changes.tcl $(ECO_WORK)/registers.txt $(BUILD)/spares.csv &: $(ECO_CHANGES) scripts/eco_map.py \
		$(BASE_NETLIST) $(BASE_BUILD)/final.def $(BASE_BUILD)/spares.csv
	mkdir -p $(ECO_WORK) $(ECO_REPORTS)
	python3 scripts/eco_map.py --netlist $(BASE_NETLIST) --def $(BASE_BUILD)/final.def --spares $(BASE_BUILD)/spares.csv \
		--changes $(ECO_CHANGES) --tcl $(ECO_WORK)/changes.tcl --register-map $(ECO_WORK)/registers.txt \
		--spares-out $(BUILD)/spares.csv --report $(ECO_REPORTS)/map.txt

eco-map: $(ECO_WORK)/changes.tcl

# The ECO's session starts from the base's final database, and the flow's
# last steps write the final report, DEF, netlist, parasitics and GDS.
$(BUILD)/final.key: $(ECO_WORK)/changes.tcl FORCE
	@$(call digest,$(ECO_WORK)/changes.tcl $(BASE_BUILD)/final.def $(ECO_SCRIPTS),$(call eco_step,x,x,x))

$(BUILD)/final.gds: $(BUILD)/final.key
	rm -rf $(LAYOUT) $(ECO_REPORTS)/route
	mkdir -p $(RESULTS) $(ECO_REPORTS)/route
	cp $(BASE_RESULTS)/6_final.odb $(RESULTS)/5_eco_start.odb
	cp $(BASE_RESULTS)/6_final.sdc $(RESULTS)/5_eco_start.sdc
	export ECO_CHANGES=$(CURDIR)/$(ECO_WORK)/changes.tcl ECO_REPORT_DIR=$(CURDIR)/$(ECO_REPORTS)/route; \
		$(call eco_step,$(LAYOUT),flow/eco_metal.tcl,$(ECO_REPORTS)/route/eco.log)
	cp $(RESULTS)/6_1_fill.sdc $(RESULTS)/5_route.sdc
	$(call layout,-j1 do-6_final.sdc do-6_report do-gds)
	cp $(RESULTS)/6_final.def $(BUILD)/final.def
	cp $(RESULTS)/6_final.gds $@

# timing of the routed ECO at both corners, on extracted wires
$(BUILD)/route_report.key: $(BUILD)/final.gds FORCE
	@$(call digest,$(BUILD)/final.def $(SDC_FILES) flow/stage_report.tcl,$(call stage_report,x,x,x,extracted))

$(REPORTS)/route/fast/setup.rpt: $(BUILD)/route_report.key
	mkdir -p $(REPORTS)/route
	$(call stage_report,$(BUILD)/final.def,$(REPORTS)/route,slow,extracted)
	$(call stage_report,$(BUILD)/final.def,$(REPORTS)/route,fast,extracted)

# Every endpoint of the base against the ECO: setup in func and bist at the
# slow corner, hold in every mode at the fast one, with the worst slack
# bounded as for release 2.0 and the largest loss of any 2.0 endpoint
# reported beside it.
SETUP_FLOOR_NS := 0.237
HOLD_FLOOR_NS := 0.05
ENDPOINTS := $(REPORTS)/endpoints
ENDPOINT_RUNS := slow_func slow_bist fast_func fast_bist fast_capture fast_shift
.PHONY: endpoint-check
$(ENDPOINTS)/base_%.txt: $(BASE_BUILD)/final.def flow/endpoint_slack.tcl
	mkdir -p $(@D)
	$(call endpoint_slack,$(BASE_BUILD)/final.def,$(firstword $(subst _, ,$*)),$(lastword $(subst _, ,$*)),$@)

$(ENDPOINTS)/eco_%.txt: $(BUILD)/final.def flow/endpoint_slack.tcl
	mkdir -p $(@D)
	$(call endpoint_slack,$(BUILD)/final.def,$(firstword $(subst _, ,$*)),$(lastword $(subst _, ,$*)),$@)

endpoint-check: $(foreach run,$(ENDPOINT_RUNS),$(ENDPOINTS)/base_$(run).txt $(ENDPOINTS)/eco_$(run).txt)
	python3 scripts/endpoint_loss.py $(foreach run,$(ENDPOINT_RUNS),--pair $(run) $(ENDPOINTS)/base_$(run).txt $(ENDPOINTS)/eco_$(run).txt) \
		$(foreach run,$(filter slow_%,$(ENDPOINT_RUNS)),--min-slack $(run) $(SETUP_FLOOR_NS)) \
		$(foreach run,$(filter fast_%,$(ENDPOINT_RUNS)),--min-slack $(run) $(HOLD_FLOOR_NS)) \
		--report $(ENDPOINTS)/loss.txt

# new wires against the lane band and the read-register strips
.PHONY: eco-wire-check
eco-wire-check: $(BUILD)/final.def
	mkdir -p $(ECO_REPORTS)
	python3 scripts/eco_wires.py --base $(BASE_BUILD)/final.def --def $(BUILD)/final.def \
		--touched $(ECO_REPORTS)/route/nets_rerouted.txt --report $(ECO_REPORTS)/wires.txt

$(PICTURES)/spares.png: $(BUILD)/final.def $(BUILD)/spares.csv scripts/spare_picture.py
	mkdir -p $(@D)
	python3 scripts/spare_picture.py $(BUILD)/final.def $(BUILD)/spares.csv $@ --nets $(ECO_REPORTS)/route/nets_rerouted.txt

# the rebuilt base's GDS against the digest of run f10's, layer by layer,
# and the ECO's GDS against the rebuilt base on every layer that may not
# change
.PHONY: base-gds-check mask-xor
base-gds-check: | base
	mkdir -p $(BASE_CHECKS)
	python3 scripts/gds_digest.py check $(BASE_BUILD)/final.gds base/gds_layers.txt 2>&1 | tee $(BASE_CHECKS)/gds_digest.log

mask-xor: $(BUILD)/final.gds | base
	mkdir -p $(ECO_REPORTS)
	python3 scripts/mask_xor.py $(BUILD)/final.gds $(BASE_BUILD)/final.gds --threads 2 \
		--report $(ECO_REPORTS)/mask_xor.txt --out $(ECO_REPORTS)/mask_xor 2>&1 | tee $(ECO_REPORTS)/mask_xor.log
