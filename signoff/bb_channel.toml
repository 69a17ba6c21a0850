# ===========================================================================
# bb_channel.toml : sign-off configuration of the channel partition
# ===========================================================================

include = "signoff/bb_channel.limits.toml"
design  = "designs/bb_channel.json"

# The filled channel's deck run takes about 20 minutes.
patience = 2

[files]
synth = "build/bb_channel/synth/bb_channel.v"
def   = "build/bb_channel/final/bb_channel.def"
gds   = "build/bb_channel/final/bb_channel.gds"

# Decks

# The layouts carry metal fill from the database and Activ and GatPoly
# fill from the kit's fill rules, so the kit's density rules apply.
[decks]
density = true

# Modes

[[mode]]
name = "func"
sdc  = ["constraints/bb_channel.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/bb_channel.shift.sdc"]

# Port budgets

# The channel's ports are registered at both ends. The top's wires take 60% of
# the period on ordinary ports and 30% on the reset, whose tree is deeper.
[[timing.port]]
name     = ["rst_n", "scan_en"]
modes    = ["func"]
input_ns = [0.0, 2.256]

[[timing.port]]
name      = ["*"]
modes     = ["func"]
input_ns  = [0.0, 4.511]
output_ns = [0.0, 4.511]

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[timing.port]]
name    = ["*"]
driver  = "sg13g2_buf_4"
load_ff = 20

# Memories

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# Scan

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
