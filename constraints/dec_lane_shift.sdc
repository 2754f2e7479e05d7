# ============================================================================
# dec_lane_shift.sdc : lane tile constraints, scan shift
# ============================================================================

# The speed grade's core period and what derives from it
source [file join [file dirname [file normalize [info script]]] grades.sdc]

# ----------------------------------------------------------------------------
# Core clock at the shift rate
# ----------------------------------------------------------------------------

create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# ----------------------------------------------------------------------------
# All ports
# ----------------------------------------------------------------------------

set inputs [delete_from_list [all_inputs] [get_ports clk]]
set_input_delay {*}$core -max 3000 $inputs
set_input_delay {*}$core -min 0    $inputs

set_output_delay {*}$core -max 3000 [all_outputs]
set_output_delay {*}$core -min 0    [all_outputs]
