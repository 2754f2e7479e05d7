# ============================================================================
# dec_top_narrow.sdc : decode stage constraints, four-wide mode
# ============================================================================

# ----------------------------------------------------------------------------
# Control register held in narrow mode
# ----------------------------------------------------------------------------

# Narrow mode is the functional mode with two bits of CTRL held. Sign-off
# reads the layout flat, so the bits are held at their flip-flops' outputs,
# whose names stand in the netlist as u_reg_port.NAME. The kit's flip-flops
# have only QN, which reads 0 for a bit at 1. The bits are held ahead of the
# functional constraints, so that the port budgets take their reference from
# a register whose clock runs in this mode.
proc hold_control_bit {pattern} {
  if {![llength [get_cells -hierarchical $pattern]]} {
    error "no control register matches $pattern"
  }
  foreach pin [get_pins -of_objects [get_cells -hierarchical $pattern] -filter "direction == output"] {
    if {[get_property $pin name] eq "QN"} {
      set_case_analysis 0 $pin
    } else {
      set_case_analysis 1 $pin
    }
  }
}

# Narrow mode asserted: lanes four to seven take no windows.
hold_control_bit u_reg_port?narrow*

# Isolation asserted: the clamps hold every output of lanes four to seven at 0,
# as they do while VDD_SW is off.
hold_control_bit u_reg_port?ctrl_iso*

# ----------------------------------------------------------------------------
# Functional constraints
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] dec_top_func.sdc]
