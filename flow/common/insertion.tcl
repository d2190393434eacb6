# PARTITION INSERTION
# The top brings each partition's clock pin in early by the mean arrival at
# the partition's own registers. It is measured here on the routed database
# with its parasitics and with no driver on the clock port, since in context
# the top's tree drives the pin. The timing view's clock tree paths give only
# the earliest pin (an SRAM) and the latest register, and their midpoint lay
# 32 ps below this mean at SS.
set ::timing_model 1
source flow/common/load.tcl
read_db $build/final.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $build/final.spef

set file_name $build/views/${design}_$::env(CORNER).insertion
file mkdir [file dirname $file_name]
set file [open $file_name w]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set insertion [mean_clock_arrival $name]
  puts $file [format "%s %.1f" $name $insertion]
  puts [format "%s insertion %.1f ps at %s" $name $insertion $::env(CORNER)]
}
close $file
