include = "signoff/bmr.limits.toml"
name = "bmr_eco1"
design = "eco/design.json"
patience = 3

# release 1.1: the patched copy's netlist, and the layout of the ECO on the
# routed database of release 1.0
[files]
synth = "build/bmr_eco1/synth.v"
def = "build/bmr_eco1/final.def"
gds = "build/bmr_eco1/final.gds"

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

# The routed database of release 1.0, which the ECO changes. It removes
# the cells of the changed logic and adds a branch to the BIST engine's clock
# for the compare stages beside the macros, whose buffers and sinks, with the
# engine's other new flops, join the clock tree. Fillers are not compared.
[frozen]
start = "build/bmr/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the ECO removes the changed logic of the BIST compare, engine, write data, VERSION and IDCODE, found by tracing the changed pins in the 1.0 database, and adds the new flops of the engine and a clock branch for the compare stages beside the macros"
# except list, written by scripts/eco_frozen.py from the ECO report
except = [
    "_2126_",
    "_2128_",
    "_2129_",
    "_2130_",
    "_2131_",
    "_2141_",
    "fanout37423",
    "rebuffer12561",
    "rebuffer12563",
    "rebuffer12565",
    "rebuffer12566",
    "rebuffer12567",
    "rebuffer12569",
    "rebuffer12571",
    "rebuffer12572",
    "rebuffer12816",
    "rebuffer12965",
    "rebuffer13015",
    "rebuffer13017",
    "rebuffer13023",
    "rebuffer13029",
    "rebuffer17296",
    "rebuffer17297",
    "rebuffer17298",
    "rebuffer18723",
    "rebuffer18724",
    "rebuffer18866",
    "rebuffer18867",
    "rebuffer18868",
    "rebuffer18869",
    "rebuffer18870",
    "rebuffer18871",
    "rebuffer19132",
    "rebuffer19925",
    "rebuffer21035",
    "rebuffer21036",
    "rebuffer21090",
    "rebuffer22741",
    "rebuffer23315",
    "rebuffer23329",
    "rebuffer25165",
    "rebuffer29384",
    "rebuffer29385",
    "rebuffer31624",
    "rebuffer32295",
    "rebuffer32296",
    "u_mbist._0677_",
    "u_mbist._0678_",
    "u_mbist._0711_",
    "u_mbist._0712_",
    "u_mbist._0713_",
    "u_mbist._0716_",
    "u_mbist._0717_",
    "u_mbist._0718_",
    "u_mbist._0719_",
    "u_mbist._0721_",
    "u_mbist._0722_",
    "u_mbist._0723_",
    "u_mbist._0724_",
    "u_mbist._0725_",
    "u_mbist._0726_",
    "u_mbist._0727_",
    "u_mbist._0728_",
    "u_mbist._0729_",
    "u_mbist._0730_",
    "u_mbist._0733_",
    "u_mbist._0734_",
    "u_mbist._0735_",
    "u_mbist._0736_",
    "u_mbist._0737_",
    "u_mbist._0738_",
    "u_mbist._0739_",
    "u_mbist._0740_",
    "u_mbist._0741_",
    "u_mbist._0742_",
    "u_mbist._0743_",
    "u_mbist._0744_",
    "u_mbist._0746_",
    "u_mbist._0749_",
    "u_mbist._0750_",
    "u_mbist._0751_",
    "u_mbist._0752_",
    "u_mbist._0753_",
    "u_mbist._0754_",
    "u_mbist._0755_",
    "u_mbist._0756_",
    "u_mbist._0757_",
    "u_mbist._0758_",
    "u_mbist._0759_",
    "u_mbist._0760_",
    "u_mbist._0761_",
    "u_mbist._0762_",
    "u_mbist._0763_",
    "u_mbist._0764_",
    "u_mbist._0765_",
    "u_mbist._0766_",
    "u_mbist._0767_",
    "u_mbist._0768_",
    "u_mbist._0769_",
    "u_mbist._0770_",
    "u_mbist._0771_",
    "u_mbist._0772_",
    "u_mbist._0773_",
    "u_mbist._0774_",
    "u_mbist._0775_",
    "u_mbist._0776_",
    "u_mbist._0777_",
    "u_mbist._0778_",
    "u_mbist._0779_",
    "u_mbist._0781_",
    "u_mbist._0782_",
    "u_mbist._0783_",
    "u_mbist._0784_",
    "u_mbist._0785_",
    "u_mbist._0786_",
    "u_mbist._0787_",
    "u_mbist._0789_",
    "u_mbist._0790_",
    "u_mbist._0791_",
    "u_mbist._0792_",
    "u_mbist._0793_",
    "u_mbist._0794_",
    "u_mbist._0795_",
    "u_mbist._0796_",
    "u_mbist._0797_",
    "u_mbist._0798_",
    "u_mbist._0799_",
    "u_mbist._0800_",
    "u_mbist._0801_",
    "u_mbist._0802_",
    "u_mbist._0803_",
    "u_mbist._0805_",
    "u_mbist._0807_",
    "u_mbist._0808_",
    "u_mbist._0809_",
    "u_mbist._0810_",
    "u_mbist._0811_",
    "u_mbist._0812_",
    "u_mbist._0813_",
    "u_mbist._0814_",
    "u_mbist._0815_",
    "u_mbist._0816_",
    "u_mbist._0817_",
    "u_mbist._0818_",
    "u_mbist._0819_",
    "u_mbist._0820_",
    "u_mbist._0821_",
    "u_mbist._0822_",
    "u_mbist._0823_",
    "u_mbist._0824_",
    "u_mbist._0825_",
    "u_mbist._0826_",
    "u_mbist._0827_",
    "u_mbist._0828_",
    "u_mbist._0829_",
    "u_mbist._0830_",
    "u_mbist._0831_",
    "u_mbist._0832_",
    "u_mbist._0833_",
    "u_mbist._0834_",
    "u_mbist._0835_",
    "u_mbist._0836_",
    "u_mbist._0837_",
    "u_mbist._0838_",
    "u_mbist._0839_",
    "u_mbist._0840_",
    "u_mbist._0841_",
    "u_mbist._0842_",
    "u_mbist._0843_",
    "u_mbist._0844_",
    "u_mbist._0845_",
    "u_mbist._0846_",
    "u_mbist._0847_",
    "u_mbist._0848_",
    "u_mbist._0849_",
    "u_mbist._0850_",
    "u_mbist._0851_",
    "u_mbist._0852_",
    "u_mbist._0853_",
    "u_mbist._0854_",
    "u_mbist._0855_",
    "u_mbist._0856_",
    "u_mbist._0858_",
    "u_mbist._0859_",
    "u_mbist._0860_",
    "u_mbist._0861_",
    "u_mbist._0862_",
    "u_mbist._0863_",
    "u_mbist._0864_",
    "u_mbist._0865_",
    "u_mbist._0866_",
    "u_mbist._0867_",
    "u_mbist._0868_",
    "u_mbist._0869_",
    "u_mbist._0870_",
    "u_mbist._0871_",
    "u_mbist._0872_",
    "u_mbist._0873_",
    "u_mbist._0874_",
    "u_mbist._0875_",
    "u_mbist._0876_",
    "u_mbist._0877_",
    "u_mbist._0878_",
    "u_mbist._0879_",
    "u_mbist._0880_",
    "u_mbist._0881_",
    "u_mbist._0882_",
    "u_mbist._0883_",
    "u_mbist._0884_",
    "u_mbist._0885_",
    "u_mbist._0886_",
    "u_mbist._0887_",
    "u_mbist._0888_",
    "u_mbist._0889_",
    "u_mbist._0890_",
    "u_mbist._0891_",
    "u_mbist._0892_",
    "u_mbist._0893_",
    "u_mbist._0894_",
    "u_mbist._0895_",
    "u_mbist._0896_",
    "u_mbist._0897_",
    "u_mbist._0898_",
    "u_mbist._0899_",
    "u_mbist._0900_",
    "u_mbist._0901_",
    "u_mbist._0902_",
    "u_mbist._0903_",
    "u_mbist._0904_",
    "u_mbist._0905_",
    "u_mbist._0906_",
    "u_mbist._0907_",
    "u_mbist._0908_",
    "u_mbist._0909_",
    "u_mbist._0910_",
    "u_mbist._0911_",
    "u_mbist._0912_",
    "u_mbist._0913_",
    "u_mbist._0914_",
    "u_mbist._0915_",
    "u_mbist._0916_",
    "u_mbist._0917_",
    "u_mbist._0918_",
    "u_mbist._0919_",
    "u_mbist._0920_",
    "u_mbist._0921_",
    "u_mbist._0922_",
    "u_mbist._0923_",
    "u_mbist._0924_",
    "u_mbist._0925_",
    "u_mbist._0926_",
    "u_mbist._0927_",
    "u_mbist._0928_",
    "u_mbist._0929_",
    "u_mbist._0930_",
    "u_mbist._0931_",
    "u_mbist._0932_",
    "u_mbist._0933_",
    "u_mbist._0934_",
    "u_mbist._0935_",
    "u_mbist._0936_",
    "u_mbist._0937_",
    "u_mbist._0938_",
    "u_mbist._0939_",
    "u_mbist._0940_",
    "u_mbist._0941_",
    "u_mbist._0942_",
    "u_mbist._0943_",
    "u_mbist._0944_",
    "u_mbist._0945_",
    "u_mbist._0946_",
    "u_mbist._0947_",
    "u_mbist._0948_",
    "u_mbist._0949_",
    "u_mbist._0950_",
    "u_mbist._0951_",
    "u_mbist._0952_",
    "u_mbist._0953_",
    "u_mbist._0954_",
    "u_mbist._0955_",
    "u_mbist._0956_",
    "u_mbist._0957_",
    "u_mbist._0958_",
    "u_mbist._0959_",
    "u_mbist._0960_",
    "u_mbist._0961_",
    "u_mbist._0962_",
    "u_mbist._0963_",
    "u_mbist._0964_",
    "u_mbist._0965_",
    "u_mbist._0966_",
    "u_mbist._0967_",
    "u_mbist._0968_",
    "u_mbist._0969_",
    "u_mbist._0970_",
    "u_mbist._0971_",
    "u_mbist._0972_",
    "u_mbist._0973_",
    "u_mbist._0974_",
    "u_mbist._0975_",
    "u_mbist._0976_",
    "u_mbist._0977_",
    "u_mbist._0978_",
    "u_mbist._0979_",
    "u_mbist._0980_",
    "u_mbist._0981_",
    "u_mbist._0982_",
    "u_mbist._0983_",
    "u_mbist._0984_",
    "u_mbist._0985_",
    "u_mbist._0986_",
    "u_mbist._0987_",
    "u_mbist._0988_",
    "u_mbist._0989_",
    "u_mbist._0990_",
    "u_mbist._0991_",
    "u_mbist._0992_",
    "u_mbist._0994_",
    "u_mbist._0995_",
    "u_mbist._0996_",
    "u_mbist._0997_",
    "u_mbist._0998_",
    "u_mbist._0999_",
    "u_mbist._1000_",
    "u_mbist._1001_",
    "u_mbist._1002_",
    "u_mbist._1003_",
    "u_mbist._1004_",
    "u_mbist._1005_",
    "u_mbist._1006_",
    "u_mbist._1007_",
    "u_mbist._1008_",
    "u_mbist._1009_",
    "u_mbist._1010_",
    "u_mbist._1011_",
    "u_mbist._1012_",
    "u_mbist._1013_",
    "u_mbist._1014_",
    "u_mbist._1015_",
    "u_mbist._1016_",
    "u_mbist._1017_",
    "u_mbist._1018_",
    "u_mbist._1019_",
    "u_mbist._1020_",
    "u_mbist._1021_",
    "u_mbist._1022_",
    "u_mbist._1023_",
    "u_mbist._1024_",
    "u_mbist._1025_",
    "u_mbist._1026_",
    "u_mbist._1027_",
    "u_mbist._1028_",
    "u_mbist._1029_",
    "u_mbist._1030_",
    "u_mbist._1031_",
    "u_mbist._1032_",
    "u_mbist._1033_",
    "u_mbist._1034_",
    "u_mbist._1035_",
    "u_mbist._1036_",
    "u_mbist._1037_",
    "u_mbist._1038_",
    "u_mbist._1039_",
    "u_mbist._1040_",
    "u_mbist._1041_",
    "u_mbist._1042_",
    "u_mbist._1043_",
    "u_mbist._1044_",
    "u_mbist._1045_",
    "u_mbist._1046_",
    "u_mbist._1047_",
    "u_mbist._1048_",
    "u_mbist._1049_",
    "u_mbist._1050_",
    "u_mbist._1051_",
    "u_mbist._1052_",
    "u_mbist._1053_",
    "u_mbist._1054_",
    "u_mbist._1055_",
    "u_mbist._1056_",
    "u_mbist._1057_",
    "u_mbist._1058_",
    "u_mbist._1059_",
    "u_mbist._1060_",
    "u_mbist._1061_",
    "u_mbist._1062_",
    "u_mbist._1063_",
    "u_mbist._1064_",
    "u_mbist._1065_",
    "u_mbist._1066_",
    "u_mbist._1067_",
    "u_mbist._1068_",
    "u_mbist._1069_",
    "u_mbist._1070_",
    "u_mbist._1071_",
    "u_mbist._1072_",
    "u_mbist._1073_",
    "u_mbist._1074_",
    "u_mbist._1075_",
    "u_mbist._1076_",
    "u_mbist._1077_",
    "u_mbist._1078_",
    "u_mbist._1079_",
    "u_mbist._1080_",
    "u_mbist._1081_",
    "u_mbist._1082_",
    "u_mbist._1083_",
    "u_mbist._1084_",
    "u_mbist._1085_",
    "u_mbist._1086_",
    "u_mbist._1087_",
    "u_mbist._1088_",
    "u_mbist._1089_",
    "u_mbist._1090_",
    "u_mbist._1091_",
    "u_mbist._1092_",
    "u_mbist._1093_",
    "u_mbist._1094_",
    "u_mbist._1095_",
    "u_mbist._1096_",
    "u_mbist._1097_",
    "u_mbist._1098_",
    "u_mbist._1099_",
    "u_mbist._1100_",
    "u_mbist._1101_",
    "u_mbist._1102_",
    "u_mbist._1103_",
    "u_mbist._1104_",
    "u_mbist._1105_",
    "u_mbist._1106_",
    "u_mbist._1107_",
    "u_mbist._1108_",
    "u_mbist._1109_",
    "u_mbist._1110_",
    "u_mbist._1111_",
    "u_mbist._1112_",
    "u_mbist._1113_",
    "u_mbist._1114_",
    "u_mbist._1115_",
    "u_mbist._1116_",
    "u_mbist._1117_",
    "u_mbist._1118_",
    "u_mbist._1119_",
    "u_mbist._1120_",
    "u_mbist._1121_",
    "u_mbist._1122_",
    "u_mbist._1123_",
    "u_mbist._1124_",
    "u_mbist._1125_",
    "u_mbist._1126_",
    "u_mbist._1127_",
    "u_mbist._1128_",
    "u_mbist._1129_",
    "u_mbist._1130_",
    "u_mbist._1131_",
    "u_mbist._1132_",
    "u_mbist._1133_",
    "u_mbist._1134_",
    "u_mbist._1135_",
    "u_mbist._1136_",
    "u_mbist._1137_",
    "u_mbist._1138_",
    "u_mbist._1139_",
    "u_mbist._1140_",
    "u_mbist._1141_",
    "u_mbist._1142_",
    "u_mbist._1143_",
    "u_mbist._1144_",
    "u_mbist._1145_",
    "u_mbist._1146_",
    "u_mbist._1147_",
    "u_mbist._1148_",
    "u_mbist._1149_",
    "u_mbist._1150_",
    "u_mbist._1151_",
    "u_mbist._1152_",
    "u_mbist._1153_",
    "u_mbist._1154_",
    "u_mbist._1155_",
    "u_mbist._1156_",
    "u_mbist._1157_",
    "u_mbist._1158_",
    "u_mbist._1159_",
    "u_mbist._1160_",
    "u_mbist._1161_",
    "u_mbist._1162_",
    "u_mbist._1163_",
    "u_mbist._1164_",
    "u_mbist._1165_",
    "u_mbist._1166_",
    "u_mbist._1167_",
    "u_mbist._1168_",
    "u_mbist._1169_",
    "u_mbist._1170_",
    "u_mbist._1171_",
    "u_mbist._1172_",
    "u_mbist._1173_",
    "u_mbist._1174_",
    "u_mbist._1175_",
    "u_mbist._1176_",
    "u_mbist._1177_",
    "u_mbist._1178_",
    "u_mbist._1179_",
    "u_mbist._1180_",
    "u_mbist._1181_",
    "u_mbist._1182_",
    "u_mbist._1183_",
    "u_mbist._1184_",
    "u_mbist._1185_",
    "u_mbist._1186_",
    "u_mbist._1187_",
    "u_mbist._1188_",
    "u_mbist._1189_",
    "u_mbist._1190_",
    "u_mbist._1191_",
    "u_mbist._1192_",
    "u_mbist._1193_",
    "u_mbist._1194_",
    "u_mbist._1195_",
    "u_mbist._1196_",
    "u_mbist._1197_",
    "u_mbist._1198_",
    "u_mbist._1199_",
    "u_mbist._1200_",
    "u_mbist._1201_",
    "u_mbist._1202_",
    "u_mbist._1203_",
    "u_mbist._1204_",
    "u_mbist._1205_",
    "u_mbist._1206_",
    "u_mbist._1207_",
    "u_mbist._1208_",
    "u_mbist._1209_",
    "u_mbist._1210_",
    "u_mbist._1211_",
    "u_mbist._1212_",
    "u_mbist._1213_",
    "u_mbist._1214_",
    "u_mbist._1215_",
    "u_mbist._1216_",
    "u_mbist._1217_",
    "u_mbist._1218_",
    "u_mbist._1219_",
    "u_mbist._1220_",
    "u_mbist._1221_",
    "u_mbist._1222_",
    "u_mbist._1223_",
    "u_mbist._1224_",
    "u_mbist._1225_",
    "u_mbist._1226_",
    "u_mbist._1227_",
    "u_mbist._1228_",
    "u_mbist._1229_",
    "u_mbist._1230_",
    "u_mbist._1231_",
    "u_mbist._1232_",
    "u_mbist._1233_",
    "u_mbist._1234_",
    "u_mbist._1235_",
    "u_mbist._1236_",
    "u_mbist._1237_",
    "u_mbist._1238_",
    "u_mbist._1239_",
    "u_mbist._1240_",
    "u_mbist._1241_",
    "u_mbist._1242_",
    "u_mbist._1243_",
    "u_mbist._1244_",
    "u_mbist._1245_",
    "u_mbist._1246_",
    "u_mbist._1247_",
    "u_mbist._1248_",
    "u_mbist._1249_",
    "u_mbist._1250_",
    "u_mbist._1251_",
    "u_mbist._1252_",
    "u_mbist._1253_",
    "u_mbist._1254_",
    "u_mbist._1255_",
    "u_mbist._1256_",
    "u_mbist._1257_",
    "u_mbist._1258_",
    "u_mbist._1259_",
    "u_mbist._1260_",
    "u_mbist._1261_",
    "u_mbist._1262_",
    "u_mbist._1263_",
    "u_mbist._1264_",
    "u_mbist._1265_",
    "u_mbist._1267_",
    "u_mbist._1268_",
    "u_mbist._1269_",
    "u_mbist._1270_",
    "u_mbist._1271_",
    "u_mbist._1272_",
    "u_mbist._1273_",
    "u_mbist._1277_",
    "u_mbist._1278_",
    "u_mbist._1279_",
    "u_mbist._1280_",
    "u_mbist._1281_",
    "u_mbist._1284_",
    "u_mbist._1285_",
    "u_mbist._1286_",
    "u_mbist._1287_",
    "u_mbist._1288_",
    "u_mbist._1289_",
    "u_mbist._1290_",
    "u_mbist._1291_",
    "u_mbist._1292_",
    "u_mbist._1293_",
    "u_mbist._1295_",
    "u_mbist._1296_",
    "u_mbist._1297_",
    "u_mbist._1298_",
    "u_mbist._1299_",
    "u_mbist._1301_",
    "u_mbist._1302_",
    "u_mbist._1303_",
    "u_mbist._1304_",
    "u_reg_port._297_",
    "u_reg_port._303_",
    "u_reg_port._305_",
    "u_reg_port._306_",
    "u_reg_port._307_",
    "u_tap._284_",
    "u_tap._285_",
    "eco1_clock_buffer_*",
    "clkbuf_*eco1_clock_*",
    "u_mbist.mismatch_held*",
    "u_mbist.background*",
    "u_mbist.din_odd*",
    "u_mbist.expect_odd*",
]
# end of the except list

# Goals of the ECO on the frozen check's figures, set from trial e0h before
# the recorded run: 1,055 cells of the synthesized difference, 20 registers,
# 14 clock cells, 9 hold pads and 640 repair buffers added, with 3% more for
# the repair, and only the traced cells of the changed logic removed
[[goal]]
figure = "cells_added"
max = 1790

[[goal]]
figure = "cells_removed"
max = 627

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 4380
