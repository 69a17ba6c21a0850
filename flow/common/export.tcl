# ===========================================================================
# export.tcl : database to DEF and Verilog
# ===========================================================================

read_db $::env(DESIGN_ODB)
write_def $::env(DESIGN_DEF)
write_verilog $::env(DESIGN_NETLIST)
