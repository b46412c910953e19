# read after the Makefile, whose paths and macros it uses

# views for chip integration, one corner a session
HANDOFF := build/handoff
MODES := func capture shift bist
.PHONY: handoff signoff own-checks
handoff: $(HANDOFF)/bmr.gds $(foreach corner,slow typ fast,$(HANDOFF)/bmr_$(corner).lib) \
	$(foreach mode,$(MODES),$(HANDOFF)/bmr_$(mode).sdc)

$(HANDOFF)/bmr.gds: $(BUILD)/final.gds
	mkdir -p $(@D)
	cp $< $@

# LEF, SPEF and netlist come from the slow corner's session
$(HANDOFF)/bmr_slow.lib: $(BUILD)/final.gds
	mkdir -p $(@D)
	$(call handoff_views,slow,func,all)

$(HANDOFF)/bmr_typ.lib $(HANDOFF)/bmr_fast.lib: $(HANDOFF)/bmr_%.lib: $(BUILD)/final.gds
	mkdir -p $(@D)
	$(call handoff_views,$*,func,liberty)

$(HANDOFF)/bmr_%.sdc: $(BUILD)/final.gds
	mkdir -p $(@D)
	$(call handoff_views,slow,$*,constraints)
