# Pukeko-AGG limits from the specification (ASAP7, SS 0.63 V 100 C and FF, 5% OCV)

kind = "block"
kit = "asap7"

# planned size ceiling: twice the 48,000-cell estimate
cells = 96000

[limits]
ir_drop_pct = 3.0

# signals on M1 to M7, power on M8 and M9
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# each 128x64 macro taken at 2.5 mW for power and static IR drop
[power]
macro_mw.fakeregfile_128x64 = 2.5

# functional clock
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.035]

# scan shift clock on the same port
[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0

# record streams in0 and in1: data and valid in, ready out
[[timing.port]]
name = "in*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# result stream: data and valid out, ready in
[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# throughput, records accepted per 1,000 cycles in the workload run's steady windows
[[goal]]
figure = "bench_split_per_kcycle"
min = 2000

[[goal]]
figure = "bench_hot_per_kcycle"
min = 500

[[goal]]
figure = "bench_uniform_per_kcycle"
min = 1500

# longest flush latency without contention: edges from the record's acceptance to the result's transfer, res_ready held high
[[goal]]
figure = "bench_flush_latency_cycles"
max = 16

# outline fixed at RTL freeze: the 191.7 x 159.84 um die that puts cells and macros at 52% of the L-shaped core
[[goal]]
figure = "die_area_um2"
max = 30650
