GATESYN ?= gatesyn
LAYPNR ?= /usr/local/bin/laypnr
POPPY ?= poppy
THREADS ?= 4

# synthesis into folder $(1)
synthesize = SYNTH_DIR=$(1) SYNTH_THREADS=$(THREADS) RTL_FILES="$(RTL_FILES)" SYNTH_SDC=constraints/func.sdc \
	$(GATESYN) tools/synth.tcl 2>&1 | tee $(1)/synth.log

# stages of the layout flow, with the router in place of OpenROAD, the
# options of its tree builder, and its own repair on extracted wires after
# detailed routing. CTS_ARGS reaches the flow unexpanded, because its values
# come from flow/config.mk.
layout_in = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(CURDIR)/$(1) OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(THREADS) \
	CTS_ARGS="-sink_clustering_size \$$(CTS_CLUSTER_SIZE) -max_skew \$$(CTS_MAX_SKEW) -latency_as_skew" \
	POST_DETAIL_ROUTE_TCL=$(CURDIR)/tools/route_repair.tcl $(2)
layout = $(call layout_in,$(LAYOUT),$(1))

# DEF of database $(1) as $(2)
write_def = DATABASE=$(1) DEF_FILE=$(2) $(LAYPNR) -exit flow/write_def.tcl

# placed timing and area, from the DEF $(1) into folder $(2)
place_report = PLACE_DEF=$(1) REPORT_DIR=$(2) $(LAYPNR) -threads $(THREADS) -exit flow/place_report.tcl 2>&1 | tee $(2)/place_report.log

# simulation of the testbench; $(1) names its test
simulate = $(POPPY) sim -f tb/sim.f --top bmr_tb +test=$(1) +seed=$(SEED)

# netlist of database $(1) as $(2)
write_netlist = DATABASE=$(1) NETLIST_FILE=$(2) $(LAYPNR) -exit flow/write_netlist.tcl

# equivalence of netlist $(1) with the RTL, using the synthesis hints in $(2)
equivalence = EQCHECK_THREADS=$(THREADS) tools/eqcheck_rtl.sh $(1) $(2)

# short four-state runs of the own checks, two threads each
SIM_CHECK_THREADS ?= 2
simulate_check = $(POPPY) sim --threads $(SIM_CHECK_THREADS) --build-threads $(SIM_CHECK_THREADS)

# testbench top $(1) in file $(2) on the RTL of tb/sim.f
simulate_rtl = $(simulate_check) -f tb/sim.f $(2) --top $(1)

# the functional bench bmr_tb on the RTL with a second top $(1) from file $(2),
# macros $(3) (NAME=VALUE each) and plusargs $(4)
simulate_bench_probe = $(simulate_check) -f tb/sim.f $(2) $(addprefix -D,$(3)) --top bmr_tb --top $(1) $(4)

# testbench top $(1) in file $(2) on netlist $(3), cells without timing, plusargs $(4)
simulate_netlist = $(simulate_check) -DFUNCTIONAL --timescale 1ns/1ps -nospecify \
	$(3) $(NETLIST_MODELS) $(2) --top $(1) $(4)

# timing of the layout $(1) (DEF or database) at corner $(3) into folder $(2),
# on parasitics that are estimated or extracted ($(4)); the router's extractor
# is told to extract for timing
stage_report = STAGE_LAYOUT=$(1) REPORT_DIR=$(2) CORNER=$(3) PARASITICS=$(4) EXTRACT_ARGS=-for_timing $(LAYPNR) -threads $(THREADS) -exit flow/stage_report.tcl 2>&1 | tee $(2)/$(3).log

# hand-off views at corner $(1) with the constraints of mode $(2); $(3) is
# all (Liberty, LEF, SPEF, netlist), liberty or constraints
handoff_views = CORNER=$(1) MODE=$(2) MODE_SDC=constraints/$(2).sdc VIEWS=$(3) DATABASE=$(HANDOFF_RESULTS)/6_final.odb \
	HANDOFF_DIR=$(HANDOFF) $(LAYPNR) -threads $(THREADS) -exit flow/handoff.tcl 2>&1 | tee $(HANDOFF_LOGS)/$(1)_$(2)_$(3).log

# the same check on the final netlist, in a work folder of its own
final_equivalence = EQCHECK_WORK=build/equivalence_final $(call equivalence,$(1),$(2))

# a script of the ECO in the flow's settings of layout folder $(1), whose
# variables the flow writes first; SCRIPTS_DIR, PLATFORM_DIR and UTILS_DIR
# are written relative to the flow's folder
eco_step = $(call layout_in,$(1),vars) >/dev/null && { set -a; . $(1)/objects/ihp-sg13g2/bmr/base/vars.sh 2>/dev/null; set +a; } && \
	SCRIPTS_DIR=$(FLOW_HOME)/scripts PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 UTILS_DIR=$(FLOW_HOME)/util \
	$(LAYPNR) -threads $(THREADS) -exit $(2) 2>&1 | tee $(3)

# the same check in work folder $(1) against RTL files $(2), for netlist $(3)
# with the synthesis hints in $(4)
equivalence_in = EQCHECK_WORK=$(1) RTL_FILES="$(2)" $(call equivalence,$(3),$(4))

# netlist $(3) against netlist $(2), register by register, in work folder $(1)
netlist_equivalence_in = EQCHECK_WORK=$(1) EQCHECK_THREADS=$(THREADS) tools/eqcheck_netlists.sh $(2) $(3)

# versions of synthesis and the router as they print them, against the
# record of the release 2.0 run in base_versions.txt; written to $(1)
tool_versions_check = { $(GATESYN) --version | head -1; $(LAYPNR) --version | head -1; } > $(1) && \
	grep -v '^\#' tools/base_versions.txt | diff - $(1)

# slack of every endpoint of layout $(1) at corner $(2) in mode $(3), on
# wires extracted as for the stage reports, into file $(4)
endpoint_slack = STAGE_LAYOUT=$(1) CORNER=$(2) MODE=$(3) SLACK_FILE=$(4) EXTRACT_ARGS=-for_timing \
	$(LAYPNR) -threads $(THREADS) -exit flow/endpoint_slack.tcl > $(4:.txt=.log) 2>&1
