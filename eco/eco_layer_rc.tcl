# ===========================================================================
# eco_layer_rc.tcl : no layer RC ahead of extraction
# ===========================================================================

# The ECO stages time the routed layout on extracted parasitics alone. Layer
# RC read before the extraction would replace the resistance of the
# extraction rules, which reads the ECO's long nets several times too fast
# against sign-off, so nothing is set here.
