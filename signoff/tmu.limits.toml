kind = "block"
kit = "asap7"
cells = 50000                       # planned about 50,000 (an estimate); synthesis may hold 1.5 times it

[limits]
ir_drop_pct = 2.0                   # static drop per rail

[routing]
top_layer = "M7"                    # signals on M1 to M7
top_supply_layer = "M9"             # M8 and M9 carry power

[power]
macro_mw.fakeram7_128x64 = 3.0      # each tile bank, for IR
macro_mw.fakeregfile_128x64 = 4.0   # each accumulator bank, for IR

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909                   # 1.1 GHz
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 5.0                     # 200 MHz
uncertainty_ns = [0.008, 0.150]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0                    # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "cfg_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.150]

# PORTS
[[timing.port]]
name = "ld_*"
modes = ["func"]
input_ns = [0.0, 0.590]
output_ns = [0.0, 0.590]

[[timing.port]]
name = "st_*"
modes = ["func"]
input_ns = [0.0, 0.590]
output_ns = [0.0, 0.590]

[[timing.port]]
name = "op_*"
modes = ["func"]
input_ns = [0.0, 0.410]
output_ns = [0.0, 0.410]

[[timing.port]]
name = "cmp_*"
modes = ["func"]
input_ns = [0.0, 0.410]
output_ns = [0.0, 0.410]

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# THROUGHPUT
[[goal]]
figure = "bench_tdp_cycles"         # cycles per 16x16x64 tile multiply in the sustained workload
max = 272

# OUTLINE
[[goal]]
figure = "die_area_um2"             # frozen at RTL freeze: 203.958 x 128.25 um at 1.6:1, long edge south
max = 26158
