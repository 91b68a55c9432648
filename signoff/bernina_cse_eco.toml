include = "signoff/bernina_cse.limits.toml"
design = "eco/design.json"
patience = 4

# axi_clk is divided synchronously from clk, and each edge lies within 50 ps of a clk edge
related_clocks = [["axi_clk", "clk"]]

# synthesis of the patched sources, and the frozen database after the ECO
[files]
synth = "build/flow/results/asap7/bernina_cse/eco/1_2_yosys.v"
odb = "build/flow/results/asap7/bernina_cse/eco/6_final.odb"
gds = "build/flow/results/asap7/bernina_cse/eco/6_final.gds"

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
model = ["build/eco/src/rtl/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib" }
model = ["build/eco/src/rtl/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["build/eco/src/rtl/macros/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after synthesis"

# throughput and latency of the workload run of the patched testbench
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

# The remap table reads out on s_axi_rdata[5:0], which were not constant before, so the constant outputs
# are those of the frozen design.
[[allow]]
what = "constant_output"
names = ["mf_rq_addr[0]", "mf_rq_addr[1]", "mf_rq_addr[2]", "mf_rq_addr[3]", "mf_rq_addr[4]", "mf_rq_addr[5]",
         "mf_wr_addr[0]", "mf_wr_addr[1]", "mf_wr_addr[2]", "mf_wr_addr[3]", "mf_wr_addr[4]", "mf_wr_addr[5]"]
reason = "memory addresses are byte addresses of 64-byte lines"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers OKAY or SLVERR only"

[[allow]]
what = "constant_output"
names = ["se_cmd_data[47]", "se_cmd_data[48]", "se_cmd_data[49]", "se_cmd_data[50]", "se_cmd_data[51]", "se_cmd_data[52]", "se_cmd_data[53]", "se_cmd_data[54]", "se_cmd_data[55]", "se_cmd_data[56]", "se_cmd_data[57]", "se_cmd_data[58]", "se_cmd_data[59]", "se_cmd_data[60]", "se_cmd_data[61]", "se_cmd_data[62]", "se_cmd_data[63]"]
reason = "reserved bits of the wave command are driven as 0"

[[allow]]
what = "unread_input"
names = ["qs_gang_data[32]", "qs_gang_data[33]", "qs_gang_data[34]", "qs_gang_data[35]", "qs_gang_data[36]", "qs_gang_data[37]", "qs_gang_data[38]", "qs_gang_data[39]", "qs_gang_data[40]", "qs_gang_data[41]", "qs_gang_data[42]", "qs_gang_data[43]", "qs_gang_data[44]", "qs_gang_data[45]", "qs_gang_data[46]", "qs_gang_data[47]", "qs_gang_data[48]", "qs_gang_data[49]", "qs_gang_data[50]", "qs_gang_data[51]", "qs_gang_data[52]", "qs_gang_data[53]", "qs_gang_data[54]", "qs_gang_data[55]", "qs_gang_data[56]", "qs_gang_data[57]", "qs_gang_data[58]", "qs_gang_data[59]", "qs_gang_data[60]", "qs_gang_data[61]", "qs_gang_data[62]", "qs_gang_data[63]"]
reason = "reserved bits of the gang request are ignored"

# The ECO starts from the frozen design's routed and repaired database and keeps its ports, pin shapes,
# pin order and outline. The flow variant of that database is a setting, so that the ECO can start
# from the routed database of base while the repaired one is not built (make signoff-eco
# FINAL_VARIANT=base gives -D frozen=base).
[vars]
frozen = "repaired"

[frozen]
start = "build/flow/results/asap7/bernina_cse/$frozen/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the late remap change is an ECO on the routed frozen database, which keeps the outline and pins fixed at RTL freeze"

# changed instances in percent: (cells_added + cells_removed + cells_resized + cells_moved) over the
# frozen design's placed cells, which are this layout's placed cells less those added plus those
# removed
[[goal]]
figure = "changed_instances_pct"
value = "100 * (cells_added + cells_removed + cells_resized + cells_moved) / (placed_cells - cells_added + cells_removed)"
max = 5
