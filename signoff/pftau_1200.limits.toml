# Plover-PFTAU 1.2 GHz grade: sign-off limits, from its specification
# The same block and function as release 1.1 at a core clock of 1.2 GHz (833 ps) at SS.
# The stream budgets keep their share of the cycle (375/941 and 470/941); the register
# port, scan shift and the uncertainties keep their absolute figures; each macro is
# taken at 2.3 mW, its 2 mW at 1.0625 GHz scaled to 1.2 GHz and rounded up.
kind = "block"
kit = "asap7"
# Ceiling on the synthesized size: twice the planned 40,000 placed cells at 20 clusters
cells = 80000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_64x64 = 2.3

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = "trk_*"
modes = ["func"]
input_ns = [0.0, 0.332]
output_ns = [0.0, 0.332]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "clu_*"
modes = ["func"]
input_ns = [0.0, 0.332]
output_ns = [0.0, 0.332]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "tau_*"
modes = ["func"]
output_ns = [0.0, 0.416]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "cfg_req"
modes = ["func"]
input_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "cfg_write"
modes = ["func"]
input_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "cfg_addr*"
modes = ["func"]
input_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "cfg_wdata*"
modes = ["func"]
input_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "cfg_ack"
modes = ["func"]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "cfg_rdata*"
modes = ["func"]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[goal]]
figure = "region_overhead_cycles"
value = "bench_region_cycles - bench_region_candidates"
max = 8

[[goal]]
figure = "latency_at_16_clusters_cycles"
value = "bench_latency_cycles - 2 * (bench_clusters - 16)"
max = 100

# Outline frozen with the RTL: 162.864 x 81.540 um, 2:1, 53% starting utilization
[[goal]]
figure = "die_area_um2"
max = 13280
