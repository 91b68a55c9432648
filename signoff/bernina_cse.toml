include = "signoff/bernina_cse.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/bernina_cse/base/1_2_yosys.v"
odb = "build/flow/results/asap7/bernina_cse/base/6_final.odb"
gds = "build/flow/results/asap7/bernina_cse/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# scan ports in functional mode, held by case analysis but still given delays
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.294]
output_ns = [0.0, 0.294]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# clock ports
[[timing.port]]
name = "*clk"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"

# every port in scan shift mode
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.42]
output_ns = [0.0, 0.42]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[macro]]
name = "fakeram7_64x256"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_64x256.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_64x256.lib" }
model = ["rtl/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib" }
model = ["rtl/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after synthesis"

# throughput and latency of the workload run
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
