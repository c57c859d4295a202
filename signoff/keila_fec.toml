# Top sign-off
include = "signoff/keila_fec.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/keila_fec/synth/synth.v"
def = "build/keila_fec/final/final.def"
gds = "build/keila_fec/final/final.gds"

[[mode]]
name = "mode_a"
sdc = ["constraints/keila_fec/mode_a.sdc"]

[[mode]]
name = "mode_b"
sdc = ["constraints/keila_fec/mode_b.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/keila_fec/scan_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.v"]

[[macro]]
name = "fec_channel"
lef = "build/fec_channel/views/fec_channel.lef"
gds = "build/fec_channel/final/final.gds"
lib = { slow = "build/fec_channel/views/fec_channel_slow.lib", fast = "build/fec_channel/views/fec_channel_fast.lib", typical = "build/fec_channel/views/fec_channel_typical.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after global placement"
