# usage: openroad -no_init -exit flow/scripts/picture.tcl, with PICTURE_DB,
# PICTURE_PNG and PICTURE_UM_PER_PIXEL set; QT_QPA_PLATFORM=offscreen
read_db $::env(PICTURE_DB)

# the image is drawn by the gui's own thread, so the script runs inside it
set ::picture_png [file normalize $::env(PICTURE_PNG)]
set ::picture_scale $::env(PICTURE_UM_PER_PIXEL)
gui::show {
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Heat Maps/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  save_image -resolution $::picture_scale $::picture_png
} false
