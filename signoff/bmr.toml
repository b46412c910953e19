include = "signoff/bmr.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/bmr/synth.v"
def = "build/bmr/final.def"
gds = "build/bmr/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

[power]
mode = "func"
workload = "test=workload"
from_ns = "power_start_ns"
to_ns = "power_end_ns"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted in the layout; functional mode holds scan_en and test_mode low"

[decks]
extra_rules = false

# port budgets of the project's own, where the specification gives none

# scan ports: 40% of the core clock's period in every mode
[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# test access port at 20 MHz, a fifth of its 50 ns period
[[timing.port]]
name = ["tms", "tdi", "tdo"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# the functional budgets hold in the scan modes too
[[timing.port]]
name = ["cur_*"]
modes = ["capture", "shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = ["ref_*"]
modes = ["capture", "shift"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]

[[timing.port]]
name = ["out_*"]
modes = ["capture", "shift"]
input_ns = [0.0, 2.8]
output_ns = [0.0, 2.8]

[[timing.port]]
name = ["reg_*"]
modes = ["capture", "shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
