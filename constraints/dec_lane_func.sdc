# ============================================================================
# dec_lane_func.sdc : lane tile constraints, functional mode
# ============================================================================

# The speed grade's core period and what derives from it
source [file join [file dirname [file normalize [info script]]] grades.sdc]

# ----------------------------------------------------------------------------
# Core clock
# ----------------------------------------------------------------------------

create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------

# The functional modes run with the scan enable low. Its tree to every
# flip-flop is timed in shift.
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# ----------------------------------------------------------------------------
# Instruction window, from the north strip
# ----------------------------------------------------------------------------

set window [get_ports {win_valid win_ready win_bytes[*] win_start[*] win_end[*]}]
set_input_delay {*}$core -max 550 $window
set_input_delay {*}$core -min 0   $window

# ----------------------------------------------------------------------------
# Band controls
# ----------------------------------------------------------------------------

set controls [get_ports {hold flush rst_n}]
set_input_delay {*}$core -max 400 $controls
set_input_delay {*}$core -min 0   $controls

set_input_delay {*}$core -max 600 [get_ports take]
set_input_delay {*}$core -min 0   [get_ports take]

# ----------------------------------------------------------------------------
# Micro-op and side band, to S0
# ----------------------------------------------------------------------------

set results [get_ports {out_valid out_uop[*] out_side[*] busy}]
set_output_delay {*}$core -max $tile_output_delay $results
set_output_delay {*}$core -min 0   $results

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# The input comes from a band flop and is given the budget of take. The
# enable is held low in this mode, so its delay has no effect here.
set_input_delay {*}$core -max 600 [get_ports {scan_en scan_in}]
set_input_delay {*}$core -min 0   [get_ports {scan_en scan_in}]

set_output_delay {*}$core -max $tile_output_delay [get_ports scan_out]
set_output_delay {*}$core -min 0   [get_ports scan_out]
