# read after the Makefile, whose paths and macros it uses

# views for chip integration, one corner a session
HANDOFF := build/handoff
HANDOFF_LOGS := $(HANDOFF)/logs
HANDOFF_BUILD := $(BUILD)
HANDOFF_RESULTS := $(RESULTS)
MODES := func capture shift bist
# Liberty views of other modes than func, at every corner
LIBERTY_MODES := shift
CORNER_VIEWS := $(foreach corner,slow typ fast,$(HANDOFF)/bmr_$(corner).lib)
MODE_LIBERTY_VIEWS := $(foreach mode,$(LIBERTY_MODES),$(foreach corner,slow typ fast,$(HANDOFF)/bmr_$(mode)_$(corner).lib))
MODE_VIEWS := $(foreach mode,$(MODES),$(HANDOFF)/bmr_$(mode).sdc)
HANDOFF_VIEWS := $(addprefix $(HANDOFF)/,bmr.gds bmr.def bmr.odb bmr.lef bmr.v bmr.spef bmr_spares.csv) $(CORNER_VIEWS) \
	$(MODE_LIBERTY_VIEWS) $(MODE_VIEWS)
HANDOFF_INPUTS := $(HANDOFF_BUILD)/final.gds flow/handoff.tcl $(SDC_FILES)

.PHONY: handoff signoff own-checks
handoff: $(HANDOFF)/MANIFEST

$(HANDOFF)/MANIFEST: $(HANDOFF_VIEWS) scripts/handoff_manifest.py
	python3 scripts/handoff_manifest.py $(HANDOFF) $(notdir $(HANDOFF_VIEWS))

$(HANDOFF)/bmr.gds: $(HANDOFF_BUILD)/final.gds
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/bmr.def: $(HANDOFF_BUILD)/final.def
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/bmr_spares.csv: $(HANDOFF_BUILD)/spares.csv
	mkdir -p $(@D)
	cp $< $@

# the router's own database, which only the router reads
$(HANDOFF)/bmr.odb: $(HANDOFF_BUILD)/final.gds
	mkdir -p $(@D)
	cp $(HANDOFF_RESULTS)/6_final.odb $@

# The slow corner's session extracts the SPEF that every other session reads,
# and writes the netlist and the LEF, whose obstructions are then cut from the
# bounding box to the L of the DEF.
$(HANDOFF)/bmr_slow.lib $(HANDOFF)/bmr.spef $(HANDOFF)/bmr.v $(HANDOFF)/bmr.lef &: $(HANDOFF_INPUTS) \
		$(HANDOFF)/bmr.def scripts/handoff_lef.py
	mkdir -p $(HANDOFF_LOGS)
	$(call handoff_views,slow,func,all)
	python3 scripts/handoff_lef.py $(HANDOFF)/bmr.lef $(HANDOFF)/bmr.def

$(HANDOFF)/bmr_typ.lib $(HANDOFF)/bmr_fast.lib: $(HANDOFF)/bmr_%.lib: $(HANDOFF_INPUTS) $(HANDOFF)/bmr.spef
	mkdir -p $(HANDOFF_LOGS)
	$(call handoff_views,$*,func,liberty)

$(MODE_LIBERTY_VIEWS): $(HANDOFF)/bmr_%.lib: $(HANDOFF_INPUTS) $(HANDOFF)/bmr.spef
	mkdir -p $(HANDOFF_LOGS)
	$(call handoff_views,$(lastword $(subst _, ,$*)),$(firstword $(subst _, ,$*)),liberty)

$(MODE_VIEWS): $(HANDOFF)/bmr_%.sdc: $(HANDOFF_INPUTS) $(HANDOFF)/bmr.spef
	mkdir -p $(HANDOFF_LOGS)
	$(call handoff_views,slow,$*,constraints)

# Each view read once as the chip will read it: the LEF placed in an empty
# chip, the netlist with its SPEF and each mode's SDC at the slow and fast
# corners, and each corner's Liberty under a top of its own, against the flat
# timing of func at the same corner.
HANDOFF_READ := $(HANDOFF)/read
READINGS := scripts/handoff_read/common.tcl
FLAT_READINGS := $(foreach corner,slow fast,$(foreach mode,$(MODES),$(HANDOFF_READ)/flat_$(corner)_$(mode).txt)) \
	$(foreach mode,func $(LIBERTY_MODES),$(HANDOFF_READ)/flat_typ_$(mode).txt)
MODEL_READINGS := $(foreach corner,slow typ fast,$(HANDOFF_READ)/model_$(corner).txt)
MODE_MODEL_READINGS := $(foreach mode,$(LIBERTY_MODES),$(foreach corner,slow typ fast,$(HANDOFF_READ)/model_$(mode)_$(corner).txt))

.PHONY: handoff-read
handoff-read: $(HANDOFF_READ)/lef.txt $(FLAT_READINGS) $(MODEL_READINGS) $(MODE_MODEL_READINGS)
	status=0; \
	python3 scripts/handoff_read/compare.py $(HANDOFF_READ) 2>&1 | tee $(HANDOFF_READ)/compare.log || status=1; \
	for mode in $(LIBERTY_MODES); do \
		python3 scripts/handoff_read/compare.py $(HANDOFF_READ) --mode $$mode 2>&1 | tee $(HANDOFF_READ)/compare_$$mode.log || status=1; \
	done; \
	exit $$status

$(HANDOFF_READ)/lef.txt: $(HANDOFF)/bmr.lef $(HANDOFF)/bmr.def scripts/handoff_read/lef.tcl
	mkdir -p $(@D)
	rm -f $@
	HANDOFF_DIR=$(HANDOFF) READ_DIR=$(@D) openroad -exit -no_init scripts/handoff_read/lef.tcl 2>&1 | tee $(@D)/lef.log

$(FLAT_READINGS): $(HANDOFF_READ)/flat_%.txt: $(HANDOFF)/bmr.v $(HANDOFF)/bmr.spef $(MODE_VIEWS) \
		scripts/handoff_read/flat.tcl $(READINGS)
	mkdir -p $(@D)
	rm -f $@
	corner=$(word 1,$(subst _, ,$*)); mode=$(word 2,$(subst _, ,$*)); \
	CORNER=$$corner MODE=$$mode HANDOFF_DIR=$(HANDOFF) READ_DIR=$(@D) \
		sta -no_init -exit -threads $(THREADS) scripts/handoff_read/flat.tcl 2>&1 | tee $(@D)/flat_$*.log

$(MODEL_READINGS): $(HANDOFF_READ)/model_%.txt: $(HANDOFF)/bmr_%.lib $(HANDOFF)/bmr_func.sdc \
		$(HANDOFF_READ)/flat_%_func.txt scripts/handoff_read/model.tcl $(READINGS)
	rm -f $@
	CORNER=$* HANDOFF_DIR=$(HANDOFF) READ_DIR=$(@D) sta -no_init -exit scripts/handoff_read/model.tcl 2>&1 | tee $(@D)/model_$*.log

$(MODE_MODEL_READINGS): $(HANDOFF_READ)/model_%.txt: $(HANDOFF)/bmr_%.lib $(MODE_VIEWS) $(FLAT_READINGS) \
		scripts/handoff_read/model.tcl $(READINGS)
	rm -f $@
	MODE=$(firstword $(subst _, ,$*)) CORNER=$(lastword $(subst _, ,$*)) HANDOFF_DIR=$(HANDOFF) READ_DIR=$(@D) \
		sta -no_init -exit scripts/handoff_read/model.tcl 2>&1 | tee $(@D)/model_$*.log
