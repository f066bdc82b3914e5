set design $::env(DESIGN)
set build $::env(BUILD_DIR)
set platform $::env(PLATFORM_DIR)
source [file join [file dirname [info script]] $design.tcl]
source [file join [file dirname [info script]] .. tools layout_hooks.tcl]

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
