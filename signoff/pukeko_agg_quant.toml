include = "signoff/pukeko_agg.limits.toml"
design = "eco/quant/design.json"
patience = 4

# run: the drop's ECO database; base: the base's, rebuilt by the same scripts
[vars]
run = "build/pukeko_agg/quant-eco"
base = "build/pukeko_agg/base-eco"

[files]
synth = "$run/results/1_2_yosys.v"
odb = "$run/results/6_final.odb"
gds = "$run/results/6_final.gds"

# Outline, pins and the M8/M9 grid as in the base
[frozen]
start = "$base/results/6_final.odb"
keep = ["pins", "pin_order", "outline"]
layers = ["M8", "M9", "V7", "V8"]
reason = "the drop is re-closed in the base's outline: pins, pin order, outline and the supply straps on M8 and M9 with their vias are fixed at RTL freeze, so the chip's integration of the engine stays valid for both revisions"

# abstract LEF, held to the one made from the signed-off base
[[rebuilt]]
committed = "signoff/reference/pukeko_agg.lef"
built = "$run/results/pukeko_agg.lef"

# Drop targets
# Planned at about 8% more cells than the base after synthesis and about 56%
# of the L-shaped core. Both are held as ceilings only, since no logic is
# added to reach a size. The base's cells are its recorded synth_cells in
# runs/signoff.csv, 64,887 (run r40); scripts/check_goal_base.py, run by
# make test, fails when the constant below differs from that row. Sign-off's
# utilisation_pct is taken over the rectangular core, of which the notch
# covers 75.6 x 70.74 um.
[[goal]]
figure = "cells_over_base_pct"
value = "100 * (synth_cells / 64887 - 1)"
max = 10

[[goal]]
figure = "l_core_utilisation_pct"
value = "utilisation_pct * core_area_um2 / (core_area_um2 - 75.6 * 70.74)"
max = 58

# The entries below repeat signoff/pukeko_agg.toml, which cannot be included
# because it sets design and run to the base's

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

# power of the block's own logic and clock tree on the whole workload run at
# TT: 80% of release 1.1's 20.75 mW. The macros' figure is their view's
# estimate and stays outside the target.
[[goal]]
figure = "own_power_mw"
value = "power_mw - macro_power_mw"
max = 16.6

# hold at FF in func and shift, with room for the difference between a block
# alone and the block in a chip top
[[goal]]
figure = "hold_slack_ns"
min = 0.005
