source flow/common/corners.tcl
read_db $build/final.odb
source flow/common/stage_report.tcl
set mode $::env(MODE)
set reports $build/reports
file mkdir $reports

# PARASITICS
# Extracted once and read into each corner, since one read serves only the
# first corner's hold.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
foreach corner {ss ff} {
  read_spef -corner $corner $build/final.spef
}

# CONSTRAINTS OF THE MODE
# Read as sign-off reads them, with the tree built.
# The SPEF is read again after them, since loads set later are timed wrongly
# until it is.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
foreach corner {ss ff} {
  read_spef -corner $corner $build/final.spef
}

# TIMING
foreach corner {ss ff} {
  report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 -corner $corner > $reports/final_${mode}_${corner}_setup.rpt
  report_checks -path_delay min -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 -corner $corner > $reports/final_${mode}_${corner}_hold.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_${mode}_electrical.rpt
check_setup -verbose > $reports/final_${mode}_check_setup.rpt
stage_summary final_$mode core_clk

if {$mode ne "func"} { exit }

# POWER GRID
# A level without supply ports (the top, which chip integration feeds from
# its bumps onto the top straps) is checked without terminals, and says so.
foreach net {VDD VSS} {
  set terminals [llength [[[ord::get_db_block] findNet $net] getBTerms]]
  if {$terminals} {
    check_power_grid -net $net -error_file $reports/final_grid_$net.rpt
  } else {
    puts "power grid: $net has no supply port, checked without terminals"
    check_power_grid -net $net -dont_require_terminals -error_file $reports/final_grid_$net.rpt
  }
}

# PICTURE
# Supply nets and the rail layers hidden, so the routing shows.
save_image -width 900 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Layers/M1 false} $reports/final.png
