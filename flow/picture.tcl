set build $::env(BUILD_DIR)
set stage $::env(PICTURE_STAGE)

read_lef [lindex $::env(LEF_FILES) 0]
foreach lef [lrange $::env(LEF_FILES) 1 end] {
  read_lef $lef
}
read_def $build/$stage.def

# PICTURE
# Supply straps and rails would hide the cells, so they are left out.
set block [ord::get_db_block]
set height [expr {double([[$block getBBox] getDY]) / [$block getDbUnitsPerMicron]}]
save_image -resolution [expr {$height / 1000.0}] -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} $build/$stage.png
