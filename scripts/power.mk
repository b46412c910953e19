include tools/power.mk

# idle and half-load power against full load, on the routed netlist
POWER := build/power
POWER_NETLIST ?= build/bmr/final.v
POWER_SPEF ?= build/bmr/final.spef
# the layout, for the leakage of the decaps, fill and diodes that the netlist leaves out
POWER_DEF ?= build/bmr/final.def
POWER_FULL_RUN ?= workload
POWER_HALF_RUN ?= halfload
POWER_IDLE_RUN ?= idle
POWER_RUNS := $(sort $(POWER_FULL_RUN) $(POWER_HALF_RUN) $(POWER_IDLE_RUN))
POWER_BENCH := rtl/bmr_pkg.sv tb/bmr_ref_pkg.sv tb/bmr_tb.sv
POWER_SIM_SECONDS ?= 3600
POWER_STA_SECONDS ?= 3600
POWER_STA_THREADS ?= 2
STA ?= sta

.PHONY: power-check
power-check: $(POWER_NETLIST) $(POWER_SPEF) $(POWER_DEF) \
		$(foreach run,$(POWER_RUNS),$(addprefix $(POWER)/$(run).,window nets.saif pins.saif power))
	python3 scripts/power_ratio.py report --dir $(POWER) --full $(POWER_FULL_RUN) --half $(POWER_HALF_RUN) \
		--idle $(POWER_IDLE_RUN) --netlist $(POWER_NETLIST) --spef $(POWER_SPEF) --def $(POWER_DEF) \
		--cell-liberty $(firstword $(POWER_LIBERTY)) --out $(POWER)/power.rpt

# whole run: the testbench's verdict and the window it prints
$(POWER)/%.window: $(POWER_NETLIST) $(POWER_BENCH) scripts/power_ratio.py
	mkdir -p $(@D)
	rm -f $@ $(POWER)/$*.status
	TIMEFORMAT=%R; { time timeout $(POWER_SIM_SECONDS) \
		$(call simulate_power,$(POWER_NETLIST),$(POWER_BENCH),+test=$* +seed=$(SEED),$(POWER)/$*.status) \
		> $(POWER)/$*.log 2>&1; } 2> $(POWER)/$*.seconds; \
	python3 scripts/power_ratio.py window --exit-status $$? $* $(POWER)/$*.log $@

# The same run again, stopped at the window's end, because the figures are
# printed only after the window has passed.
$(POWER)/%.nets.saif: $(POWER)/%.window
	rm -f $@ $(POWER)/$*.window.status
	read start end < $<; \
	TIMEFORMAT=%R; { time timeout $(POWER_SIM_SECONDS) \
		$(call simulate_activity,$(POWER_NETLIST),$(POWER_BENCH),+test=$* +seed=$(SEED),$(POWER)/$*.window.status,$$start,$$end,$@) \
		> $(POWER)/$*.window.log 2>&1; } 2> $(POWER)/$*.window.seconds; \
	$(call stopped_by_limit,$(POWER)/$*.window.status) || { echo "$*: the run did not stop at the window's end"; rm -f $@; exit 1; }

# activity of each net at every pin on it, and a bound on what unknown nets hide
POWER_LIBERTY := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	$(addprefix $(KIT)/sg13g2_sram/lib/,RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib \
	RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib)

$(POWER)/%.pins.saif: $(POWER)/%.nets.saif $(POWER)/%.window $(POWER_NETLIST)
	python3 scripts/power_ratio.py activity --netlist $(POWER_NETLIST) --models $(NETLIST_MODELS) \
		--liberty $(POWER_LIBERTY) --window $(POWER)/$*.window --log $(POWER)/$*.window.log \
		--stats $(POWER)/$*.activity $< $@

$(POWER)/%.power: $(POWER)/%.pins.saif $(POWER_NETLIST) $(POWER_SPEF) scripts/power_report.tcl $(SDC_FILES)
	POWER_NETLIST=$(POWER_NETLIST) POWER_SPEF=$(POWER_SPEF) POWER_SAIF=$< POWER_OUT=$(POWER)/$* \
		timeout $(POWER_STA_SECONDS) $(STA) -no_init -no_splash -threads $(POWER_STA_THREADS) -exit scripts/power_report.tcl \
		> $(POWER)/$*.sta.log 2>&1 || { tail -5 $(POWER)/$*.sta.log; exit 1; }
