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
[frozen]
start  = "build/alder_cce/final.odb"
keep   = ["pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_regfile/sat_count*"]
reason = "SAT_COUNT's sixteen registers are new sinks of the clock tree"

# -----------------------------------------------------------------------------
# Goals
# -----------------------------------------------------------------------------
# Set from the resynthesized delta of 401 cells before the ECO run: no start
# cell moves, at most twice the delta is added, and at most three nets for
# each delta cell are rerouted.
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
