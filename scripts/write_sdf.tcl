# Routed delays as SDF

source flow/$::env(LEVEL)/setup.tcl
set corner $::env(SDF_CORNER)
puts "sdf: $design at $corner"

# Read the routed level with its parasitics at the corner
foreach path [list $::env(SDF_DB) $::env(SDF_SPEF)] {
  if {![file exists $path]} {
    puts "sdf: FAIL, no file $path"
    exit 2
  }
}
set corner_name [dict get {SS slow FF fast} $corner]
read_views $vt_list $macro_lefs [string map [list _slow.lib _$corner_name.lib] $macro_libs] 1 $corner
read_db $::env(SDF_DB)
read_spef $::env(SDF_SPEF)

# Write cell and wire delays, with the names as the netlist spells them
write_sdf -divider . -digits 1 $::env(SDF_OUT)
puts "sdf: wrote $::env(SDF_OUT)"
