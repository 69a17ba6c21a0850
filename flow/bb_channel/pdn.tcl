# ===========================================================================
# pdn.tcl : channel power grid on Metal5 and TopMetal1
# ===========================================================================

# ---------------------------------------------------------------------------
# Global connections
# ---------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------------------
# Standard-cell grid
# ---------------------------------------------------------------------------
# TopMetal1 straps run north-south over the whole outline and carry the
# channel's supply pins, which the top joins from TopMetal2. The rails meet
# them through via stacks. Metal5 runs east-west like the rails, and a
# Metal5 strap over a row would block the other net's stacks there, so
# Metal5 carries supply only over the SRAMs and is left to signals elsewhere.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1

add_pdn_stripe -grid core -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 3.00 -pitch 75.60 -offset 20.0 \
    -extend_to_boundary

add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# ---------------------------------------------------------------------------
# SRAM grid
# ---------------------------------------------------------------------------
# The macros' VDD!, VDDARRAY! and VSS! pins run north-south on Metal4.
# Metal5 straps cross them at a short pitch and reach up to TopMetal1.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_.*} -voltage_domains CORE \
    -halo {2.0 2.0 2.0 2.0} -grid_over_boundary

add_pdn_stripe -grid sram -layer Metal5 -width 2.00 -pitch 10.08 -offset 4.0

add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
