set design $::env(DESIGN)
set build $::env(BUILD_DIR)
set platform $::env(PLATFORM_DIR)
source [file join [file dirname [info script]] $design.tcl]

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
