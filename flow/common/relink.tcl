# Database of the second stepping's top: the base top's routed layout, read
# again from its DEF against the second stepping's partition abstract and
# written as a database of its own. Nothing of the top is changed; sign-off's
# frozen check compares the result with the base top's database.
# Environment: LEF_FILES (technology first), DEF_FILE, OUT_ODB, THREADS.
set_thread_count $::env(THREADS)
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)
set block [ord::get_db_block]
puts "relink: [llength [$block getInsts]] instances, [llength [$block getNets]] nets"
write_db $::env(OUT_ODB)
