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

# Netlist structure
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lock-up latches that the scan stitch puts where a chain passes from one clock domain to the next"

[[allow]]
what = "unread_input"
names = ["cfg_addr[0]", "cfg_addr[1]", "cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "the register port takes word-aligned byte addresses, and no register has a writable field above bit 15"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after global placement"

# Scan ports in the functional modes, where they only hold their value
[[timing.port]]
name = "scan_*"
modes = ["mode_a", "mode_b"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.300]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Every port in scan shift
[[timing.port]]
name = "*"
modes = ["scan_shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Clocks, resets and test_mode: drive and load only
[[timing.port]]
name = "*"
modes = ["mode_a", "mode_b"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4
