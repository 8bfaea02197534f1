# ============================================================================
# pdn_ssr_tile.tcl    Tile grid from rails to the M6 pins
# ============================================================================

source $::env(FLOW_DIR)/libs.tcl
read_db $results/1_floorplan.odb

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Rails and straps
# ----------------------------------------------------------------------------

# The top lands its VDD_SPLAT and VSS straps on the M6 straps, which become
# the tile's supply pins.
define_pdn_grid -name tile -voltage_domains CORE -pins $grid_pin_layer
add_pdn_stripe -grid tile -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid tile -layer M5 -width 0.12  -spacing 0.072 -pitch $grid_m5_pitch -offset 1.5
add_pdn_stripe -grid tile -layer M6 -width 0.288 -spacing 0.096 -pitch $grid_m6_pitch -offset 1.5
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}
pdngen

write_db $results/2_pdn.odb
