set design $::env(DESIGN)
set build $::env(BUILD)
set platform $::env(PLATFORM_DIR)
set_thread_count $::env(THREADS)

# LIBERTY
# The kit's SIMPLE libraries carry timing groups on output pins, which are harmless.
suppress_message STA 1212
# Standard cells first, so the session's units are the kit's ps and fF.
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
foreach lib $::env(MACRO_LIB_FILES) {
  read_liberty $lib
}
