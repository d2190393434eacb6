source flow/common/load.tcl
read_db $build/taps.odb

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# CORE GRID
# Rails and M5/M6 straps in the top's own rows, M7 straps over everything,
# and the M8/M9 mesh that the bumps feed. The M9 straps are the top's supply
# pins. Cut pitches keep the V6 and V8 arrays at the deck's spacing.
# Static drop was 4.8% against the top's 2% with M7 at a 10.8 um pitch and
# 1.6 um M8/M9 straps at 25 um (context_engine_final_1). M7 now joins every
# partition M6 pin each 5.4 um, and M8/M9 are nearly as wide as the kit
# allows (2 um), at a pitch that divides the feed points' 50 um.
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.256 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.9 -spacing 1.225 -pitch 6.25 -offset 5.0
add_pdn_stripe -grid core -layer M9 -width 1.9 -spacing 1.225 -pitch 6.25 -offset 5.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# PARTITIONS
# Their M6 straps are their supply pins, joined from the M7 straps above.
define_pdn_grid -name partitions -macro -cells simd_slice
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

# SRAMS
# M4 supply bars, reached from the M5 straps that cross them.
define_pdn_grid -name srams -macro -cells {fakeram_256x128 fakeram7_128x64} -halo {2 2 2 2}
add_pdn_connect -grid srams -layers {M4 M5}

pdngen

write_db $build/pdn.odb
