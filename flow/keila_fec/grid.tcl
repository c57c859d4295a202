# Keila-FEC top power grid

# Connect the supply pins
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: rails, straps on M5 and M6 between the macros, and a mesh on M7 to M9 over all.
# M8 and M9 carry no signals, so their straps are as dense as the M7 straps below them.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.32 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Space the M6 to M7 cuts out, because the default array breaks the V6 spacing rule.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
# Space the M8 to M9 cuts out, because the default array breaks the deck's via rule there.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Reach the partitions' M6 supply pins from the M7 straps
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells fec_channel -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

# Fragment SRAMs: M5 straps at 1.08 um across their M4 pins and two M7 pairs over each, fed from M8.
# The straps keep 1.25 um or more off both long edges, because the router reaches the signal pins on M5 there,
# whichever way the SRAM is turned. The grid keeps no halo, so that the core straps beside the SRAMs stay and feed the rows next to them.
define_pdn_grid -name fragments -voltage_domains CORE -macro -cells fakeregfile_128x64
add_pdn_stripe -grid fragments -layer M5 -width 0.12 -spacing 0.42 -pitch 1.08 -offset 1.5 -number_of_straps 5
add_pdn_stripe -grid fragments -layer M7 -width 0.544 -spacing 0.32 -pitch 4.32 -offset 1.55 -number_of_straps 2
add_pdn_connect -grid fragments -layers {M4 M5}
add_pdn_connect -grid fragments -layers {M5 M6}
add_pdn_connect -grid fragments -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid fragments -layers {M7 M8}

# Replay SRAMs, the same way
define_pdn_grid -name replays -voltage_domains CORE -macro -cells fakeram_256x128
add_pdn_stripe -grid replays -layer M5 -width 0.12 -spacing 0.42 -pitch 1.08 -offset 1.5 -number_of_straps 12
add_pdn_stripe -grid replays -layer M7 -width 0.544 -spacing 0.32 -pitch 4.32 -offset 2.0 -number_of_straps 3
add_pdn_connect -grid replays -layers {M4 M5}
add_pdn_connect -grid replays -layers {M5 M6}
add_pdn_connect -grid replays -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid replays -layers {M7 M8}
pdngen
