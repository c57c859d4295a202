# Standard-cell power of one simulated state

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set state $::env(POWER_STATE)
puts "power: $state, reading the typical corner"

# Read the cells of every flavour that the layouts use at the typical corner, and the SRAMs so that the top links
foreach vt {RVT LVT SLVT} {
  foreach name [list SEQ_${vt}_TT_nldm_220123.lib INVBUF_${vt}_TT_nldm_220122.lib.gz SIMPLE_${vt}_TT_nldm_211120.lib.gz \
                     AO_${vt}_TT_nldm_211120.lib.gz OA_${vt}_TT_nldm_211120.lib.gz] {
    read_liberty $lib_dir/asap7sc7p5t_$name
  }
}
foreach lib $::env(POWER_MACRO_LIBS) {
  read_liberty $lib
}

# Link the level, with the partition as a module of its own
foreach netlist $::env(POWER_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(POWER_TOP)

# Read the parasitics, the partition's once for each instance
foreach {path spef} $::env(POWER_SPEFS) {
  puts "power: parasitics $spef at [expr {$path eq "." ? "the top" : $path}]"
  if {$path eq "."} {
    read_spef $spef
  } else {
    read_spef -path $path $spef
  }
}

# Read no constraints, so that every net takes its activity from the simulation, clocks included.
# A clock from the SDC would count every edge of a channel clock that the root gate has stopped.

# Annotate every pin of each simulated net with the net's activity.
# The simulator's activity names nets, not cell pins, so it is set pin by pin here instead of read as SAIF.
set activity [dict create]
source $::env(POWER_ACTIVITY)
set matched 0
foreach net [get_nets -hierarchical *] {
  set key [string map {\\ {}} [get_full_name $net]]
  if {[dict exists $activity $key]} {
    lassign [dict get $activity $key] density duty
    set pins [get_pins -quiet -of_objects $net -filter "is_hierarchical == 0"]
    if {[llength $pins]} {
      set_power_activity -pins $pins -density $density -duty $duty
    }
    incr matched
  }
}
puts "power: $matched of [dict size $activity] simulated nets found in the netlist"

# Count the annotated pins and sum the power of the kit's cells
set pins 0
set annotated 0
set sums {0.0 0.0 0.0 0.0}
set cells 0
set skipped 0
foreach inst [sta::network_leaf_instances] {
  set master [get_property $inst ref_name]
  if {![string match *_ASAP7_75t_* $master]} {
    incr skipped
    continue
  }
  if {[$inst liberty_cell] eq "NULL"} {
    # Fillers and taps are physical cells only, with neither a Liberty view nor power
    if {[string match FILLER* $master] || [string match TAPCELL* $master]} {
      continue
    }
    error "power: [get_full_name $inst] ($master) has no Liberty view, so its power would be left out"
  }
  incr cells
  set sums [lmap sum $sums value [sta::instance_power $inst [sta::cmd_scene]] {expr {$sum + $value}}]
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
      continue
    }
    incr pins
    if {[lindex [get_property $pin activity] 2] eq "user"} {
      incr annotated
    }
  }
}
lassign $sums internal switching leakage total
puts [format "power: RESULT %s cells %d others %d pins %d annotated %d internal_mw %.4f switching_mw %.4f leakage_mw %.4f total_mw %.4f" \
  $state $cells $skipped $pins $annotated [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}] [expr {$total * 1e3}]]
