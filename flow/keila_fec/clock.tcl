# Keila-FEC top clock tree

source flow/keila_fec/setup.tcl
source flow/lib/corners.tcl
source flow/keila_fec/clocks.tcl
read_corner_views $vt_list $macro_libs
read_db $::env(PLACE_DB)
set_mode layout
read_sdc $flow_sdc
set_platform_rules
set_routing_layers -signal $min_layer-$max_layer -clock $min_clock_layer-$max_layer

# Keep half the 80 ps skew limit for the tree, and the rest for routing and the fast corner
set tree_skew 40
set setup_margin 10
set hold_margin 12

# Buffer the switching ports
buffer_ports -inputs -outputs

# Gather the clock generator
# The root mux moves from the port to the matched delays, so that the port buffer drives the long wire
# and the mux drives the delays, the divider and the tree from one point with a sharp edge.
cluster_clock_generator
replace_cell [get_cells u_clock_gen.u_core_mux.u_mux] AO22x2_ASAP7_75t_R
detailed_placement
fix_clock_generator
bypass_divider_inverters
use_slvt_generator
set_dont_touch [get_cells u_clock_gen.u_core_mux.u_mux]

# Keep the other root muxes and the joins from repair too: with LVT twins at hand, the clock stage's repair
# had swapped the clk_pcs root mux, which put the PCS registers late in scan shift (trial closure-2)
foreach inst [find_insts {^u_clock_gen\.(u_(pcs|cfg)_mux\.u_mux|g_channel\[\d\]\.u_switch\.u_join\.u_or)$}] {
  $inst setDoNotTouch 1
}

# Clock the divider and the four matched delays from the bare root of the mux.
# The tree builder would otherwise balance them with the registers, which delays every channel clock in both modes
# by a buffer level or more, and puts the matched delays behind a buffer that the divider does not have.
# The divider's copy is a data register and stays on the tree.
set early_pins [detach_clock_pins {^u_clock_gen\.divider\$}]
lappend early_pins {*}[detach_clock_pins {^u_clock_gen\.g_channel\[\d\]\.u_leg_delay\.g_stage\[0\]\.u_buf$} A]

# Leave the generator's short nets without buffers: from the leg gates to the joins, and clk_half from its
# stop gate to the half leg gates and the half legs' registers, all within a few um of each other.
# A tree on clk_half waits for the clk_core tree and put the half legs 220 ps late, and a buffer on one leg
# alone would put clk_fec later in one mode than in the other. The stop gate drives one strong buffer, since
# it took 134 ps to drive the sixteen pins itself. The joins keep their trees, because the channel sleep
# registers hang on them ahead of the root gates.
unset_dont_use [get_lib_cells [lmap cell $clock_tree_cells {string cat */ $cell}]]
set half_drive [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_SL -net [nets_of_outputs u_clock_gen.u_half_stop.u_nor/Y] \
  -buffer_name clk_half_drive -net_name clk_half_drive]
set_dont_touch $half_drive

# Give each clk_core leg a strong buffer of the same kind ahead of its gate, so that the matched delay
# stands for the divider and the stop gate, and the buffer for clk_half's own (review C1: mode B 39 ps late)
for {set channel 0} {$channel < 4} {incr channel} {
  set_dont_touch [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_SL \
    -net [nets_of_outputs "u_clock_gen.g_channel?$channel?.u_leg_delay.g_stage?0?.u_buf/Y"] \
    -buffer_name leg_drive_$channel -net_name leg_drive_$channel]
}
detailed_placement
set_cts_config -skip_nets [nets_of_outputs {u_clock_gen.g_channel?*?.u_switch.u_core_gate.u_icg/GCLK
  u_clock_gen.u_half_stop.u_nor/Y clk_half_drive*/Y leg_drive_*/Y}]

# Build the trees from strong SLVT buffers, with a leaf slew of 50 ps at SS, under 40 ps at the typical corner.
# The partitions' views carry their own tree delay as clock tree path arcs, so each clk_fec pin is reached that much early.
# Copies of the root muxes are not allowed, so that each tree keeps one root at which it can be delayed as a whole.
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_SL -buf_list $clock_tree_cells \
  -max_skew $tree_skew -max_slew 50 -distance_between_buffers 100 -no_gate_clones
set_dont_use [get_lib_cells [lmap cell $clock_tree_cells {string cat */ $cell}]]
attach_clock_pins $early_pins

# Give the scan input behind the divider a buffer of its own.
# The chain runs on from the divider's output, which is the clk_half root, through a lock-up latch or straight
# into the next flop, and hold repair pads no clock net.
set divider_out [get_pins -of_objects [get_cells {u_clock_gen.divider$*}] -filter "direction == output"]
set chain_pins [get_pins -quiet -of_objects [get_nets -of_objects $divider_out] -filter "name == SI"]
foreach pin [get_pins -quiet -of_objects [get_nets -of_objects $divider_out] -filter "name == D"] {
  if {[string match scan_lockup_* [get_name [get_cells -of_objects $pin]]]} {
    lappend chain_pins $pin
  }
}
if {[llength $chain_pins] != 1} {
  error "clock: [llength $chain_pins] scan pins behind the divider, one expected"
}
foreach pin $chain_pins {
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin -buffer_name scan_after_divider -net_name scan_after_divider
  puts "clock: buffered [get_full_name $pin] off the clk_half root"
}
set_propagated_clock [all_clocks]

# Read the SDC again, so that the port budgets count from the trees' mean arrival
set ::clock_tree_built 1
read_sdc $flow_sdc
estimate_parasitics -placement

# Bring the clk_core tree to the channel clocks, which cross into it at the beat FIFOs and the partition ports.
# Each clk_fec tree is balanced with its partition's registers, so their mean is the target, and only the
# tree's root buffer moves: the divider and the matched delays stay on the bare root.
buffer_scan_clock
estimate_parasitics -placement
set fec_arrival [expr {([mean_register_arrival clk_fec0] + [mean_register_arrival clk_fec1] \
  + [mean_register_arrival clk_fec2] + [mean_register_arrival clk_fec3]) / 4}]
delay_clock_root clk_core u_clock_gen.u_core_mux.u_mux $fec_arrival !u_clock_gen.*

# Bring the clk_pcs and clk_cfg trees to the clk_core registers.
# In scan shift every root mux passes scan_clk, so the three trees form one domain there.
set core_arrival [mean_register_arrival clk_core]
delay_clock_root clk_pcs u_clock_gen.u_pcs_mux.u_mux $core_arrival
delay_clock_root clk_cfg u_clock_gen.u_cfg_mux.u_mux $core_arrival
read_sdc $flow_sdc
estimate_parasitics -placement
report_clock_trees $stage_dir/tree {fakeregfile_128x64 fakeram_256x128}

# Time mode B and scan shift too, which the layout SDC does not time.
# Their scenes get wire estimates only from an estimate made after they exist.
add_timing_mode mode_b $mode_b_sdc
add_timing_mode scan_shift constraints/keila_fec/scan_shift.sdc
estimate_parasitics -placement
report_scene_slacks clock

# Repair setup in every mode, then hold at the fast corner, with margins for routing
repair_design
repair_timing -setup -setup_margin $setup_margin
report_scene_slacks clock
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
report_scene_slacks clock
detailed_placement
check_placement
estimate_parasitics -placement
report_stage clock
save_stage clock
