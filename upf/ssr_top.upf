# ==============================================================================
# ssr_top.upf    Pitcairn-SSR power domains and isolation
# ==============================================================================

upf_version 2.1
set_design_top ssr_top

# ------------------------------------------------------------------------------
# Domains
# ------------------------------------------------------------------------------

create_power_domain PD_TOP -include_scope
create_power_domain PD_SPLAT -elements {u_tile0 u_tile1 u_tile2 u_tile3 u_tile4 u_tile5 u_tile6 u_tile7}

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------

create_supply_port VDD
create_supply_port VDD_SPLAT
create_supply_port VSS

create_supply_net VDD       -domain PD_TOP
create_supply_net VSS       -domain PD_TOP
create_supply_net VDD_SPLAT -domain PD_SPLAT
create_supply_net VSS       -domain PD_SPLAT -reuse

connect_supply_net VDD       -ports VDD
connect_supply_net VDD_SPLAT -ports VDD_SPLAT
connect_supply_net VSS       -ports VSS

set_domain_supply_net PD_TOP   -primary_power_net VDD       -primary_ground_net VSS
set_domain_supply_net PD_SPLAT -primary_power_net VDD_SPLAT -primary_ground_net VSS

# ------------------------------------------------------------------------------
# Supply states
# ------------------------------------------------------------------------------

add_port_state VDD       -state {ON 0.63}
add_port_state VDD_SPLAT -state {ON 0.63} -state {OFF off}
add_port_state VSS       -state {ON 0.0}

create_pst splat_pst -supplies {VDD VDD_SPLAT VSS}
add_pst_state mapping -pst splat_pst -state {ON ON  ON}
add_pst_state idle    -pst splat_pst -state {ON OFF ON}

# ------------------------------------------------------------------------------
# Isolation
# ------------------------------------------------------------------------------

# The kit has no isolation cells. The clamps are AND gates of the RTL at the
# tile pins, on VDD in the parent, driven low by the clamp enable register.
set_isolation iso_splat -domain PD_SPLAT -applies_to outputs \
    -isolation_power_net VDD -isolation_ground_net VSS \
    -clamp_value 0 -isolation_signal clamp_en -isolation_sense high \
    -location parent
use_interface_cell iso_splat_clamps -strategy iso_splat -domain PD_SPLAT \
    -lib_cells {AND2x2_ASAP7_75t_R}

# Inputs of the tiles are driven from PD_TOP, which is always on, so they need
# no isolation.
