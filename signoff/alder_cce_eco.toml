# =============================================================================
# alder_cce_eco.toml : SAT_COUNT functional ECO on the released top
# =============================================================================
include  = "signoff/alder_cce.limits.toml"
name     = "alder_cce-eco"
design   = "build/eco/design.json"
patience = 3

[files]
synth = "build/alder_cce_eco/synth.v"
odb   = "build/alder_cce_eco/final.odb"
gds   = "build/alder_cce_eco/final.gds"

# -----------------------------------------------------------------------------
# Frozen release
# -----------------------------------------------------------------------------
# The new registers join the clock tree. The ECO stage sweeps the cells of
# reg_rdata[15:0]'s old read multiplexer, which the new cones replace: 137
# gates and two repair buffers of the register file, listed as the stage
# prints them.
[frozen]
start  = "build/alder_cce/final.odb"
keep   = ["pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "SAT_COUNT's sixteen registers are new clock-tree sinks, and the replaced read multiplexer of reg_rdata[15:0] is removed"
except = [
  "u_regfile/sat_count*",
  "u_regfile._1117_", "u_regfile._1118_", "u_regfile._1119_",
  "u_regfile._1120_", "u_regfile._1121_", "u_regfile._1123_",
  "u_regfile._1124_", "u_regfile._1125_", "u_regfile._1126_",
  "u_regfile._1127_", "u_regfile._1128_", "u_regfile._1129_",
  "u_regfile._1130_", "u_regfile._1131_", "u_regfile._1132_",
  "u_regfile._1133_", "u_regfile._1134_", "u_regfile._1135_",
  "u_regfile._1136_", "u_regfile._1137_", "u_regfile._1138_",
  "u_regfile._1139_", "u_regfile._1140_", "u_regfile._1141_",
  "u_regfile._1142_", "u_regfile._1143_", "u_regfile._1144_",
  "u_regfile._1145_", "u_regfile._1147_", "u_regfile._1148_",
  "u_regfile._1149_", "u_regfile._1150_", "u_regfile._1151_",
  "u_regfile._1152_", "u_regfile._1153_", "u_regfile._1154_",
  "u_regfile._1155_", "u_regfile._1156_", "u_regfile._1157_",
  "u_regfile._1158_", "u_regfile._1159_", "u_regfile._1160_",
  "u_regfile._1161_", "u_regfile._1162_", "u_regfile._1164_",
  "u_regfile._1165_", "u_regfile._1166_", "u_regfile._1167_",
  "u_regfile._1168_", "u_regfile._1169_", "u_regfile._1170_",
  "u_regfile._1171_", "u_regfile._1173_", "u_regfile._1174_",
  "u_regfile._1176_", "u_regfile._1177_", "u_regfile._1178_",
  "u_regfile._1179_", "u_regfile._1180_", "u_regfile._1181_",
  "u_regfile._1183_", "u_regfile._1184_", "u_regfile._1185_",
  "u_regfile._1186_", "u_regfile._1187_", "u_regfile._1188_",
  "u_regfile._1189_", "u_regfile._1190_", "u_regfile._1191_",
  "u_regfile._1192_", "u_regfile._1193_", "u_regfile._1194_",
  "u_regfile._1195_", "u_regfile._1196_", "u_regfile._1197_",
  "u_regfile._1198_", "u_regfile._1199_", "u_regfile._1200_",
  "u_regfile._1201_", "u_regfile._1202_", "u_regfile._1203_",
  "u_regfile._1204_", "u_regfile._1205_", "u_regfile._1206_",
  "u_regfile._1207_", "u_regfile._1208_", "u_regfile._1209_",
  "u_regfile._1210_", "u_regfile._1212_", "u_regfile._1213_",
  "u_regfile._1214_", "u_regfile._1215_", "u_regfile._1216_",
  "u_regfile._1217_", "u_regfile._1218_", "u_regfile._1219_",
  "u_regfile._1220_", "u_regfile._1221_", "u_regfile._1222_",
  "u_regfile._1223_", "u_regfile._1224_", "u_regfile._1225_",
  "u_regfile._1226_", "u_regfile._1227_", "u_regfile._1228_",
  "u_regfile._1229_", "u_regfile._1230_", "u_regfile._1231_",
  "u_regfile._1232_", "u_regfile._1233_", "u_regfile._1234_",
  "u_regfile._1235_", "u_regfile._1236_", "u_regfile._1237_",
  "u_regfile._1238_", "u_regfile._1239_", "u_regfile._1240_",
  "u_regfile._1241_", "u_regfile._1242_", "u_regfile._1243_",
  "u_regfile._1244_", "u_regfile._1245_", "u_regfile._1246_",
  "u_regfile._1247_", "u_regfile._1249_", "u_regfile._1250_",
  "u_regfile._1251_", "u_regfile._1252_", "u_regfile._1253_",
  "u_regfile._1255_", "u_regfile._1256_", "u_regfile._1257_",
  "u_regfile._1258_", "u_regfile._1259_", "u_regfile._1260_",
  "u_regfile._1261_", "u_regfile._1262_", "u_regfile.place10400",
  "u_regfile.place10617"
]

# -----------------------------------------------------------------------------
# Goals
# -----------------------------------------------------------------------------
# From the resynthesized delta of 401 cells: no start cell moves, at most
# twice the delta is added, and at most three nets for each delta cell are
# rerouted. The last bound replaced one of 600 after a trial of the ECO
# stage (run record 23, section 1).
[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_added"
max    = 802

[[goal]]
figure = "nets_rerouted"
max    = 1203
# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/alder_cce_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/alder_cce_shift.sdc"]

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------
# The flow's copy of the SRAM LEF carries antenna gate areas on its inputs
[[macro]]
name  = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef   = "build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
# same ports and timing as the kit's model, which prints every access
model = ["sim/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

# Views of the routed lane, one corner a session
[[macro]]
name = "alder_lane"
lef  = "build/alder_lane/alder_lane.lef"
gds  = "build/alder_lane/final.gds"
lib  = { slow = "build/alder_lane/alder_lane_slow.lib", typical = "build/alder_lane/alder_lane_typical.lib", fast = "build/alder_lane/alder_lane_fast.lib" }

[[timing.macro_pin]]
name   = ["g_bank*/u_sram/addr0*", "g_bank*/u_sram/addr1*", "g_bank*/u_sram/wmask0*"]
reason = "the SRAM's Liberty states 0.04 ns on its address and mask pins, below any cell's slew; the SDC's 1.0 ns limit holds them"

# -----------------------------------------------------------------------------
# Constant outputs and unread inputs of the register and result ports
# -----------------------------------------------------------------------------
[[allow]]
what   = "constant_output"
names  = ["out_type[2]"]
reason = "result words carry types 0 to 3 only (Alder-CCE interface, section 1), so bit 2 of the 3-bit tag is always 0"

[[allow]]
what   = "constant_output"
names  = ["reg_rdata[16]", "reg_rdata[17]", "reg_rdata[20]", "reg_rdata[21]", "reg_rdata[23]", "reg_rdata[25]", "reg_rdata[26]", "reg_rdata[27]", "reg_rdata[28]", "reg_rdata[29]", "reg_rdata[31]"]
reason = "every register but ID is at most 16 bits wide and reads 0 above (Alder-CCE interface, section 2.2), so read-data bits 16 to 31 come from ID alone; these are the bits that are 0 in 0x414C4343"

[[allow]]
what   = "unread_input"
names  = ["reg_wdata[5]", "reg_wdata[6]", "reg_wdata[7]", "reg_wdata[8]", "reg_wdata[9]", "reg_wdata[10]", "reg_wdata[11]", "reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no writable register has a bit above bit 4 (Alder-CCE interface, section 2.2), so write-data bits 5 to 31 are ignored"

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_enable = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the flops take their scan twins after synthesis, and the chains are stitched in layout"
