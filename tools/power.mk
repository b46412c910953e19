# power runs of the testbench on netlist $(1), bench files $(2), plusargs $(3),
# with the simulator's run status in file $(4)
simulate_power = $(call simulate_netlist,bmr_tb,$(2),$(1),$(3)) --status $(4) --status-ended

# the same run stopped at $(6) ps, with the activity of the block from $(5) ps
# written as SAIF to $(7)
simulate_activity = $(call simulate_power,$(1),$(2),$(3),$(4)) \
	--activity $(7) --activity-scope bmr_tb.dut --activity-from $(5) -timeout $(6)

# A run stopped by its time limit exits with 1, as one that fails does, so
# only the status file $(1) tells them apart. The run and its activity end at
# the last event before the limit, which the status file gives in ps.
stopped_by_limit = grep -qx 'timeout [0-9]*' $(1)
