# ============================================================================
# dec_top_func.sdc : decode stage constraints, eight-wide mode
# ============================================================================

# The speed grade's core period and what derives from it
source [file join [file dirname [file normalize [info script]]] grades.sdc]

# ----------------------------------------------------------------------------
# Core clock and register port clock
# ----------------------------------------------------------------------------

create_clock -name clk    -period $core_period [get_ports clk]
create_clock -name rp_clk -period 10000 [get_ports rp_clk]
set_clock_uncertainty -setup 30 [get_clocks {clk rp_clk}]
set_clock_uncertainty -hold  8  [get_clocks {clk rp_clk}]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# ----------------------------------------------------------------------------
# Crossings between clk and rp_clk
# ----------------------------------------------------------------------------

# The request and acknowledge pass through two-stage synchronizers, and the
# address, data and read data are held stable while they cross. Bound each
# crossing to one core period and drop its hold check.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks rp_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks rp_clk] -to [get_clocks clk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks rp_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks rp_clk]

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------

# The functional modes run with test mode low, which releases the lane
# enables and the isolation enable to the control register.
set_case_analysis 0 [get_ports test_mode]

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
set port [at_mean_arrival rp_clk]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# Both resets are asynchronous and enter through a reset synchronizer, so the
# bound below stands in for their port budgets. The zero delays only give the
# bound its start on each reset's own clock.
set_input_delay {*}$core 0 [get_ports rst_n]
set_input_delay {*}$port 0 [get_ports rp_rst_n]

# Bound both resets to one core period and drop their hold checks.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports {rst_n rp_rst_n}]
set_false_path -hold -from [get_ports {rst_n rp_rst_n}]

# ----------------------------------------------------------------------------
# Instruction windows, north edge
# ----------------------------------------------------------------------------

set windows [get_ports {win_valid[*] win_bytes[*] win_start[*] win_end[*] win_flush win_flush_offset[*]}]
set_input_delay {*}$core -max 500 $windows
set_input_delay {*}$core -min 0   $windows

set_output_delay {*}$core -max 550 [get_ports win_ready[*]]
set_output_delay {*}$core -min 0   [get_ports win_ready[*]]

# ----------------------------------------------------------------------------
# Micro-ops and credits, south edge
# ----------------------------------------------------------------------------

set uops [get_ports {uop_valid[*] uop_kind[*] uop_data[*] uop_offset[*]}]
set_output_delay {*}$core -max 550 $uops
set_output_delay {*}$core -min 0   $uops

set_input_delay {*}$core -max 500 [get_ports crd_return[*]]
set_input_delay {*}$core -min 0   [get_ports crd_return[*]]

# ----------------------------------------------------------------------------
# Register port, west edge
# ----------------------------------------------------------------------------

set requests [get_ports {rp_req rp_write rp_addr[*] rp_wdata[*]}]
set_input_delay {*}$port -max 4000 $requests
set_input_delay {*}$port -min 0    $requests

set_output_delay {*}$port -max 4000 [get_ports {rp_ack rp_rdata[*]}]
set_output_delay {*}$port -min 0    [get_ports {rp_ack rp_rdata[*]}]

# ----------------------------------------------------------------------------
# Test ports, west edge
# ----------------------------------------------------------------------------

# Test mode and the scan enable are held low in this mode, so their delays
# have no effect here.
set tests [get_ports {test_mode scan_en scan_iso scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$core -max 500 $tests
set_input_delay {*}$core -min 0   $tests

set chains [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$core -max 550 $chains
set_output_delay {*}$core -min 0   $chains

# Chain 8 holds the register port's flip-flops and shifts on rp_clk.
set_input_delay  {*}$port -max 500 [get_ports scan_in[8]]
set_input_delay  {*}$port -min 0   [get_ports scan_in[8]]
set_output_delay {*}$port -max 550 [get_ports scan_out[8]]
set_output_delay {*}$port -min 0   [get_ports scan_out[8]]
