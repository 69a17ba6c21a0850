# ===========================================================================
# ended_early.sdc : constraints that end the timing session
# ===========================================================================

source constraints/bb_channel.func.sdc

# The session stops here without its figures, as after a crash
exit 1
