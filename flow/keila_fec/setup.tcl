# Keila-FEC top settings

source flow/lib/platform.tcl
source flow/lib/stage.tcl
source flow/lib/pins.tcl
source flow/lib/scan.tcl

set design keila_fec
set stage_dir $::env(STAGE_DIR)
set_thread_count $::env(THREADS)

# Views and constraints
# Synthesis maps to RVT; repair may take the LVT twin of a cell where a path needs it,
# and the clock trees and the clock generator take SLVT
set vt_list {RVT LVT SLVT}
set partition_dir $::env(PARTITION_DIR)
set macro_lefs [list \
  $platform_dir/lef/fakeregfile_128x64.lef \
  $platform_dir/lef/fakeram_256x128.lef \
  $partition_dir/fec_channel.lef]
set macro_libs [list \
  $lib_dir/fakeregfile_128x64.lib \
  $lib_dir/fakeram_256x128.lib \
  $partition_dir/fec_channel_slow.lib]
# The layout up to its final database is the routed top of release 1.1, where the ECO starts, so it keeps the constraints that it was built with
set flow_sdc eco/base/flow.sdc
set mode_b_sdc eco/base/mode_b.sdc

# Floorplan, in um
set utilization 0.55
set utilization_range {0.40 0.80}
set aspect_ratio 1.6
set core_margin 2.16
set macro_halo 2.0
set macro_pin_room 3.0
set replay_strip 20.0
set west_channel 7.84
set partition_channel 10.0
set east_band 50.0
set south_gap 14.0
set north_band 36.0
set fragment_gap 20.0
# Keep the replay SRAMs 2.16 um apart, a whole number of rows, sites and M4 and M5 tracks, and take it from the west channel,
# so that every other macro keeps the place where its pins were seen to route clean.
set replay_gap 2.16
set pin_sides {
  pcs_ left txo_ left
  rxf_ right rxa_ right txi_ right
  cfg_ top clk_ top rst_ top scan_ top test_ top
}
set pin_hor_layer M4
set pin_ver_layer M5

# Placement guides: registers by prefix, and the band that holds them during the first placement.
# CHANNEL stands for the channel index, and each south guide lies under its own partition.
# The first prefix that matches a register decides, so the west queue and the transport stage come before the rest of the transmit path.
set guides {
  south {g_channel[CHANNEL].u_writer. g_channel[CHANNEL].u_desc_fifo. g_channel[CHANNEL].u_free_map. u_rx_path.g_lane[CHANNEL].u_beat_fifo. u_reset_ctrl.g_pool[CHANNEL]. u_clock_gen.g_channel[CHANNEL].u_sleep.request u_clock_gen.g_channel[CHANNEL].u_sleep.u_acknowledge_sync.}
  reset {u_reset_ctrl.partition_rst_n[CHANNEL]}
  pcs {pcs_valid_q pcs_data_q pcs_tag_q}
  west {u_tx_path.u_west. u_west_sync.}
  middle {u_tx_path.transport_ u_clock_gen.}
  east {u_rx_path.g_lane[CHANNEL].lane_phase u_rx_path.g_lane[CHANNEL].u_flit_assembler. u_rx_path.g_lane[CHANNEL].u_flit_check. u_rx_path.g_lane[CHANNEL].u_seq_checker. u_rx_path.u_rx_arbiter. u_rx_path.u_verdict_queue. u_tx_path.}
}
set guide_depth 4
# The transport stage, the PCS input registers and the partitions' reset registers keep their boxes through the timing placement,
# because their only loads are far away and placement would otherwise pull them off the middle of their paths.
set kept_guides {middle reset0 reset1 reset2 reset3 pcs}
set middle_band_x0 0.36
set middle_band_x1 0.48
set reset_box 8.0
set guide_fanout 24

# Routing
set min_layer M2
set min_clock_layer M4
set max_layer M7

# Placement
set place_density 0.55

# Scan
# The top's own chains take scan_in and scan_out bits 19 to 16.
set scan_chains 4
set scan_first_port 16
set scan_skip_patterns {}
set scan_no_end_patterns {*.first$*}
# The first chain takes the clock divider at its second place. The divider's output clocks the half legs' gates,
# whose latches stay unknown until it holds a known value, and with them every channel clock, so no flop on
# those clocks may shift ahead of it. The clock generator's switch flag, a register on the clk_core tree, comes
# first, since the divider is clocked at the bare root and a scan input port would reach it a whole tree late;
# the divider's copy, beside it on the same clock, follows it, so that the chain leaves the clk_half root at once.
set scan_lead_patterns {u_clock_gen.switching$* u_clock_gen.divider$* u_clock_gen.divider_copy$*}
set scan_pins_follow_chains 1
