# ===========================================================================
# bb_channel_rev1.toml : revision 1 ECO of the channel partition
# ===========================================================================

include = "signoff/bb_channel.limits.toml"
design  = "designs/bb_channel_rev1.json"

# The filled channel's deck run takes about 20 minutes.
patience = 2

[files]
synth = "build/rev1/bb_channel/synth/bb_channel.v"
def   = "build/rev1/bb_channel/final/bb_channel.def"
gds   = "build/rev1/bb_channel/final/bb_channel.gds"

# ECO

# The ECO starts from release 1.4's final database and moves no start cell.
[frozen]
start = "build/bb_channel/final/bb_channel.def"
keep  = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
# The removed cells are the old next-state logic of CH_MISSED, CH_LOST and
# CH_ABORTS, as the ECO stage's report lists them.
except = ["_13860_", "_13863_", "_13864_", "_13866_", "_13868_", "_13870_", "_13872_", "_13874_",
          "_13876_", "_13878_", "_13881_", "_13882_", "_13885_", "_13886_", "_13888_", "_13889_",
          "_13890_", "_13896_", "_13898_", "_13900_", "_13902_", "_13903_", "_13904_", "_13907_",
          "_13908_", "_13910_", "_13912_", "_13914_", "_13916_", "_13918_", "_13920_", "_13922_",
          "_13923_", "_13924_", "_13926_", "_13927_", "_13929_", "_13931_", "_13933_", "_13935_",
          "_13937_", "_13940_", "_13941_", "_13944_", "_13945_", "_13948_", "_13949_", "_13952_",
          "_13953_", "_13955_", "_13956_", "_13957_", "_13958_", "_13959_"]
reason = "gates of the replaced next-state cones, removed by the ECO because they drive nothing"

# Targets of the ECO: at most 2% of release 1.4's 21,936 placed cells
# added, no start cell moved, and setup and hold no more than 0.05 ns below
# release 1.4's worst (+0.562 ns setup at the slow corner, +0.078 ns hold at
# the fast corner).
[[goal]]
figure = "cells_added"
max    = 439

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "setup_slack_ns"
min    = 0.512

[[goal]]
figure = "hold_slack_ns"
min    = 0.028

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
