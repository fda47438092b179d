read_db $::env(BUILD)/3_3_place.odb

# save_image takes one display option in a session without a window, so only
# the VDD straps are hidden
save_image -width 1600 -display_option {{Nets/Power} false} $::env(BUILD)/$::env(LEVEL).png
