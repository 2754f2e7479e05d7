# ============================================================================
# dec_lane.toml : lane tile sign-off configuration
# ============================================================================

include = "signoff/dec_lane.limits.toml"
design  = "designs/dec_lane.json"

[vars]
power_test = "workload"

[files]
synth = "build/dec_lane/1_synth.v"
def   = "build/dec_lane/6_final.def"
gds   = "build/dec_lane/6_final.gds"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# The bench's sustained eight-wide run gives the activity. A narrow-mode
# figure is taken with -D power_test=narrow, into a folder of its own.
[power]
workload = "test=$power_test"

# Release 3.1's power goal for the tile: within release 3.0's 900 MHz
# figure (1.916 mW, run 33) at both grades
[[goal]]
figure = "power_mw"
max    = 1.916

# Release 4.0 keeps the tile's outline of specification section 13,
# 27.918 x 40.770 um (1,138.2 um2)
[[goal]]
figure = "die_area_um2"
max    = 1138.3

# Release 4.1's hold margin at FF and SS at both grades
[[goal]]
figure = "hold_slack_ns"
min    = 0.006

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

# The tile has no port that differs between modes, so narrow uses the
# functional constraints.
[[mode]]
name = "func"
sdc  = ["constraints/900mhz/dec_lane_func.sdc"]

[[mode]]
name = "narrow"
sdc  = ["constraints/900mhz/dec_lane_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/900mhz/dec_lane_shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets, from the top's
# ----------------------------------------------------------------------------

# Windows from the north edge through one port buffer
[[timing.port]]
name      = ["win_*"]
modes     = ["func", "narrow"]
input_ns  = [0.0, 0.55]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

# Registered band controls
[[timing.port]]
name      = ["hold", "flush", "rst_n"]
modes     = ["func", "narrow"]
input_ns  = [0.0, 0.4]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

# Take, formed from band registers
[[timing.port]]
name      = ["take"]
modes     = ["func", "narrow"]
input_ns  = [0.0, 0.6]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

# Output buffer to the band's S0 logic: the grade's tile output delay
# (constraints/grades.sdc), 750 ps at 900 MHz
[[timing.port]]
name      = ["out_*", "busy"]
modes     = ["func", "narrow"]
output_ns = [0.0, 0.75]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

# Scan shift
[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

# Scan ports in the functional modes
[[timing.port]]
name      = ["*"]
modes     = ["func", "narrow"]
input_ns  = [0.0, 0.6]
output_ns = [0.0, 0.75]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in", "scan_out"]
stage  = "layout"
reason = "the chain is stitched by location after placement; the RTL ties scan_out low"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["out_side[14]"]
reason = "the side band's spare bit, which the specification fixes at 0"

# ----------------------------------------------------------------------------
# Faults caught by the project's own checks
# ----------------------------------------------------------------------------

[[fault]]
name    = "slvt_share"
build   = "sh tests/faults/slvt_share.sh"
command = "make check-targets TARGET_LEVELS=dec_lane"
says    = "FAIL dec_lane: SLVT is"

# The tile placed again in a core two fifths wider
[[fault]]
name    = "floorplan_outline"
build   = "sh tests/faults/floorplan_outline.sh"
command = "make check-floorplan THREADS=4"
says    = "FAIL utilization"
needs   = ["build/dec_lane/2_floorplan.odb", "build/dec_lane/3_1_global.odb", "build/dec_lane/3_1_global.def"]

# ----------------------------------------------------------------------------
# Faults caught by the bench: wrong no-op rules
# ----------------------------------------------------------------------------

# Pause (F3 90) marked as a no-op
[[fault]]
patch = "tests/faults/nop_pause_marked.patch"
fails = "bench"

# 0F 1F /1 marked along with /0
[[fault]]
patch = "tests/faults/nop_ext1.patch"
fails = "bench"

# A 0F 1F /0 of stack class read marked
[[fault]]
patch = "tests/faults/nop_stack_read.patch"
fails = "bench"

# ----------------------------------------------------------------------------
# Tile bench
# ----------------------------------------------------------------------------

# The tile's own ports, with hold and take driven apart and each input at
# its port budget
[[extra_bench]]
top      = "dec_lane_tb"
files    = ["model/dec_model_pkg.sv", "tb/dec_tb_pkg.sv", "tb/dec_lane_tb.sv"]
plusargs = ["+test=lockstep", "+test=apart", "+test=apart +seed=2"]
