# ============================================================================
# dec_top_shift.sdc : decode stage constraints, scan shift
# ============================================================================

# The speed grade's core period and what derives from it
source [file join [file dirname [file normalize [info script]]] grades.sdc]

# ----------------------------------------------------------------------------
# Both clocks at the shift rate
# ----------------------------------------------------------------------------

create_clock -name clk    -period 10000 [get_ports clk]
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

# No shift path crosses between the clocks: each chain stays in its domain,
# and the scan enable is timed against each clock on its own. The paths
# between them are timed for setup on the common 10 ns period, which bounds
# them, and their hold checks are dropped.
set_false_path -hold -from [get_clocks rp_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks rp_clk]

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------

# Shift holds test mode high for the whole mode. The scan enable is timed
# as an input, so that its changes at the ends of shift reach every scan
# flip-flop and clock gate within the shift budget.
set_case_analysis 1 [get_ports test_mode]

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
# Core ports
# ----------------------------------------------------------------------------

set inputs [get_ports {win_valid[*] win_bytes[*] win_start[*] win_end[*] win_flush win_flush_offset[*] crd_return[*] test_mode scan_en scan_iso scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$core -max 3000 $inputs
set_input_delay {*}$core -min 0    $inputs

set outputs [get_ports {win_ready[*] uop_* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$core -max 3000 $outputs
set_output_delay {*}$core -min 0    $outputs

# ----------------------------------------------------------------------------
# Register port
# ----------------------------------------------------------------------------

set requests [get_ports {rp_req rp_write rp_addr[*] rp_wdata[*]}]
set_input_delay {*}$port -max 4000 $requests
set_input_delay {*}$port -min 0    $requests

set_output_delay {*}$port -max 4000 [get_ports {rp_ack rp_rdata[*]}]
set_output_delay {*}$port -min 0    [get_ports {rp_ack rp_rdata[*]}]

# Chain 8 holds the register port's flip-flops and shifts on rp_clk.
set_input_delay  {*}$port -max 3000 [get_ports scan_in[8]]
set_input_delay  {*}$port -min 0    [get_ports scan_in[8]]
set_output_delay {*}$port -max 3000 [get_ports scan_out[8]]
set_output_delay {*}$port -min 0    [get_ports scan_out[8]]

# The scan enable also selects shift in chain 8, so it has the same budget
# against rp_clk.
set_input_delay {*}$port -max 3000 -add_delay [get_ports scan_en]
set_input_delay {*}$port -min 0    -add_delay [get_ports scan_en]
