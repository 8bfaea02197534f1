# ==============================================================================
# ssr_tile.upf    Pitcairn-SSR tile power domain
# ==============================================================================

upf_version 2.1
set_design_top ssr_tile

# ------------------------------------------------------------------------------
# Domain
# ------------------------------------------------------------------------------

create_power_domain PD_TILE -include_scope

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------

# The ports carry the names of the tile's supply pins. The top joins VDD to
# its switched net VDD_SPLAT and VSS to the shared ground.
create_supply_port VDD
create_supply_port VSS

create_supply_net VDD -domain PD_TILE
create_supply_net VSS -domain PD_TILE

connect_supply_net VDD -ports VDD
connect_supply_net VSS -ports VSS

set_domain_supply_net PD_TILE -primary_power_net VDD -primary_ground_net VSS

# ------------------------------------------------------------------------------
# Supply states
# ------------------------------------------------------------------------------

add_port_state VDD -state {ON 0.63} -state {OFF off}
add_port_state VSS -state {ON 0.0}

# The states follow those of VDD_SPLAT in the top's table.
create_pst tile_pst -supplies {VDD VSS}
add_pst_state mapping -pst tile_pst -state {ON  ON}
add_pst_state idle    -pst tile_pst -state {OFF ON}

# ------------------------------------------------------------------------------
# Isolation
# ------------------------------------------------------------------------------

# No isolation is placed in the tile. Its outputs float while VDD is off,
# and the clamps of the parent hold them low.
