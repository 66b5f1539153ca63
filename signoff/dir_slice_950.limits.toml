# ------------------------------------------------------------------
# dir_slice_950.limits.toml  sign-off limits of the 950 MHz grade
# ------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 96000

[limits]
ir_drop_pct = 3

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

[power]
# Macro power scales with the access rate, so the 850 MHz figures of
# 1.5 mW and 0.6 mW are raised by 950/850 and rounded up.
macro_mw.fakeram_256x64 = 1.68
macro_mw.fakeram_32x46  = 0.68

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 1.0526
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name           = "ring_clk"
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.035]

# ------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------

# The chip budgets each interface as a share of the main clock period.
# The 850 MHz budgets of 530, 590 and 640 ps are scaled by 1.0526/1.176
# and rounded up to the next picosecond. Ring and scan budgets belong to
# their own 100 MHz clocks and stay.

[[timing.port]]
name      = "req_*"
modes     = ["func"]
input_ns  = [0.0, 0.475]
output_ns = [0.0, 0.475]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "srsp_*"
modes     = ["func"]
input_ns  = [0.0, 0.475]
output_ns = [0.0, 0.475]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "cmp_*"
modes     = ["func"]
input_ns  = [0.0, 0.475]
output_ns = [0.0, 0.475]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "snp_*"
modes     = ["func"]
input_ns  = [0.0, 0.475]
output_ns = [0.0, 0.475]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "l3_*"
modes     = ["func"]
input_ns  = [0.0, 0.573]
output_ns = [0.0, 0.573]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "fill_*"
modes     = ["func"]
input_ns  = [0.0, 0.529]
output_ns = [0.0, 0.529]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "fault_*"
modes     = ["func"]
output_ns = [0.0, 0.529]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "ring_in_*"
modes     = ["func"]
input_ns  = [0.0, 4.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "ring_node_id*"
modes     = ["func"]
input_ns  = [0.0, 4.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "ring_out_*"
modes     = ["func"]
output_ns = [0.0, 4.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "scan_in*"
modes     = ["shift"]
input_ns  = [0.0, 3.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "scan_out*"
modes     = ["shift"]
output_ns = [0.0, 3.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 5

# ------------------------------------------------------------------
# Bench figures
# ------------------------------------------------------------------

[[goal]]
figure = "bench_accepts_per_kcycle"
min    = 500

[[goal]]
figure = "bench_first_output_cycles"
max    = 10

# ------------------------------------------------------------------
# Outline of the 850 MHz grade, kept: 252.72 x 159.84 um die
# ------------------------------------------------------------------

[[goal]]
figure = "die_area_um2"
min    = 40390
max    = 40400
