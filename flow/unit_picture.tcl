set build $::env(BUILD_DIR)
set stage $::env(PICTURE_STAGE)

read_lef [lindex $::env(LEF_FILES) 0]
foreach lef [lrange $::env(LEF_FILES) 1 end] {
  read_lef $lef
}
read_def $build/$stage.def

# PICTURE
# The top's cells are too small to show at this scale, so their density is drawn as a heat map over
# the slices, strips and channels. Supply straps are left out.
set block [ord::get_db_block]
set height [expr {double([[$block getBBox] getDY]) / [$block getDbUnitsPerMicron]}]
save_image -resolution [expr {$height / 800.0}] -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} -display_option [list "Heat Maps/Placement Density" true] $build/$stage.png
