# Channel partition settings

source flow/lib/platform.tcl
source flow/lib/stage.tcl
source flow/lib/pins.tcl
source flow/lib/scan.tcl

set design fec_channel
set stage_dir $::env(STAGE_DIR)
set_thread_count $::env(THREADS)

# Views and constraints
# Synthesis and repair use RVT; the clock tree takes SLVT buffers
set vt_list {RVT SLVT}
set macro_lefs {}
set macro_libs {}
set flow_sdc constraints/fec_channel/flow.sdc

# Floorplan
# Keep the planned height over width, and size the core from the cells at the planned utilization.
set utilization 0.52
set utilization_range {0.45 0.68}
set aspect_ratio 2.25
set core_margin 1.08
set pin_sides {
  clk_ top rst_ top test_ top scan_ top
  rd_ bottom desc_ bottom free_ bottom corr_ bottom
}
set pin_hor_layer M4
set pin_ver_layer M5

# Routing
set min_layer M2
set min_clock_layer M4
set max_layer M6

# Placement
set place_density 0.62

# Scan
set scan_chains 4
set scan_first_port 0
set scan_skip_patterns {}
set scan_no_end_patterns {}
set scan_lead_patterns {}
