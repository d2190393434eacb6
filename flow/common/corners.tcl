set design $::env(DESIGN)
set build $::env(BUILD)
set platform $::env(PLATFORM_DIR)
set_thread_count $::env(THREADS)

# LIBERTY BY CORNER
# Setup is repaired at SS and hold at both corners in one session. A macro
# with one view only is read into both corners.
suppress_message STA 1212
define_corners ss ff
foreach lib $::env(LIB_FILES) {
  read_liberty -corner ss $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner ff $lib
}
foreach lib $::env(MACRO_LIB_FILES) {
  read_liberty -corner ss $lib
}
foreach lib [expr {[info exists ::env(FAST_MACRO_LIB_FILES)] ? $::env(FAST_MACRO_LIB_FILES) : $::env(MACRO_LIB_FILES)}] {
  read_liberty -corner ff $lib
}
