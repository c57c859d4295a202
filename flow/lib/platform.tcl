# ASAP7 views

# Read the technology, cell and macro views
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM

proc read_views {vt_list macro_lefs macro_libs {with_lef 1} {corner SS}} {
  global platform_dir lib_dir
  if {$with_lef} {
    read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
    foreach vt $vt_list {
      read_lef $platform_dir/lef/asap7sc7p5t_28_[dict get {RVT R LVT L SLVT SL} $vt]_1x_220121a.lef
    }
    foreach lef $macro_lefs {
      read_lef $lef
    }
  }
  foreach vt $vt_list {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
  }
  foreach lib $macro_libs {
    read_liberty $lib
  }
}

# Apply the wire values and the cells that repair may use
proc set_platform_rules {} {
  global platform_dir
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN* *_ASAP7_75t_SL}
}

# SLVT buffers build the clock trees and nothing else.
# Each tree is part of an insertion that the budget holds to 600 ps, and SLVT takes about a third off RVT's delay.
set clock_tree_cells {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
