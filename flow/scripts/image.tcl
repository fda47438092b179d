set database $::env(BUILD)/3_3_place.odb
set image $::env(BUILD)/$::env(LEVEL).png
if {[info exists ::env(IMAGE_DB)]} {
  set database $::env(IMAGE_DB)
  set image $::env(IMAGE)
}
set width 1600
if {[info exists ::env(IMAGE_WIDTH)]} {
  set width $::env(IMAGE_WIDTH)
}
read_db $database

# save_image takes one display option in a session without a window, so only
# the VDD straps are hidden
save_image -width $width -display_option {{Nets/Power} false} $image
