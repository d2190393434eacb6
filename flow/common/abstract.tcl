source flow/common/load.tcl
read_db $build/placed.odb

# ABSTRACT
# Every layer that the partition uses is blocked whole, so the top crosses it
# on M7 only and reaches its pins at the edges.
file mkdir $build/model
write_abstract_lef -bloat_occupied_layers $build/model/$design.lef

# The database escapes the brackets of bus bits, which the Liberty view and
# the netlist write plain.
set file [open $build/model/$design.lef]
set text [string map {\\[ [ \\] ]} [read $file]]
close $file
set file [open $build/model/$design.lef w]
puts -nonewline $file $text
close $file
