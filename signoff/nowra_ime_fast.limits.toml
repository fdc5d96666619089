# nowra_ime_fast.limits.toml: the specification's sign-off limits of the 1.2 GHz grade

kind  = "block"
kit   = "asap7"
cells = 80000                  # ceiling: twice the grade's estimate of 40,000 standard cells

[limits]
ir_drop_pct = 3                # static drop per rail

[routing]
top_layer        = "M7"        # signals on M1 to M7
top_supply_layer = "M9"        # power on M8 and M9

# Clocks by mode

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.833         # 1.2 GHz at SS, 0.63 V, 100 C
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name           = "ring_clk"
modes          = ["func"]
period_ns      = 5.0           # 200 MHz, asynchronous to clk
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0          # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.028]

# Port budgets by interface, in ps as for the 1.06 GHz block

[[timing.port]]
name      = ["seed_*"]
modes     = ["func"]
input_ns  = [0.0, 0.377]
output_ns = [0.0, 0.377]

[[timing.port]]
name      = ["cur_*"]
modes     = ["func"]
input_ns  = [0.0, 0.424]
output_ns = [0.0, 0.424]

[[timing.port]]
name      = ["fill_*"]
modes     = ["func"]
input_ns  = [0.0, 0.519]
output_ns = [0.0, 0.519]

[[timing.port]]
name      = ["res_*"]
modes     = ["func"]
input_ns  = [0.0, 0.472]
output_ns = [0.0, 0.472]

[[timing.port]]
name      = ["ring_*"]
modes     = ["func"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name   = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# Throughput: the cycles of the 1.06 GHz block, two references a block

[[goal]]
figure = "bench_block_cycles"
max    = 2165

# Outline: release 1.3's die, core 3:2

[[goal]]
figure = "die_area_um2"
max    = 67000
