# -----------------------------------------------------------------------------
# pdn.tcl    Partition power grid
# -----------------------------------------------------------------------------

# -----------------------------------------------------------------------------
# Supply connections
# -----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# -----------------------------------------------------------------------------
# Standard-cell grid
# -----------------------------------------------------------------------------

# TopMetal1 straps run the full height and are the partition's supply pins,
# so the top's TopMetal2 straps and rails can land on them anywhere. They
# are wide enough (2 x 11 um in each 72.96 um, 30%) to meet the deck's 25%
# TopMetal1 density without fill, so that the lanes between them stay free
# for the top's signal wires, which cross the partition on TopMetal1.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1

# Metal5 straps run along the middle of a row, between two rails, so that
# the rails' via stacks up to TopMetal1 pass beside them. They stay under
# 1.4 um, above which Metal5 needs two cuts a via.
add_pdn_stripe -grid core -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal5    -width 1.20 -pitch 37.80 -offset 5.67 -extend_to_boundary
add_pdn_stripe -grid core -layer TopMetal1 -width $::env(STRAP_WIDTH) -pitch $::env(STRAP_PITCH) \
    -offset $::env(STRAP_OFFSET) -extend_to_boundary

add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# -----------------------------------------------------------------------------
# SRAM grid
# -----------------------------------------------------------------------------

# The SRAMs bring VDD!, VDDARRAY! and VSS! up on Metal4 across their width.
# Metal5 stripes cross them every 10 um, in both the periphery band (VDD!)
# and the array band (VDDARRAY!), and meet the TopMetal1 straps above.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist} \
    -voltage_domains CORE -halo {2 2}

add_pdn_stripe -grid sram -layer Metal5 -width 2.00 -pitch 10.08 -offset 2.00

add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
