# usage: openroad -exit scripts/layout_picture.tcl with LEF_FILES, DEF_FILE,
# IMAGE_FILE and IMAGE_RESOLUTION (um per pixel) in the environment
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# the picture is drawn by a hidden gui session; supplies would hide the cells at this scale
gui::show {
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::fit
  save_image -resolution $::env(IMAGE_RESOLUTION) $::env(IMAGE_FILE)
} false
