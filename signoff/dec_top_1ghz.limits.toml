# Decode stage top, 1 GHz speed grade: limits from the specification
kind = "block"
kit = "asap7"
cells = 36000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]
max_delay_ns = 1.0

# Clocks
[[timing.clock]]
name = "clk"
modes = ["func", "narrow"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "rp_clk"
modes = ["func", "narrow", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Port delays belong to the neighbouring units, so they stay as at 900 MHz

# Register port
[[timing.port]]
name = ["rp_*"]
modes = ["func", "narrow", "shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Instruction windows
[[timing.port]]
name = ["win_*"]
modes = ["func", "narrow"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.55]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Credits
[[timing.port]]
name = ["crd_*"]
modes = ["func", "narrow"]
input_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Micro-ops
[[timing.port]]
name = ["uop_*"]
modes = ["func", "narrow"]
output_ns = [0.0, 0.55]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Remaining ports in the functional modes
[[timing.port]]
name = ["*"]
modes = ["func", "narrow"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.55]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Throughput on the sync-free stream, eight-wide and narrow
[[goal]]
figure = "bench_wide_ipc"
min = 8.0

[[goal]]
figure = "bench_narrow_ipc"
min = 4.0

# Outline at RTL freeze: 60% in each tile and 52% in the band
[[goal]]
figure = "die_area_um2"
max = 17400
