kind = "block"
kit = "asap7"
cells = 2400

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.040
uncertainty_ns = [0.008, 0.0312]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# pipeline ports
[[timing.port]]
name = ["req_ready*"]
modes = ["func"]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["req_*"]
modes = ["func"]
input_pct = [0.0, 42.0]

[[timing.port]]
name = ["rsp_*"]
modes = ["func"]
output_pct = [0.0, 45.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# throughput and latency from the workload
[[goal]]
figure = "bench_lookup_slots_pct"
min = 100.0

[[goal]]
figure = "bench_max_latency_cycles"
max = 24

# rectangle of the west strip, four compact slices and three channels across, two rows and the spine
[[goal]]
figure = "die_area_um2"
max = 168000
