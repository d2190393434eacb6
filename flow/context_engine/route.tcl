# DETAILED ROUTE STAGE OF THE TOP
# Starts from the global route stage's database (groute.tcl), whose route
# guides are kept in it.
source flow/common/corners.tcl
read_db $build/route_global.odb
set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports
source flow/common/layer_adjust.tcl

# ANTENNAS
repair_antennas -iterations 5

# DETAILED ROUTE
set drc_report $reports/route_drc.rpt
detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
for {set round 0} {$round < 3 && [check_antennas -report_file $reports/route_antennas.rpt]} {incr round} {
  repair_antennas -iterations 5
  detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
}
set violations 0
if {[file exists $drc_report]} {
  set file [open $drc_report]
  set violations [regexp -all -line {^\s*violation type} [read $file]]
  close $file
}

# NET NAMES
# The global route stage renamed the nets that collided before its SPEF;
# nets that its repair named after their drivers are renamed here.
source flow/common/net_names.tcl
puts "nets renamed: [rename_colliding_nets $block]"

# ROUTED CHECKPOINT
# Kept before fill, so that a later step that fails costs no routing.
write_db $build/routed.odb

set file [open $reports/route_summary.txt w]
puts $file [read [open $reports/route_groute_summary.txt]]
puts $file "drc_violations $violations"
puts $file "antenna_violations [check_antennas]"
close $file
