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
# the chip ring's taps, three south and two west for each net, as written
# by scripts/power_taps.py from the routed DEF
sources.VDD = [["TopMetal1", 515.080, 13.120], ["TopMetal1", 1497.880, 13.120], ["TopMetal1", 2480.680, 13.120], ["TopMetal2", 12.580, 440.740], ["TopMetal2", 12.580, 1423.540]]
sources.VSS = [["TopMetal1", 477.280, 13.120], ["TopMetal1", 1460.080, 12.710], ["TopMetal1", 2518.480, 13.120], ["TopMetal2", 12.580, 478.540], ["TopMetal2", 12.580, 1385.740]]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted in the layout; functional mode holds scan_en and test_mode low"

# register port
[[allow]]
what = "unread_input"
names = ["reg_wdata[9]", "reg_wdata[10]", "reg_wdata[11]", "reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]",
         "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no register has these bits, so writes to them are ignored, as the register map gives"

# crossings in the scan modes
[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
modes = ["capture"]
reason = "in capture, test_mode takes the reset synchronizers out of the path so that the tester drives every reset from the pin, and holds it steady around each capture edge"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync_clk.meta", "u_reset_sync_clk.sync"]
reason = "asserted asynchronously, released through a two-flop synchronizer in clk"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_reset_sync_reg.meta", "u_reset_sync_reg.sync"]
reason = "asserted asynchronously, released through a two-flop synchronizer in reg_clk"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "the TAP reset acts directly in assertion and release, as IEEE 1149.1 expects, and is released with tms held high, so the controller stays in Test-Logic-Reset through the first tck edge whatever the flops see"

# register port
[[crossing]]
scheme = "synchroniser"
from = ["reg_req"]
to = ["u_reg_port.u_req_sync.meta"]
reason = "request from the register master, two flops in clk"

[[crossing]]
scheme = "qualified"
from = ["reg_addr", "reg_wdata", "reg_write"]
to = ["u_reg_port.acc_addr", "u_reg_port.acc_wdata", "u_reg_port.acc_write"]
reason = "the master holds address, data and write flag from before reg_req rises until reg_ack, and clk samples them on the synchronized request edge"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.ack_clk"]
to = ["u_reg_port.u_ack_sync.meta"]
reason = "acknowledge back to reg_clk, two flops"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.rdata_hold"]
to = ["u_reg_port.reg_rdata"]
reason = "read data is held in clk from before the acknowledge rises, and reg_clk loads it on the synchronized acknowledge"

# memory BIST start and status
[[crossing]]
scheme = "synchroniser"
from = ["u_tap.bist_req"]
to = ["u_mbist.u_request_sync.meta"]
reason = "start request, held in tck until acknowledged, two flops in clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_mbist.bist_ack", "u_mbist.running", "u_mbist.done"]
to = ["u_tap.u_status_sync.meta"]
reason = "acknowledge, running and done back to tck, two flops each"

[[crossing]]
scheme = "qualified"
from = ["u_mbist.fail"]
to = ["u_tap.dr"]
reason = "the fail word is stable while done is high, and the TAP captures it only behind the synchronized done"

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
