# Bernina-CSE sign-off limits, from the specification
kind = "block"
kit = "asap7"
cells = 96000                  # ceiling: twice the planned 48,000 cells

[limits]
ir_drop_pct = 2.0              # static drop on each rail; the block is flat and holds the whole budget

[routing]
top_layer = "M7"               # signals on M1 to M7
top_supply_layer = "M9"        # M8 and M9 carry power

[power]
macro_mw.fakeram_256x64 = 4.0        # save-list bank
macro_mw.fakeregfile_128x64 = 3.0    # staging buffer slice
macro_mw.fakeram7_64x256 = 5.0       # queue descriptor table

# clocks: functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.176              # 850 MHz
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 2.352              # 425 MHz, divided synchronously from the core clock
uncertainty_ns = [0.008, 0.035]

# clocks: scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0               # 100 MHz
uncertainty_ns = [0.008, 0.035]

# port budgets, functional mode
[[timing.port]]
name = "se_*"                  # west edge, shader engines
modes = ["func"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "mf_*"                  # east edge, memory fabric
modes = ["func"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "qs_*"                  # north edge, queue scheduler
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "irq"                   # north edge
modes = ["func"]
output_ns = [0.0, 0.470]
load_ff = 4

[[timing.port]]
name = "rst_n"                 # north edge, core reset
modes = ["func"]
input_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "s_axi_*"               # north edge, AXI4-Lite, of the axi_clk period
modes = ["func"]
input_ns = [0.0, 1.050]
output_ns = [0.0, 1.050]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "axi_rst_n"             # north edge, AXI4-Lite reset
modes = ["func"]
input_ns = [0.0, 1.050]
driver = "BUFx4_ASAP7_75t_R"

# throughput and latency, from the workload run of the testbench
[[goal]]
figure = "bench_save_lines_per_kcycle"
min = 1000

[[goal]]
figure = "bench_restore_lines_per_kcycle"
min = 1000

[[goal]]
figure = "bench_save_latency_cycles"
max = 7

[[goal]]
figure = "bench_restore_latency_cycles"
max = 7

# outline, fixed at RTL freeze: a die of 211.572 x 295.38 um from the 46% starting utilization
[[goal]]
figure = "die_area_um2"
min = 62490
max = 62500

[[goal]]
figure = "die_aspect"
value = "die_height_um / die_width_um"
min = 1.35
max = 1.45
