# ============================================================================
# dec_top.upf : power intent of the decode stage
# ============================================================================

upf_version 2.1

# ============================================================================
# Supplies
# ============================================================================

create_supply_port VDD    -direction in
create_supply_port VDD_SW -direction in
create_supply_port VSS    -direction in

create_supply_net VDD
create_supply_net VDD_SW
create_supply_net VSS

connect_supply_net VDD    -ports VDD
connect_supply_net VDD_SW -ports VDD_SW
connect_supply_net VSS    -ports VSS

# ============================================================================
# Domains
# ============================================================================

create_power_domain PD_TOP  -include_scope
create_power_domain PD_EAST -elements {u_lane4 u_lane5 u_lane6 u_lane7}

set_domain_supply_net PD_TOP  -primary_power_net VDD    -primary_ground_net VSS
set_domain_supply_net PD_EAST -primary_power_net VDD_SW -primary_ground_net VSS

# ============================================================================
# Power states
# ============================================================================

# VDD_SW is switched off the die by the package power controller, so the
# design holds no switch. Both rails run at one voltage and need no shifters.
add_port_state VDD    -state {ON 0.7}
add_port_state VDD_SW -state {ON 0.7} -state {OFF off}
add_port_state VSS    -state {GND 0.0}

create_pst dec_pst -supplies {VDD VDD_SW VSS}
add_pst_state wide   -pst dec_pst -state {ON ON GND}
add_pst_state narrow -pst dec_pst -state {ON OFF GND}

# ============================================================================
# Isolation
# ============================================================================

# The clamps are the AND gates of u_iso_lane4 to u_iso_lane7 (dec_iso_clamp)
# in the RTL, on the always-on side, so none is inserted for this strategy.
set_isolation iso_east \
  -domain               PD_EAST \
  -applies_to           outputs \
  -clamp_value          0 \
  -isolation_power_net  VDD \
  -isolation_ground_net VSS \
  -isolation_signal     iso_enable \
  -isolation_sense      high \
  -location             parent
