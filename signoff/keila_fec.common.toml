# Top sign-off, the part that both layouts share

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

# Clock-domain crossings and asynchronous inputs, in the order that the command takes them
[[crossing]]
scheme = "other"
from = ["g_channel[3].u_desc_fifo.g_sync[3].u_rd_to_wr.q"]
to = ["scan_out"]
reason = "the last flip-flop of the top's last scan chain, a synchroniser's second stage on clk_pcs, drives scan_out, which carries no function while scan_en is held low"

[[crossing]]
scheme = "synchroniser"
from = ["g_channel[*].u_desc_fifo.rd_gray", "g_channel[*].u_desc_fifo.wr_gray", "g_channel[*].u_free_map.u_queue.rd_gray", "g_channel[*].u_free_map.u_queue.wr_gray", "u_cfg_regs.drop_gray", "u_cfg_regs.rate_b", "u_cfg_regs.setting_echo", "u_cfg_regs.setting_toggle", "u_cfg_regs.snapshot_echo", "u_cfg_regs.snapshot_toggle", "u_clock_gen.g_channel[*].u_sleep.request", "u_clock_gen.g_channel[*].u_sleep.u_request_sync.q", "u_clock_gen.g_channel[*].u_switch.on_half", "u_clock_gen.switching"]
reason = "Gray pointers of the descriptor FIFOs, the free-row queues and the drop counts; request and echo toggles of the register port; the rate setting, the sleep request and acknowledge, and the clock switch's status levels, each taken by a two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_cfg_n"]
to = ["u_reset_ctrl.u_cfg_sync.first", "u_reset_ctrl.u_cfg_sync.synced_n"]
reason = "the register port's reset is released through its own synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_reset_ctrl.g_pool[*].u_pcs_ack.first", "u_reset_ctrl.g_pool[*].u_pcs_ack.synced_n", "u_reset_ctrl.u_core_sync.first", "u_reset_ctrl.u_core_sync.synced_n", "u_west_sync.first", "u_west_sync.synced_n"]
reason = "the core reset is released through the core synchronizer, the west edge's copy and each pool's PCS acknowledge"

[[crossing]]
scheme = "reset"
from = ["rst_pcs_n"]
to = ["u_reset_ctrl.g_pool[*].u_pcs_ack.first", "u_reset_ctrl.g_pool[*].u_pcs_ack.synced_n"]
reason = "the PCS reset joins the core reset into each pool's PCS-side synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_clock_gen.u_reset_sync.first"]
reason = "the clock generator takes the core reset through its own synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_reset_ctrl.g_pool[*].rebuilt", "u_reset_ctrl.g_pool[*].u_fec_sync.synced_n", "u_reset_ctrl.g_pool[*].u_pcs_ack.synced_n", "u_reset_ctrl.g_pool[*].u_writer_sync.synced_n", "u_reset_ctrl.u_cfg_sync.synced_n", "u_reset_ctrl.u_core_sync.synced_n"]
reason = "reset releases that pass from one domain to another are taken again by the receiving domain's synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_regs.port_enable_cfg", "u_cfg_regs.retry_timeout_cfg", "u_cfg_regs.group_wait_cfg"]
to = ["u_cfg_regs.port_enable", "u_cfg_regs.retry_timeout", "u_cfg_regs.group_wait"]
reason = "settings held in clk_cfg from the write until the echo returns; clk_core takes them when the synchronized setting toggle changes"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_regs.snapshot_select"]
to = ["u_cfg_regs.snapshot"]
reason = "the counter select is held in clk_cfg until the echo returns; clk_core takes it when the synchronized snapshot toggle changes"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_regs.snapshot"]
to = ["u_cfg_regs.cfg_rdata"]
reason = "the snapshot is held in clk_core after its echo; clk_cfg reads it once the synchronized echo matches the request"

[[crossing]]
scheme = "qualified"
from = ["g_channel[*].u_desc_fifo.storage"]
to = ["u_chan*.desc_data"]
reason = "descriptor FIFO words, read only at entries that the synchronized Gray write pointer has passed"

[[crossing]]
scheme = "qualified"
from = ["g_channel[*].u_free_map.u_queue.storage"]
to = ["g_channel[*].u_writer.desc_data", "g_channel[*].u_writer.row", "g_channel[*].u_writer.wr_row"]
reason = "free-row queue words, read only at entries that the synchronized Gray write pointer has passed"
