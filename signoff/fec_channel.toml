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
