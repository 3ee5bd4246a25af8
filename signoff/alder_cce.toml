# =============================================================================
# alder_cce.toml : Alder-CCE top sign-off, implementation side
# =============================================================================
include  = "signoff/alder_cce.limits.toml"
design   = "design.json"
patience = 3

[files]
synth = "build/alder_cce/synth.v"
odb   = "build/alder_cce/final.odb"
gds   = "build/alder_cce/final.gds"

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
# Scan
# -----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_enable = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the flops take their scan twins after synthesis, and the chains are stitched in layout"
