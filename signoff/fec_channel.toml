# Channel partition sign-off
include = "signoff/fec_channel.limits.toml"
design = "designs/fec_channel.json"
patience = 3

[files]
synth = "build/fec_channel/synth/synth.v"
def = "build/fec_channel/final/final.def"
gds = "build/fec_channel/final/final.gds"

[[mode]]
name = "mode_a"
sdc = ["constraints/fec_channel/mode_a.sdc"]

[[mode]]
name = "mode_b"
sdc = ["constraints/fec_channel/mode_b.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/fec_channel/scan_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after global placement"

# Partition port budgets: every port is registered on both sides of the
# boundary, and the top takes 40% of the period before an input and 50%
# after an output (derived in the flow guide, Partition boundary budgets)
[[timing.port]]
name = "*"
modes = ["mode_a"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["mode_b"]
input_ns = [0.0, 0.760]
output_ns = [0.0, 0.940]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["scan_shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# test_mode stays on the boundary for the top's test control
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "test_mode is a port of the partition's contract that no logic inside the partition reads"

# SRAM models for the top's bench, which tests the partition where it stands
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.v"]
