include = "signoff/pukeko_agg.limits.toml"
design = "design.json"
patience = 4

[vars]
run = "build/pukeko_agg/base"

[files]
synth = "$run/results/1_2_yosys.v"
odb = "$run/results/6_final.odb"
gds = "$run/results/6_final.gds"

# scan ports in each mode, the streams in shift, and the drivers of clock and reset
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "in*"
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "res_*"
modes = ["shift"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "core_clk"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "rst_n"
driver = "BUFx2_ASAP7_75t_R"

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
uncertainty_ns = [0.008, 0.035]

# bits 139 to 143 of a record are spare (doc/interface.rst, record layout)
[[allow]]
what = "unread_input"
names = ["in0_data[139]", "in0_data[140]", "in0_data[141]", "in0_data[142]", "in0_data[143]",
         "in1_data[139]", "in1_data[140]", "in1_data[141]", "in1_data[142]", "in1_data[143]"]
reason = "spare record bits, ignored by the engine as the record layout gives"

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# rst_n is the only asynchronous input
[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
reason = "outside reset, synchronised by two flip-flops in agg_reset_sync"
modes = ["func"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops and chains are stitched after placement; scan_out is tied low in RTL"

# abstract LEF, held to the one made from the signed-off base
[[rebuilt]]
committed = "signoff/reference/pukeko_agg.lef"
built = "$run/results/pukeko_agg.lef"

# power of the block's own logic and clock tree on the whole workload run at
# TT: 80% of release 1.1's 20.18 mW. The macros' figure is their view's
# estimate and stays outside the target.
[[goal]]
figure = "own_power_mw"
value = "power_mw - macro_power_mw"
max = 16.1

# hold at FF in func and shift, with room for the difference between a block
# alone and the block in a chip top
[[goal]]
figure = "hold_slack_ns"
min = 0.005
